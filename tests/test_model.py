"""Reference model: decoder, parity, dispatch rule and the generated case files."""

import re
import shutil
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
CASES = REPO / "tests" / "cases"
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPO / "model"))

import gen_cases  # noqa: E402
from ifu_model import decode as isa  # noqa: E402
from ifu_model.casefiles import compare_case_files, read_hex  # noqa: E402
from ifu_model.decode import CLASS_BR, CLASS_EMPTY, CLASS_FP, CLASS_INT, Op  # noqa: E402
from ifu_model.dispatch import Dispatcher, Pick, QueueSink, select  # noqa: E402
from ifu_model.fetch import op_stream, run_dispatch  # noqa: E402

INT, FP, BR, EMPTY = CLASS_INT, CLASS_FP, CLASS_BR, CLASS_EMPTY
FULL = {INT: 16, FP: 16, BR: 8}


# op layout against the package

def test_op_layout_matches_package():
    text = (REPO / "rtl" / "ifu_pkg.sv").read_text()
    body = re.search(r"typedef struct packed \{([^{}]*)\}\s*op_t;", text).group(1)
    declared = []
    for line in body.splitlines():
        match = re.match(r"\s*(\w+)\s*(?:\[(\d+):0\])?\s*(\w+);", line)
        if match:
            kind, high, name = match.groups()
            width = int(high) + 1 if high else (2 if kind.endswith("_e") else 1)
            declared.append((name, width))
    assert list(reversed(declared)) == list(isa.OP_FIELDS)


def test_single_field_positions():
    assert Op(op_class=INT, call=1).pack() == 1 << 109
    assert Op(op_class=INT, ret=1).pack() == 1 << 108
    assert Op(op_class=INT, fault=1).pack() == 1 << 2
    assert Op(op_class=INT, pc=0x7FF).pack() == 0x7FF << 4
    assert Op(op_class=INT, imm=0xFFFFFFFF).pack() == 0xFFFFFFFF << 15
    assert Op(op_class=INT, funct7=0x7F).pack() == 0x7F << 82
    assert Op(op_class=INT, mem_size=3).pack() == 3 << 102


def test_empty_and_fault_ops():
    assert isa.empty_op().pack() == 3
    fault = isa.fault_op(0xFFFF_0000_0000_1008)
    assert fault.pack() == (0x402 << 4) | (1 << 2)
    assert fault.to_hex() == "0000000000000000000000004024"


# decoder against hand-typed encodings

def raw(word):
    return dict(rd=(word >> 7) & 31, rs1=(word >> 15) & 31, rs2=(word >> 20) & 31, rs3=word >> 27,
                opcode=(word >> 2) & 31, funct3=(word >> 12) & 7, funct7=word >> 25)


R = dict(rd_valid=1, rs1_valid=1, rs2_valid=1)
I = dict(rd_valid=1, rs1_valid=1, uses_imm=1)
FR = dict(rd_valid=1, rd_fp=1, rs1_valid=1, rs1_fp=1, rs2_valid=1, rs2_fp=1)
ILLEGAL = dict(illegal=1)

ENCODINGS = [
    (0x00500093, "addi x1, x0, 5", INT, dict(I, imm=5)),
    (0x00000013, "nop", INT, dict(I, imm=0)),
    (0xFFF14083, "lbu x1, -1(x2)", INT, dict(I, load=1, mem_size=0, mem_unsigned=1, imm=-1)),
    (0x00813283, "ld x5, 8(x2)", INT, dict(I, load=1, mem_size=3, imm=8)),
    (0x00513823, "sd x5, 16(x2)", INT, dict(rs1_valid=1, rs2_valid=1, store=1, mem_size=3, imm=16, uses_imm=1)),
    (0xFE512C23, "sw x5, -8(x2)", INT, dict(rs1_valid=1, rs2_valid=1, store=1, mem_size=2, imm=-8, uses_imm=1)),
    (0x002081B3, "add x3, x1, x2", INT, R),
    (0x402081B3, "sub x3, x1, x2", INT, R),
    (0x022081B3, "mul x3, x1, x2", INT, dict(R, muldiv=1)),
    (0x023150BB, "divuw x1, x2, x3", INT, dict(R, muldiv=1, word=1)),
    (0x023110BB, "OP-32 muldiv funct3 1", INT, ILLEGAL),
    (0xFFF0809B, "addiw x1, x1, -1", INT, dict(I, word=1, imm=-1)),
    (0x03F09093, "slli x1, x1, 63", INT, dict(I, imm=63)),
    (0x4030D093, "srai x1, x1, 3", INT, dict(I, imm=0x403)),
    (0x04009093, "slli with shamt 64", INT, ILLEGAL),
    (0x123452B7, "lui x5, 0x12345", INT, dict(rd_valid=1, lui=1, imm=0x12345000, uses_imm=1)),
    (0x00001517, "auipc x10, 1", INT, dict(rd_valid=1, auipc=1, imm=0x1000, uses_imm=1)),
    (0x008000EF, "jal x1, 8", BR, dict(rd_valid=1, jal=1, imm=8, uses_imm=1, call=1)),
    (0x00008067, "jalr x0, 0(x1)", BR, dict(I, jalr=1, ret=1)),
    (0x000280E7, "jalr x1, 0(x5)", BR, dict(I, jalr=1, call=1)),
    (0x00028067, "jalr x0, 0(x5)", BR, dict(I, jalr=1, ret=1)),
    (0xFE208EE3, "beq x1, x2, -4", BR, dict(rs1_valid=1, rs2_valid=1, branch=1, imm=-4, uses_imm=1)),
    (0x0020A063, "BRANCH funct3 2", INT, ILLEGAL),
    (0x00000073, "ecall", INT, dict(system=1, uses_imm=1)),
    (0x30200073, "mret", INT, dict(system=1, imm=0x302, uses_imm=1)),
    (0x10500073, "wfi", INT, dict(system=1, imm=0x105, uses_imm=1)),
    (0x12208073, "sfence.vma x1, x2", INT, dict(rs1_valid=1, rs2_valid=1, system=1, imm=0x122, uses_imm=1)),
    (0xC0002573, "csrrs x10, cycle, x0", INT, dict(I, system=1, csr=1, imm=0xC00)),
    (0x3002D073, "csrrwi x0, mstatus, 5", INT, dict(rd_valid=1, system=1, csr=1, imm=0x300, uses_imm=1)),
    (0x0000C073, "SYSTEM funct3 4", INT, ILLEGAL),
    (0x0FF0000F, "fence iorw, iorw", INT, dict(fence=1, imm=0xFF, uses_imm=1)),
    (0x0000100F, "fence.i", INT, dict(fence=1, uses_imm=1)),
    (0x100532AF, "lr.d x5, (x10)", INT, dict(rd_valid=1, rs1_valid=1, amo=1, mem_size=3)),
    (0x101532AF, "lr.d with rs2 1", INT, ILLEGAL),
    (0x186522AF, "sc.w x5, x6, (x10)", INT, dict(R, amo=1, mem_size=2)),
    (0x0021A0AF, "amoadd.w x1, x2, (x3)", INT, dict(R, amo=1, mem_size=2)),
    (0x00412087, "flw f1, 4(x2)", INT, dict(I, rd_fp=1, load=1, fp_mem=1, mem_size=2, imm=4)),
    (0x00313427, "fsd f3, 8(x2)", INT,
     dict(rs1_valid=1, rs2_valid=1, rs2_fp=1, store=1, fp_mem=1, mem_size=3, imm=8, uses_imm=1)),
    (0x023170D3, "fadd.d f1, f2, f3", FP, FR),
    (0x043170D3, "fadd with fmt 10", INT, ILLEGAL),
    (0x023150D3, "fadd.d with rounding mode 5", INT, ILLEGAL),
    (0x203100C3, "fmadd.s f1, f2, f3, f4", FP, dict(FR, rs3_valid=1, fma=1)),
    (0x5A0000D3, "fsqrt.d f1, f0", FP, dict(rd_valid=1, rd_fp=1, rs1_valid=1, rs1_fp=1)),
    (0xE20082D3, "fmv.x.d x5, f1", FP, dict(rd_valid=1, rs1_valid=1, rs1_fp=1)),
    (0x420100D3, "fcvt.d.s f1, f2", FP, dict(rd_valid=1, rd_fp=1, rs1_valid=1, rs1_fp=1)),
    (0xC22110D3, "fcvt.l.d x1, f2, rtz", FP, dict(rd_valid=1, rs1_valid=1, rs1_fp=1)),
    (0xA23120D3, "feq.d x1, f2, f3", FP, dict(rd_valid=1, rs1_valid=1, rs1_fp=1, rs2_valid=1, rs2_fp=1)),
    (0xD20080D3, "fcvt.d.w f1, x1", FP, dict(rd_valid=1, rd_fp=1, rs1_valid=1)),
    (0xF20000D3, "fmv.d.x f1, x0", FP, dict(rd_valid=1, rd_fp=1, rs1_valid=1)),
    (0x00000000, "all zero", INT, ILLEGAL),
    (0xFFFFFFFF, "all one", INT, ILLEGAL),
    (0x00004501, "compressed c.li", INT, ILLEGAL),
    (0x0000000B, "custom-0", INT, ILLEGAL),
]


@pytest.mark.parametrize("word, name, op_class, flags", ENCODINGS, ids=[case[1] for case in ENCODINGS])
def test_decode_encoding(word, name, op_class, flags):
    address = 0x1234
    expected = Op(op_class=op_class, pc=0x48D, **raw(word), **flags)
    expected.imm &= 0xFFFFFFFF
    assert isa.decode(word, address) == expected


def test_pc_is_address_bits_12_to_2():
    assert isa.decode(0x00000013, 0x7FFFFFFFFFC).pc == 0x7FF
    assert isa.decode(0x00000013, 0x2000).pc == 0


# predecode and parity

PREDECODE = [
    (0b1100011, isa.PD_BR), (0b1101111, isa.PD_BR), (0b1100111, isa.PD_BR),
    (0b1000011, isa.PD_FP), (0b1000111, isa.PD_FP), (0b1001011, isa.PD_FP), (0b1001111, isa.PD_FP),
    (0b1010011, isa.PD_FP),
    (0b0000011, isa.PD_INT), (0b0000111, isa.PD_INT), (0b0001111, isa.PD_INT), (0b0010011, isa.PD_INT),
    (0b0010111, isa.PD_INT), (0b0011011, isa.PD_INT), (0b0100011, isa.PD_INT), (0b0100111, isa.PD_INT),
    (0b0101111, isa.PD_INT), (0b0110011, isa.PD_INT), (0b0110111, isa.PD_INT), (0b0111011, isa.PD_INT),
    (0b1110011, isa.PD_INT),
]


def test_predecode_class_of_every_opcode():
    listed = dict(PREDECODE)
    for opcode in range(128):
        assert isa.pd_class(0xABCDE000 | opcode) == listed.get(opcode, isa.PD_ILLEGAL), f"opcode {opcode:07b}"
        assert isa.pd_opcode(0xABCDE000 | opcode) == opcode >> 2


def test_slot_words():
    assert isa.slot_word(0x00500093) == 0x9000500093
    assert isa.slot_word(0x008000EF) == 0xEE008000EF
    assert isa.slot_word(0x00004501) == 0x0300004501


@pytest.mark.parametrize("word", [0x00500093, 0x008000EF, 0x203100C3, 0x00004501, 0xFFFFFFFF])
def test_parity_flags_every_single_bit_error(word):
    slot = isa.slot_word(word)
    assert not isa.slot_error(slot)
    for bit in range(40):
        assert isa.slot_error(slot ^ (1 << bit)), f"bit {bit}"


# dispatch rule

def test_six_int_heads_fill_four_int_slots():
    assert select([INT] * 6, FULL) == [Pick(INT, slot) for slot in range(4)]


def test_third_branch_stops_dispatch():
    picks = select([INT, FP, BR, BR, BR, INT], FULL)
    assert picks == [Pick(INT, 0), Pick(FP, 0), Pick(BR, 0), Pick(BR, 1)]


def test_mixed_heads_take_slots_by_class():
    picks = select([FP, INT, FP, INT, BR, FP], FULL)
    assert picks == [Pick(FP, 0), Pick(INT, 0), Pick(FP, 1), Pick(INT, 1), Pick(BR, 0), Pick(FP, 2)]


def test_empty_ops_are_popped_and_count_toward_six():
    picks = select([EMPTY, EMPTY, INT, EMPTY, FP, BR, INT], FULL)
    assert picks == [Pick(EMPTY, None), Pick(EMPTY, None), Pick(INT, 0), Pick(EMPTY, None),
                     Pick(FP, 0), Pick(BR, 0)]
    assert len(select([EMPTY] * 6, {INT: 0, FP: 0, BR: 0})) == 6


def test_missing_head_stops_dispatch():
    assert select([INT, None, INT, INT, FP, FP], FULL) == [Pick(INT, 0)]
    assert select([None] * 6, FULL) == []


def test_credit_limits_dispatch():
    assert select([INT, FP, INT, FP], {INT: 1, FP: 16, BR: 8}) == [Pick(INT, 0), Pick(FP, 0)]
    assert select([BR, INT], {INT: 16, FP: 16, BR: 0}) == []


def test_credit_return_counts_two_cycles_later():
    dispatcher = Dispatcher()
    dispatcher.cycle([INT] * 4 + [None] * 2, {INT: 3})
    assert dispatcher.credits[INT] == 12
    dispatcher.cycle([None] * 6)
    assert dispatcher.credits[INT] == 15


def test_op_stream_is_sequential_and_wraps_the_image():
    memory = [0x00000013 + (index << 20) for index in range(16)]
    stream = op_stream(memory, 0x38)
    entries = [next(stream) for _ in range(4)]
    assert [address for address, _ in entries] == [0x38, 0x3C, 0x40, 0x44]
    assert [op.imm for _, op in entries] == [14, 15, 0, 1]
    assert [op.pc for _, op in entries] == [14, 15, 16, 17]


def test_access_fault_gives_one_op():
    history = run_dispatch([0x00000013], (1 << 43) | 0x1008, 4)
    assert [cycle.count for cycle in history] == [1, 0, 0, 0]
    assert history[0].ops[0][1] == isa.fault_op(0x1008)


def test_credit_starvation_holds_int_ops():
    history = run_dispatch([0x00000013], 0, 20, sink=QueueSink(drain={INT: 0, FP: 4, BR: 2}))
    assert sum(cycle.count for cycle in history) == 16
    assert history[-1].credits[INT] == 0


# generated case files

@pytest.fixture(scope="module")
def program():
    return read_hex(CASES / "program.hex")


def test_case_files_are_up_to_date(tmp_path):
    gen_cases.generate(tmp_path)
    assert compare_case_files(tmp_path, CASES) == []


def test_comparison_detects_flipped_bit(tmp_path):
    for name in ("program.hex", "ops.hex", "classes.hex"):
        shutil.copy(CASES / name, tmp_path / name)
    lines = (tmp_path / "ops.hex").read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ (1 << 57):028x}"
    (tmp_path / "ops.hex").write_text("\n".join(lines) + "\n")

    differences = compare_case_files(CASES, tmp_path)
    assert len(differences) == 1
    assert differences[0].startswith("ops.hex line 101:")


def test_case_files_agree_with_decoder(program):
    ops = read_hex(CASES / "ops.hex")
    classes = read_hex(CASES / "classes.hex")
    assert len(program) == len(ops) == len(classes) == 16384
    for index, word in enumerate(program):
        op = isa.decode(word, 4 * index)
        assert ops[index] == op.pack(), f"word {index}"
        assert classes[index] == op.op_class, f"word {index}"
        assert op.pc == index & 0x7FF


def test_case_file_headers():
    for name in ("program.hex", "ops.hex", "classes.hex"):
        first = (CASES / name).read_text().splitlines()[0]
        assert first == f"// generated by model/gen_cases.py from seed {gen_cases.SEED}; do not edit"


def test_workload_fits_one_dispatch_cycle_everywhere(program):
    classes = [isa.decode(word, 0).op_class for word in program[:4096]]
    assert EMPTY not in classes
    for start in range(len(classes) - 5):
        window = classes[start:start + 6]
        assert window.count(INT) <= 4 and window.count(FP) <= 4 and window.count(BR) <= 2, f"word {start}"


def test_workload_mix(program):
    ops = [isa.decode(word, 0) for word in program[:4096]]
    assert not any(op.illegal for op in ops)
    for flag in ("load", "store", "fma", "branch", "jal", "jalr", "muldiv", "fp_mem", "call", "ret"):
        assert any(getattr(op, flag) for op in ops), flag
    assert any(op.op_class == FP and not op.fma for op in ops)


@pytest.mark.parametrize("start", [0, 0x14, 0x3E4])
def test_workload_dispatches_six_a_cycle(program, start):
    history = run_dispatch(program, start, 500)
    assert all(cycle.count == 6 for cycle in history)
    addresses = [address for cycle in history for address, _, _ in cycle.ops]
    assert addresses == [start + 4 * index for index in range(3000)]


def test_random_region_covers_the_encodings(program):
    region = program[4096:]
    ops = [isa.decode(word, 0) for word in region]
    illegal = sum(op.illegal for op in ops) / len(ops)
    assert 0.04 < illegal < 0.065
    majors = {word & 0x7F for word, op in zip(region, ops) if not op.illegal}
    assert majors == set(isa.PREDECODE_CLASS)
    assert any(word & 3 != 3 for word in region)
    assert any(isa.pd_class(word) != isa.PD_ILLEGAL and op.illegal for word, op in zip(region, ops))
    assert sum(op.csr for op in ops) and sum(op.amo for op in ops) and sum(op.system for op in ops)


# PARITY_LOG, release 1.1

from ifu_model.parity_log import LOG_OVERFLOW, ParityLog, hand_over_edge, log_entry  # noqa: E402

FIRST = log_entry(0x31, 1, 3, False)
SECOND = log_entry(0x32, 2, 0, True)
THIRD = log_entry(0x33, 3, 5, False)


def test_log_keeps_the_first_error_of_a_burst():
    log = ParityLog()
    log.edge([FIRST])
    log.edge([SECOND])
    log.edge([THIRD])
    assert log.value == FIRST | LOG_OVERFLOW


def test_single_error_after_a_clear_has_no_overflow():
    log = ParityLog(value=FIRST | LOG_OVERFLOW)
    log.edge(clear=True)
    assert log.value == 0
    log.edge([SECOND])
    assert log.value == SECOND


def test_error_at_the_clearing_edge_is_logged_into_the_cleared_log():
    log = ParityLog(value=FIRST)
    assert log.edge([SECOND], clear=True) == FIRST
    assert log.value == SECOND


def test_two_errors_at_the_clearing_edge():
    log = ParityLog(value=FIRST)
    log.edge([SECOND, THIRD], clear=True)
    assert log.value == SECOND | LOG_OVERFLOW


@pytest.mark.parametrize("phase", [0, 1])
def test_bad_tags_on_l_and_l_plus_1_in_either_phase(phase):
    # axi_clk rises at every second clk edge; L is counted in the cycle that ends at edge 10
    axi_edges = [edge for edge in range(4, 20) if edge % 2 == phase]
    first, second = hand_over_edge(10, axi_edges), hand_over_edge(11, axi_edges)
    assert second - first == (0 if phase == 0 else 2)
    log = ParityLog()
    reads = {}
    for edge in axi_edges:
        errors = [entry for entry, at in ((FIRST, first), (SECOND, second)) if at == edge]
        reads[edge] = log.edge(errors)
    assert log.value == FIRST | LOG_OVERFLOW
    assert reads[first] == 0
    assert reads[second] == (0 if phase == 0 else FIRST)


def test_clear_between_the_hand_overs_leaves_the_second_alone():
    log = ParityLog()
    log.edge([FIRST])
    log.edge([SECOND], clear=True)
    assert log.value == SECOND


def test_axi_reset_drops_the_error_of_its_edge():
    log = ParityLog(value=FIRST)
    log.edge([SECOND], axi_reset=True)
    assert log.value == 0
    log.edge([THIRD])
    assert log.value == THIRD


def test_release_1_0_keeps_the_last_error_and_ignores_a_write():
    log = ParityLog(first_error=False)
    log.edge([FIRST])
    log.edge([SECOND], clear=True)
    assert log.value == SECOND
