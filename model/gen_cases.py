#!/usr/bin/env python3
"""Write the testbench's program image, expected ops and op classes into tests/cases."""

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from ifu_model import decode as isa  # noqa: E402
from ifu_model.casefiles import write_hex  # noqa: E402

SEED = 7
WORDS = 16384
WORKLOAD_WORDS = 0x4000 // 4
WORKLOAD_BODY = 256
ILLEGAL_FRACTION = 0.05
REPO = Path(__file__).resolve().parent.parent

# class limits of one dispatch cycle, in the order int, fp, br
CYCLE_LIMITS = (4, 4, 2)
WORKLOAD_CLASS_WEIGHTS = (45, 37, 18)


# instruction formats

def r_type(opcode, rd, funct3, rs1, rs2, funct7):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(opcode, rd, funct3, rs1, imm):
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(opcode, funct3, rs1, rs2, imm):
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(funct3, rs1, rs2, offset):
    offset &= 0x1FFE
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | isa.BRANCH


def u_type(opcode, rd, upper):
    return ((upper & 0xFFFFF) << 12) | (rd << 7) | opcode


def j_type(rd, offset):
    offset &= 0x1FFFFE
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | isa.JAL


def r4_type(opcode, rd, rm, rs1, rs2, fmt, rs3):
    return (rs3 << 27) | (fmt << 25) | (rs2 << 20) | (rs1 << 15) | (rm << 12) | (rd << 7) | opcode


# random operands

def reg(rng):
    return rng.randrange(32)


def dest(rng):
    return rng.randrange(1, 32)


def imm12(rng):
    return rng.randrange(-2048, 2048)


def rm(rng):
    return rng.choice(isa.ROUNDING_MODES)


def branch_offset(rng):
    return rng.randrange(-512, 512) * 4


def jump_offset(rng):
    return rng.randrange(-4096, 4096) * 4


# legal encodings, one template per opcode and funct combination

class Templates:
    def __init__(self):
        self.entries = []

    def add(self, group, name, build):
        self.entries.append((group, name, build))

    def group(self, *groups):
        return [entry for entry in self.entries if entry[0] in groups]


def legal_templates():
    t = Templates()

    # loads and stores
    for funct3, name in enumerate(("lb", "lh", "lw", "ld", "lbu", "lhu", "lwu")):
        t.add("load", name, lambda r, f=funct3: i_type(isa.LOAD, dest(r), f, reg(r), imm12(r)))
    for funct3, name in ((2, "flw"), (3, "fld")):
        t.add("load", name, lambda r, f=funct3: i_type(isa.LOAD_FP, reg(r), f, reg(r), imm12(r)))
    for funct3, name in enumerate(("sb", "sh", "sw", "sd")):
        t.add("store", name, lambda r, f=funct3: s_type(isa.STORE, f, reg(r), reg(r), imm12(r)))
    for funct3, name in ((2, "fsw"), (3, "fsd")):
        t.add("store", name, lambda r, f=funct3: s_type(isa.STORE_FP, f, reg(r), reg(r), imm12(r)))

    # integer immediate and upper
    for funct3, name in ((0, "addi"), (2, "slti"), (3, "sltiu"), (4, "xori"), (6, "ori"), (7, "andi")):
        t.add("alu", name, lambda r, f=funct3: i_type(isa.OP_IMM, dest(r), f, reg(r), imm12(r)))
    for funct3, top, name in ((1, 0, "slli"), (5, 0, "srli"), (5, 0b010000, "srai")):
        t.add("alu", name, lambda r, f=funct3, k=top:
              i_type(isa.OP_IMM, dest(r), f, reg(r), (k << 6) | r.randrange(64)))
    t.add("alu", "lui", lambda r: u_type(isa.LUI, dest(r), r.getrandbits(20)))
    t.add("alu", "auipc", lambda r: u_type(isa.AUIPC, dest(r), r.getrandbits(20)))
    t.add("alu", "addiw", lambda r: i_type(isa.OP_IMM_32, dest(r), 0, reg(r), imm12(r)))
    for funct3, funct7, name in ((1, 0, "slliw"), (5, 0, "srliw"), (5, 0b0100000, "sraiw")):
        t.add("alu", name, lambda r, f=funct3, g=funct7:
              i_type(isa.OP_IMM_32, dest(r), f, reg(r), (g << 5) | r.randrange(32)))

    # integer register
    names = ("add", "sll", "slt", "sltu", "xor", "srl", "or", "and")
    for funct3, name in enumerate(names):
        t.add("alu", name, lambda r, f=funct3: r_type(isa.OP, dest(r), f, reg(r), reg(r), 0))
    for funct3, name in ((0, "sub"), (5, "sra")):
        t.add("alu", name, lambda r, f=funct3: r_type(isa.OP, dest(r), f, reg(r), reg(r), 0b0100000))
    names = ("mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu")
    for funct3, name in enumerate(names):
        t.add("muldiv", name, lambda r, f=funct3: r_type(isa.OP, dest(r), f, reg(r), reg(r), 1))
    for funct3, funct7, name in ((0, 0, "addw"), (1, 0, "sllw"), (5, 0, "srlw"),
                                 (0, 0b0100000, "subw"), (5, 0b0100000, "sraw")):
        t.add("alu", name, lambda r, f=funct3, g=funct7: r_type(isa.OP_32, dest(r), f, reg(r), reg(r), g))
    for funct3, name in ((0, "mulw"), (4, "divw"), (5, "divuw"), (6, "remw"), (7, "remuw")):
        t.add("muldiv", name, lambda r, f=funct3: r_type(isa.OP_32, dest(r), f, reg(r), reg(r), 1))

    # atomics, with random acquire and release bits
    amo_names = {0b00010: "lr", 0b00011: "sc", 0b00001: "amoswap", 0b00000: "amoadd",
                 0b00100: "amoxor", 0b01100: "amoand", 0b01000: "amoor", 0b10000: "amomin",
                 0b10100: "amomax", 0b11000: "amominu", 0b11100: "amomaxu"}
    for funct3, size in ((2, "w"), (3, "d")):
        for funct5, name in amo_names.items():
            t.add("amo", f"{name}.{size}", lambda r, f=funct3, k=funct5: r_type(
                isa.AMO, dest(r), f, reg(r), 0 if k == 0b00010 else reg(r), (k << 2) | r.randrange(4)))

    # floating point, single and double
    for fmt, size in ((0, "s"), (1, "d")):
        for opcode, name in ((isa.MADD, "fmadd"), (isa.MSUB, "fmsub"),
                             (isa.NMSUB, "fnmsub"), (isa.NMADD, "fnmadd")):
            t.add("fma", f"{name}.{size}", lambda r, o=opcode, m=fmt:
                  r4_type(o, reg(r), rm(r), reg(r), reg(r), m, reg(r)))
        for funct5, name in ((0, "fadd"), (1, "fsub"), (2, "fmul"), (3, "fdiv")):
            t.add("fp", f"{name}.{size}", lambda r, k=funct5, m=fmt:
                  r_type(isa.OP_FP, reg(r), rm(r), reg(r), reg(r), (k << 2) | m))
        t.add("fp", f"fsqrt.{size}", lambda r, m=fmt:
              r_type(isa.OP_FP, reg(r), rm(r), reg(r), 0, (0b01011 << 2) | m))
        for funct5, funct3, name in ((0b00100, 0, "fsgnj"), (0b00100, 1, "fsgnjn"), (0b00100, 2, "fsgnjx"),
                                     (0b00101, 0, "fmin"), (0b00101, 1, "fmax"),
                                     (0b10100, 2, "feq"), (0b10100, 1, "flt"), (0b10100, 0, "fle")):
            t.add("fp", f"{name}.{size}", lambda r, k=funct5, f=funct3, m=fmt:
                  r_type(isa.OP_FP, reg(r), f, reg(r), reg(r), (k << 2) | m))
        source = 1 - fmt
        t.add("fp", f"fcvt.{size}.{'ds'[fmt]}", lambda r, m=fmt, s=source:
              r_type(isa.OP_FP, reg(r), rm(r), reg(r), s, (0b01000 << 2) | m))
        for funct3, name in ((0, "fmv.x"), (1, "fclass")):
            t.add("fp", f"{name}.{size}", lambda r, f=funct3, m=fmt:
                  r_type(isa.OP_FP, dest(r), f, reg(r), 0, (0b11100 << 2) | m))
        for kind, integer in enumerate(("w", "wu", "l", "lu")):
            t.add("fp", f"fcvt.{integer}.{size}", lambda r, k=kind, m=fmt:
                  r_type(isa.OP_FP, dest(r), rm(r), reg(r), k, (0b11000 << 2) | m))
            t.add("fp", f"fcvt.{size}.{integer}", lambda r, k=kind, m=fmt:
                  r_type(isa.OP_FP, reg(r), rm(r), reg(r), k, (0b11010 << 2) | m))
        t.add("fp", f"fmv.{size}.x", lambda r, m=fmt:
              r_type(isa.OP_FP, reg(r), 0, reg(r), 0, (0b11110 << 2) | m))

    # control transfer
    for funct3, name in ((0, "beq"), (1, "bne"), (4, "blt"), (5, "bge"), (6, "bltu"), (7, "bgeu")):
        t.add("branch", name, lambda r, f=funct3: b_type(f, reg(r), reg(r), branch_offset(r)))
    t.add("jump", "jal", lambda r: j_type(reg(r), jump_offset(r)))
    t.add("jump", "jalr", lambda r: i_type(isa.JALR, reg(r), 0, reg(r), imm12(r)))
    t.add("jump", "call", lambda r: j_type(r.choice((1, 5)), jump_offset(r)))
    t.add("jump", "ret", lambda r: i_type(isa.JALR, 0, 0, r.choice((1, 5)), 0))
    t.add("jump", "j", lambda r: j_type(0, jump_offset(r)))

    # fences and system
    t.add("fence", "fence", lambda r: i_type(isa.MISC_MEM, 0, 0, 0, (r.choice((0, 8)) << 8) | r.randrange(256)))
    t.add("fence", "fence.i", lambda r: i_type(isa.MISC_MEM, 0, 1, 0, 0))
    for word, name in zip(isa.SYSTEM_WORDS, ("ecall", "ebreak", "sret", "mret", "wfi")):
        t.add("system", name, lambda r, w=word: w)
    t.add("system", "sfence.vma", lambda r: r_type(isa.SYSTEM, 0, 0, reg(r), reg(r), 0b0001001))
    for funct3, name in ((1, "csrrw"), (2, "csrrs"), (3, "csrrc"), (5, "csrrwi"), (6, "csrrsi"), (7, "csrrci")):
        t.add("system", name, lambda r, f=funct3: i_type(isa.SYSTEM, reg(r), f, reg(r), r.getrandbits(12)))

    return t


# illegal words, each family illegal by construction

LEGAL_MAJOR = set(isa.PREDECODE_CLASS)
ILLEGAL_MAJOR = [(code << 2) | 3 for code in range(32) if ((code << 2) | 3) not in LEGAL_MAJOR]


def not_in(rng, width, excluded):
    return rng.choice([value for value in range(1 << width) if value not in excluded])


def with_major(rng, opcode):
    return (rng.getrandbits(25) << 7) | opcode


def illegal_families():
    # bad major opcode and compressed first, then the two fixed words, then funct fields
    families = []

    def add(name, build):
        families.append((name, build))

    add("bad major opcode", lambda r: with_major(r, r.choice(ILLEGAL_MAJOR)))
    add("compressed", lambda r: (r.getrandbits(30) << 2) | r.randrange(3))
    add("all zero", lambda r: 0)
    add("all one", lambda r: 0xFFFFFFFF)

    add("load funct3", lambda r: i_type(isa.LOAD, reg(r), 7, reg(r), imm12(r)))
    add("load-fp funct3", lambda r: i_type(isa.LOAD_FP, reg(r), not_in(r, 3, (2, 3)), reg(r), imm12(r)))
    add("misc-mem funct3", lambda r: i_type(isa.MISC_MEM, reg(r), r.randrange(2, 8), reg(r), imm12(r)))
    add("slli shift", lambda r: i_type(isa.OP_IMM, reg(r), 1, reg(r), (r.randrange(1, 64) << 6) | r.randrange(64)))
    add("srli shift", lambda r: i_type(isa.OP_IMM, reg(r), 5, reg(r),
                                       (not_in(r, 6, (0, 0b010000)) << 6) | r.randrange(64)))
    add("op-imm-32 funct3", lambda r: i_type(isa.OP_IMM_32, reg(r), r.choice((2, 3, 4, 6, 7)), reg(r), imm12(r)))
    add("slliw funct7", lambda r: i_type(isa.OP_IMM_32, reg(r), 1, reg(r), (r.randrange(1, 128) << 5) | reg(r)))
    add("srliw funct7", lambda r: i_type(isa.OP_IMM_32, reg(r), 5, reg(r),
                                         (not_in(r, 7, (0, 0b0100000)) << 5) | reg(r)))
    add("store funct3", lambda r: s_type(isa.STORE, r.randrange(4, 8), reg(r), reg(r), imm12(r)))
    add("store-fp funct3", lambda r: s_type(isa.STORE_FP, not_in(r, 3, (2, 3)), reg(r), reg(r), imm12(r)))
    add("amo funct3", lambda r: r_type(isa.AMO, reg(r), not_in(r, 3, (2, 3)), reg(r), reg(r),
                                       (r.choice(isa.AMO_FUNCT5) << 2) | r.randrange(4)))
    add("amo funct5", lambda r: r_type(isa.AMO, reg(r), r.choice((2, 3)), reg(r), reg(r),
                                       (not_in(r, 5, isa.AMO_FUNCT5) << 2) | r.randrange(4)))
    add("lr rs2", lambda r: r_type(isa.AMO, reg(r), r.choice((2, 3)), reg(r), r.randrange(1, 32),
                                   (0b00010 << 2) | r.randrange(4)))
    add("op funct7", lambda r: r_type(isa.OP, reg(r), r.randrange(8), reg(r), reg(r),
                                      not_in(r, 7, (0, 1, 0b0100000))))
    add("op alternate funct3", lambda r: r_type(isa.OP, reg(r), r.choice((1, 2, 3, 4, 6, 7)), reg(r), reg(r),
                                                0b0100000))
    add("op-32 funct3", lambda r: r_type(isa.OP_32, reg(r), r.choice((2, 3, 4, 6, 7)), reg(r), reg(r), 0))
    add("op-32 muldiv funct3", lambda r: r_type(isa.OP_32, reg(r), r.choice((1, 2, 3)), reg(r), reg(r), 1))
    add("op-32 funct7", lambda r: r_type(isa.OP_32, reg(r), r.randrange(8), reg(r), reg(r),
                                         not_in(r, 7, (0, 1, 0b0100000))))
    add("fma format", lambda r: r4_type(r.choice((isa.MADD, isa.MSUB, isa.NMSUB, isa.NMADD)),
                                        reg(r), rm(r), reg(r), reg(r), r.choice((2, 3)), reg(r)))
    add("fma rounding", lambda r: r4_type(r.choice((isa.MADD, isa.MSUB, isa.NMSUB, isa.NMADD)),
                                          reg(r), r.choice((5, 6)), reg(r), reg(r), r.randrange(2), reg(r)))
    add("op-fp format", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(8), reg(r), reg(r),
                                         (r.getrandbits(5) << 2) | r.choice((2, 3))))
    add("op-fp funct5", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(8), reg(r), reg(r),
                                         (not_in(r, 5, (0, 1, 2, 3, 4, 5, 8, 11, 20, 24, 26, 28, 30)) << 2)
                                         | r.randrange(2)))
    add("fadd rounding", lambda r: r_type(isa.OP_FP, reg(r), r.choice((5, 6)), reg(r), reg(r),
                                          (r.randrange(4) << 2) | r.randrange(2)))
    add("fsqrt rs2", lambda r: r_type(isa.OP_FP, reg(r), rm(r), reg(r), r.randrange(1, 32),
                                      (0b01011 << 2) | r.randrange(2)))
    add("fsgnj funct3", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(3, 8), reg(r), reg(r),
                                         (0b00100 << 2) | r.randrange(2)))
    add("fmin funct3", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(2, 8), reg(r), reg(r),
                                        (0b00101 << 2) | r.randrange(2)))
    add("fcvt float rs2", lambda r: r_type(isa.OP_FP, reg(r), rm(r), reg(r), r.choice((0, 2, 3, 4, 17)),
                                           (0b01000 << 2) | 0))
    add("fcompare funct3", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(3, 8), reg(r), reg(r),
                                            (0b10100 << 2) | r.randrange(2)))
    add("fmv.x rs2", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(2), reg(r), r.randrange(1, 32),
                                      (0b11100 << 2) | r.randrange(2)))
    add("fcvt integer rs2", lambda r: r_type(isa.OP_FP, reg(r), rm(r), reg(r), r.randrange(4, 32),
                                             (r.choice((0b11000, 0b11010)) << 2) | r.randrange(2)))
    add("fmv.x.w funct3", lambda r: r_type(isa.OP_FP, reg(r), r.randrange(1, 8), reg(r), 0,
                                           (0b11110 << 2) | r.randrange(2)))
    add("branch funct3", lambda r: b_type(r.choice((2, 3)), reg(r), reg(r), branch_offset(r)))
    add("jalr funct3", lambda r: i_type(isa.JALR, reg(r), r.randrange(1, 8), reg(r), imm12(r)))
    add("system funct3", lambda r: i_type(isa.SYSTEM, reg(r), 4, reg(r), r.getrandbits(12)))
    add("system privileged", lambda r: r_type(isa.SYSTEM, r.randrange(1, 32), 0, reg(r), reg(r),
                                              not_in(r, 7, (0b0001001,))))
    add("sfence.vma rd", lambda r: r_type(isa.SYSTEM, r.randrange(1, 32), 0, reg(r), reg(r), 0b0001001))
    return families


# hit-stream workload

def class_fits(classes):
    window = classes[-6:]
    return all(window.count(op_class) <= limit for op_class, limit in enumerate(CYCLE_LIMITS))


def workload_classes(rng, length):
    """A class sequence whose every cyclic run of six fits one dispatch cycle."""
    while True:
        classes = []
        for _ in range(length):
            fitting = [c for c in range(3) if class_fits(classes + [c])]
            weights = [WORKLOAD_CLASS_WEIGHTS[c] for c in fitting]
            classes.append(rng.choices(fitting, weights)[0])
        wrapped = classes + classes[:5]
        if all(class_fits(wrapped[start:start + 6]) for start in range(length)):
            return classes


def workload_body(rng, templates):
    choices = {
        isa.CLASS_INT: (templates.group("alu", "muldiv", "load", "store"), "alu muldiv load store",
                        (45, 5, 30, 20)),
        isa.CLASS_FP: (templates.group("fp", "fma"), "fp fma", (65, 35)),
        isa.CLASS_BR: (templates.group("branch", "jump"), "branch jump", (75, 25)),
    }
    body = []
    for op_class in workload_classes(rng, WORKLOAD_BODY):
        entries, groups, weights = choices[op_class]
        group = rng.choices(groups.split(), weights)[0]
        _, _, build = rng.choice([entry for entry in entries if entry[0] == group])
        body.append(build(rng))
    return body


# random region

def random_region(rng, templates, families, length):
    builders = [(True, entry[1], entry[2]) for entry in templates.entries]
    builders += [(False, name, build) for name, build in families]
    chosen = list(builders)
    opcode_family, compressed_family = families[0], families[1]
    funct_families = families[4:]
    while len(chosen) < length:
        if rng.random() < ILLEGAL_FRACTION:
            kind = rng.random()
            if kind < 0.25:
                name, build = opcode_family
            elif kind < 0.5:
                name, build = compressed_family
            else:
                name, build = rng.choice(funct_families)
            chosen.append((False, name, build))
        else:
            _, name, build = rng.choice(templates.entries)
            chosen.append((True, name, build))
    rng.shuffle(chosen)

    words = []
    for legal, name, build in chosen:
        word = build(rng) & 0xFFFFFFFF
        if isa.is_legal(word) != legal:
            raise AssertionError(f"{name} word {word:08x} decodes as {'illegal' if legal else 'legal'}")
        words.append(word)
    return words


def generate(out_folder, seed=SEED):
    rng = random.Random(seed)
    templates = legal_templates()
    families = illegal_families()

    body = workload_body(rng, templates)
    program = body * (WORKLOAD_WORDS // WORKLOAD_BODY)
    program += random_region(rng, templates, families, WORDS - WORKLOAD_WORDS)
    assert len(program) == WORDS

    ops = [isa.decode(word, 4 * index) for index, word in enumerate(program)]

    out_folder = Path(out_folder)
    out_folder.mkdir(parents=True, exist_ok=True)
    write_hex(out_folder / "program.hex", seed, program, 8)
    write_hex(out_folder / "ops.hex", seed, [op.pack() for op in ops], 28)
    write_hex(out_folder / "classes.hex", seed, [op.op_class for op in ops], 1)
    return program, ops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(REPO / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    generate(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
