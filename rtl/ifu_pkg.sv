package ifu_pkg;

  // sizing
  parameter int BUFFER_ROWS = 12;
  parameter int COLUMNS = 8;
  parameter int SLICES = 4;
  parameter int WAYS = 4;
  parameter int SETS = 256;
  parameter int PADDR_BITS = 43;
  parameter int TAG_BITS = 30;

  // op and slot widths
  parameter int OP_BITS = 110;
  parameter int PREDECODE_BITS = 7;
  parameter int SLOT_BITS = 40;

  // issue queues
  parameter int INT_QUEUE_DEPTH = 16;
  parameter int FP_QUEUE_DEPTH = 16;
  parameter int BR_QUEUE_DEPTH = 8;
  parameter int INT_SLOTS = 4;
  parameter int FP_SLOTS = 4;
  parameter int BR_SLOTS = 2;
  parameter int DISPATCH_WIDTH = 6;

  // queue classes, as carried in an op
  typedef enum logic [1:0] {
    CLASS_INT   = 2'd0,
    CLASS_FP    = 2'd1,
    CLASS_BR    = 2'd2,
    CLASS_EMPTY = 2'd3
  } op_class_e;

  // predecode classes, as stored beside each instruction
  typedef enum logic [1:0] {
    PD_INT     = 2'd0,
    PD_FP      = 2'd1,
    PD_BR      = 2'd2,
    PD_ILLEGAL = 2'd3
  } pd_class_e;

  // stored slot word: {parity, predecode opcode[6:2], predecode class, instruction}
  typedef struct packed {
    logic        parity;
    logic [4:0]  pd_opcode;
    pd_class_e   pd_class;
    logic [31:0] instr;
  } slot_word_t;

  // decoded op, bit 109 first
  typedef struct packed {
    logic        call;
    logic        ret;
    logic        fp_mem;
    logic        auipc;
    logic        lui;
    logic        mem_unsigned;
    logic [1:0]  mem_size;
    logic        csr;
    logic        fma;
    logic        uses_imm;
    logic        muldiv;
    logic        word;
    logic        amo;
    logic        fence;
    logic        system;
    logic        jalr;
    logic        jal;
    logic        branch;
    logic        store;
    logic        load;
    logic [6:0]  funct7;
    logic [2:0]  funct3;
    logic [4:0]  opcode;
    logic        rs3_valid;
    logic        rs2_fp;
    logic        rs2_valid;
    logic        rs1_fp;
    logic        rs1_valid;
    logic        rd_fp;
    logic        rd_valid;
    logic [4:0]  rs3;
    logic [4:0]  rs2;
    logic [4:0]  rs1;
    logic [4:0]  rd;
    logic [31:0] imm;
    logic [10:0] pc;
    logic        illegal;
    logic        fault;
    op_class_e   op_class;
  } op_t;

  // AXI4-Lite register offsets
  parameter logic [11:0] REG_ID           = 12'h000;
  parameter logic [11:0] REG_CTRL         = 12'h004;
  parameter logic [11:0] REG_INVALIDATE   = 12'h008;
  parameter logic [11:0] REG_STATUS       = 12'h00C;
  parameter logic [11:0] REG_PARITY_INJECT = 12'h010;
  parameter logic [11:0] REG_PARITY_LOG   = 12'h014;
  parameter logic [11:0] REG_PARITY_COUNT = 12'h018;
  parameter logic [11:0] REG_GROUPS       = 12'h020;
  parameter logic [11:0] REG_DISPATCHED   = 12'h024;
  parameter logic [11:0] REG_MISSES       = 12'h028;
  parameter logic [11:0] REG_REDIRECTS    = 12'h02C;
  parameter logic [11:0] REG_HOLD_CYCLES  = 12'h030;
  parameter logic [11:0] REG_WRITTEN      = 12'h034;

  // ID: "IFU", the base-layer release and the metal revision
  // Each bit of the metal revision is a tie pair in ifu_axi_regs. A metal-only release
  // reconnects the pairs and raises this constant to match.
  parameter logic [23:0] IFU_ID_NAME        = 24'h49_4655;
  parameter logic [3:0]  IFU_BASE_RELEASE   = 4'd4;
  parameter logic [3:0]  IFU_METAL_REVISION = 4'd0;

endpackage
