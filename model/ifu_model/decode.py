"""Predecode, slot parity and the decoded op, as the fetch slices produce them."""

from dataclasses import dataclass, fields

# queue classes carried in an op
CLASS_INT = 0
CLASS_FP = 1
CLASS_BR = 2
CLASS_EMPTY = 3

# predecode classes stored beside each instruction
PD_INT = 0
PD_FP = 1
PD_BR = 2
PD_ILLEGAL = 3

# major opcodes, all seven bits
LOAD = 0b0000011
LOAD_FP = 0b0000111
MISC_MEM = 0b0001111
OP_IMM = 0b0010011
AUIPC = 0b0010111
OP_IMM_32 = 0b0011011
STORE = 0b0100011
STORE_FP = 0b0100111
AMO = 0b0101111
OP = 0b0110011
LUI = 0b0110111
OP_32 = 0b0111011
MADD = 0b1000011
MSUB = 0b1000111
NMSUB = 0b1001011
NMADD = 0b1001111
OP_FP = 0b1010011
BRANCH = 0b1100011
JALR = 0b1100111
JAL = 0b1101111
SYSTEM = 0b1110011

PREDECODE_CLASS = {
    BRANCH: PD_BR, JAL: PD_BR, JALR: PD_BR,
    MADD: PD_FP, MSUB: PD_FP, NMSUB: PD_FP, NMADD: PD_FP, OP_FP: PD_FP,
    LOAD: PD_INT, LOAD_FP: PD_INT, MISC_MEM: PD_INT, OP_IMM: PD_INT, AUIPC: PD_INT,
    OP_IMM_32: PD_INT, STORE: PD_INT, STORE_FP: PD_INT, AMO: PD_INT, OP: PD_INT,
    LUI: PD_INT, OP_32: PD_INT, SYSTEM: PD_INT,
}

OP_BITS = 110
SLOT_BITS = 40

# op_t of ifu_pkg from bit 0 upward
OP_FIELDS = (
    ("op_class", 2), ("fault", 1), ("illegal", 1), ("pc", 11), ("imm", 32),
    ("rd", 5), ("rs1", 5), ("rs2", 5), ("rs3", 5),
    ("rd_valid", 1), ("rd_fp", 1), ("rs1_valid", 1), ("rs1_fp", 1),
    ("rs2_valid", 1), ("rs2_fp", 1), ("rs3_valid", 1),
    ("opcode", 5), ("funct3", 3), ("funct7", 7),
    ("load", 1), ("store", 1), ("branch", 1), ("jal", 1), ("jalr", 1),
    ("system", 1), ("fence", 1), ("amo", 1), ("word", 1), ("muldiv", 1),
    ("uses_imm", 1), ("fma", 1), ("csr", 1), ("mem_size", 2), ("mem_unsigned", 1),
    ("lui", 1), ("auipc", 1), ("fp_mem", 1), ("ret", 1), ("call", 1),
)


@dataclass
class Op:
    op_class: int = CLASS_EMPTY
    fault: int = 0
    illegal: int = 0
    pc: int = 0
    imm: int = 0
    rd: int = 0
    rs1: int = 0
    rs2: int = 0
    rs3: int = 0
    rd_valid: int = 0
    rd_fp: int = 0
    rs1_valid: int = 0
    rs1_fp: int = 0
    rs2_valid: int = 0
    rs2_fp: int = 0
    rs3_valid: int = 0
    opcode: int = 0
    funct3: int = 0
    funct7: int = 0
    load: int = 0
    store: int = 0
    branch: int = 0
    jal: int = 0
    jalr: int = 0
    system: int = 0
    fence: int = 0
    amo: int = 0
    word: int = 0
    muldiv: int = 0
    uses_imm: int = 0
    fma: int = 0
    csr: int = 0
    mem_size: int = 0
    mem_unsigned: int = 0
    lui: int = 0
    auipc: int = 0
    fp_mem: int = 0
    ret: int = 0
    call: int = 0

    def pack(self):
        value = 0
        shift = 0
        for name, width in OP_FIELDS:
            field = getattr(self, name)
            if field < 0 or field >> width:
                raise ValueError(f"op field {name} = {field} does not fit in {width} bits")
            value |= field << shift
            shift += width
        return value

    @classmethod
    def unpack(cls, value):
        values = {}
        for name, width in OP_FIELDS:
            values[name] = value & ((1 << width) - 1)
            value >>= width
        if value:
            raise ValueError("op value wider than 110 bits")
        return cls(**values)

    def to_hex(self):
        return f"{self.pack():028x}"


assert [f.name for f in fields(Op)] == [name for name, _ in OP_FIELDS]
assert sum(width for _, width in OP_FIELDS) == OP_BITS


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def sign_extend(value, width):
    sign = 1 << (width - 1)
    return ((value ^ sign) - sign) & 0xFFFFFFFF


# predecode and parity

def pd_class(instr):
    return PREDECODE_CLASS.get(instr & 0x7F, PD_ILLEGAL)


def pd_opcode(instr):
    return bits(instr, 6, 2)


def parity_of(value):
    return bin(value).count("1") & 1


def slot_word(instr):
    body = (pd_opcode(instr) << 34) | (pd_class(instr) << 32) | (instr & 0xFFFFFFFF)
    return (parity_of(body) << 39) | body


def slot_error(word):
    return parity_of(word & ((1 << SLOT_BITS) - 1)) == 1


# immediates

def imm_i(instr):
    return sign_extend(bits(instr, 31, 20), 12)


def imm_s(instr):
    return sign_extend((bits(instr, 31, 25) << 5) | bits(instr, 11, 7), 12)


def imm_b(instr):
    value = ((bits(instr, 31, 31) << 12) | (bits(instr, 7, 7) << 11)
             | (bits(instr, 30, 25) << 5) | (bits(instr, 11, 8) << 1))
    return sign_extend(value, 13)


def imm_u(instr):
    return instr & 0xFFFFF000


def imm_j(instr):
    value = ((bits(instr, 31, 31) << 20) | (bits(instr, 19, 12) << 12)
             | (bits(instr, 20, 20) << 11) | (bits(instr, 30, 21) << 1))
    return sign_extend(value, 21)


def imm_system(instr):
    return bits(instr, 31, 20)


IMMEDIATE = {
    LOAD: imm_i, LOAD_FP: imm_i, OP_IMM: imm_i, OP_IMM_32: imm_i, JALR: imm_i, MISC_MEM: imm_i,
    SYSTEM: imm_system,
    STORE: imm_s, STORE_FP: imm_s,
    BRANCH: imm_b,
    LUI: imm_u, AUIPC: imm_u,
    JAL: imm_j,
}


# legality and flags by major opcode; each returns the flags or None when illegal

ROUNDING_MODES = (0, 1, 2, 3, 4, 7)
AMO_FUNCT5 = (0b00010, 0b00011, 0b00001, 0b00000, 0b00100, 0b01100,
              0b01000, 0b10000, 0b10100, 0b11000, 0b11100)
SYSTEM_WORDS = (0x00000073, 0x00100073, 0x10200073, 0x30200073, 0x10500073)


def flags_load(instr, funct3, funct7):
    if funct3 == 7:
        return None
    return dict(rd_valid=1, rs1_valid=1, load=1, mem_size=funct3 & 3, mem_unsigned=funct3 >> 2)


def flags_load_fp(instr, funct3, funct7):
    if funct3 not in (2, 3):
        return None
    return dict(rd_valid=1, rd_fp=1, rs1_valid=1, load=1, fp_mem=1, mem_size=funct3 & 3)


def flags_misc_mem(instr, funct3, funct7):
    if funct3 not in (0, 1):
        return None
    return dict(fence=1)


def flags_op_imm(instr, funct3, funct7):
    top = bits(instr, 31, 26)
    if funct3 == 1 and top != 0:
        return None
    if funct3 == 5 and top not in (0b000000, 0b010000):
        return None
    return dict(rd_valid=1, rs1_valid=1)


def flags_auipc(instr, funct3, funct7):
    return dict(rd_valid=1, auipc=1)


def flags_lui(instr, funct3, funct7):
    return dict(rd_valid=1, lui=1)


def flags_op_imm_32(instr, funct3, funct7):
    legal = (funct3 == 0
             or (funct3 == 1 and funct7 == 0)
             or (funct3 == 5 and funct7 in (0b0000000, 0b0100000)))
    if not legal:
        return None
    return dict(rd_valid=1, rs1_valid=1, word=1)


def flags_store(instr, funct3, funct7):
    if funct3 > 3:
        return None
    return dict(rs1_valid=1, rs2_valid=1, store=1, mem_size=funct3)


def flags_store_fp(instr, funct3, funct7):
    if funct3 not in (2, 3):
        return None
    return dict(rs1_valid=1, rs2_valid=1, rs2_fp=1, store=1, fp_mem=1, mem_size=funct3)


def flags_amo(instr, funct3, funct7):
    funct5 = bits(instr, 31, 27)
    rs2 = bits(instr, 24, 20)
    if funct3 not in (2, 3) or funct5 not in AMO_FUNCT5:
        return None
    load_reserved = funct5 == 0b00010
    if load_reserved and rs2 != 0:
        return None
    return dict(rd_valid=1, rs1_valid=1, rs2_valid=0 if load_reserved else 1,
                amo=1, mem_size=funct3 & 3)


def flags_op(instr, funct3, funct7):
    if funct7 == 0b0000000:
        muldiv = 0
    elif funct7 == 0b0100000 and funct3 in (0, 5):
        muldiv = 0
    elif funct7 == 0b0000001:
        muldiv = 1
    else:
        return None
    return dict(rd_valid=1, rs1_valid=1, rs2_valid=1, muldiv=muldiv)


def flags_op_32(instr, funct3, funct7):
    if funct7 == 0b0000000 and funct3 in (0, 1, 5):
        muldiv = 0
    elif funct7 == 0b0100000 and funct3 in (0, 5):
        muldiv = 0
    elif funct7 == 0b0000001 and funct3 in (0, 4, 5, 6, 7):
        muldiv = 1
    else:
        return None
    return dict(rd_valid=1, rs1_valid=1, rs2_valid=1, word=1, muldiv=muldiv)


def flags_fma(instr, funct3, funct7):
    if bits(instr, 26, 25) > 1 or funct3 not in ROUNDING_MODES:
        return None
    return dict(rd_valid=1, rd_fp=1, rs1_valid=1, rs1_fp=1, rs2_valid=1, rs2_fp=1,
                rs3_valid=1, fma=1)


def flags_op_fp(instr, funct3, funct7):
    fmt = bits(instr, 26, 25)
    funct5 = bits(instr, 31, 27)
    rs2 = bits(instr, 24, 20)
    rounding = funct3 in ROUNDING_MODES
    if fmt > 1:
        return None

    # (rd fp, rs1 fp, rs2 used) for each legal form
    if funct5 in (0b00000, 0b00001, 0b00010, 0b00011) and rounding:
        form = (1, 1, 1)
    elif funct5 == 0b01011 and rs2 == 0 and rounding:
        form = (1, 1, 0)
    elif funct5 == 0b00100 and funct3 in (0, 1, 2):
        form = (1, 1, 1)
    elif funct5 == 0b00101 and funct3 in (0, 1):
        form = (1, 1, 1)
    elif funct5 == 0b01000 and ((fmt == 0 and rs2 == 1) or (fmt == 1 and rs2 == 0)) and rounding:
        form = (1, 1, 0)
    elif funct5 == 0b10100 and funct3 in (0, 1, 2):
        form = (0, 1, 1)
    elif funct5 == 0b11100 and rs2 == 0 and funct3 in (0, 1):
        form = (0, 1, 0)
    elif funct5 == 0b11000 and rs2 <= 3 and rounding:
        form = (0, 1, 0)
    elif funct5 == 0b11010 and rs2 <= 3 and rounding:
        form = (1, 0, 0)
    elif funct5 == 0b11110 and rs2 == 0 and funct3 == 0:
        form = (1, 0, 0)
    else:
        return None

    rd_fp, rs1_fp, rs2_used = form
    return dict(rd_valid=1, rd_fp=rd_fp, rs1_valid=1, rs1_fp=rs1_fp,
                rs2_valid=rs2_used, rs2_fp=rs2_used)


def flags_branch(instr, funct3, funct7):
    if funct3 in (2, 3):
        return None
    return dict(rs1_valid=1, rs2_valid=1, branch=1)


def flags_jalr(instr, funct3, funct7):
    if funct3 != 0:
        return None
    return dict(rd_valid=1, rs1_valid=1, jalr=1)


def flags_jal(instr, funct3, funct7):
    return dict(rd_valid=1, jal=1)


def flags_system(instr, funct3, funct7):
    if funct3 == 0:
        if instr in SYSTEM_WORDS:
            return dict(system=1)
        if funct7 == 0b0001001 and bits(instr, 11, 7) == 0:
            return dict(system=1, rs1_valid=1, rs2_valid=1)
        return None
    if funct3 in (1, 2, 3):
        return dict(system=1, csr=1, rd_valid=1, rs1_valid=1)
    if funct3 in (5, 6, 7):
        return dict(system=1, csr=1, rd_valid=1)
    return None


FLAGS = {
    LOAD: flags_load, LOAD_FP: flags_load_fp, MISC_MEM: flags_misc_mem, OP_IMM: flags_op_imm,
    AUIPC: flags_auipc, OP_IMM_32: flags_op_imm_32, STORE: flags_store, STORE_FP: flags_store_fp,
    AMO: flags_amo, OP: flags_op, LUI: flags_lui, OP_32: flags_op_32,
    MADD: flags_fma, MSUB: flags_fma, NMSUB: flags_fma, NMADD: flags_fma, OP_FP: flags_op_fp,
    BRANCH: flags_branch, JALR: flags_jalr, JAL: flags_jal, SYSTEM: flags_system,
}

CLASS_OF_PREDECODE = {PD_INT: CLASS_INT, PD_FP: CLASS_FP, PD_BR: CLASS_BR}


# ops

def pc_of(address):
    return bits(address, 12, 2)


def empty_op():
    return Op(op_class=CLASS_EMPTY)


def fault_op(redirect_address):
    return Op(op_class=CLASS_INT, fault=1, pc=pc_of(redirect_address))


def raw_fields(instr):
    return dict(rd=bits(instr, 11, 7), rs1=bits(instr, 19, 15), rs2=bits(instr, 24, 20),
                rs3=bits(instr, 31, 27), opcode=bits(instr, 6, 2),
                funct3=bits(instr, 14, 12), funct7=bits(instr, 31, 25))


def decode(instr, address):
    instr &= 0xFFFFFFFF
    raw = raw_fields(instr)
    pc = pc_of(address)
    predecode = pd_class(instr)

    flags = None
    if predecode != PD_ILLEGAL:
        flags = FLAGS[instr & 0x7F](instr, raw["funct3"], raw["funct7"])
    if flags is None:
        return Op(op_class=CLASS_INT, illegal=1, pc=pc, **raw)

    op = Op(op_class=CLASS_OF_PREDECODE[predecode], pc=pc, **raw, **flags)
    immediate = IMMEDIATE.get(instr & 0x7F)
    if immediate is not None:
        op.imm = immediate(instr)
        op.uses_imm = 1

    # return-address stack hints
    link = raw["rd"] in (1, 5)
    op.ret = int(op.jalr == 1 and raw["rd"] == 0 and raw["rs1"] in (1, 5))
    op.call = int((op.jal == 1 or op.jalr == 1) and link)
    return op


def is_legal(instr):
    return decode(instr, 0).illegal == 0
