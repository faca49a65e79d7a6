// RV64G decode of one slot into the 110-bit op. Raw register and function fields are passed on
// for every legal or illegal instruction; flags, register valid bits and the immediate are set only
// for a legal encoding. Empty slots become the empty op and the access-fault slot the fault op.
module ifu_decoder
  import ifu_pkg::*;
(
  input  slot_word_t  slot_word,
  input  logic        slot_empty,
  input  logic        slot_fault,
  input  logic [10:0] pc,
  output op_t         op
);

  // fields
  logic [31:0] instr;
  logic [4:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  funct5;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic        rd_link;
  logic        rs1_link;
  logic        rounding_ok;

  assign instr = slot_word.instr;
  assign opcode = instr[6:2];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign funct5 = instr[31:27];
  assign rd = instr[11:7];
  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];
  assign rd_link = rd == 5'd1 || rd == 5'd5;
  assign rs1_link = rs1 == 5'd1 || rs1 == 5'd5;
  assign rounding_ok = funct3 != 3'd5 && funct3 != 3'd6;

  // The opcode is decoded from the instruction itself, and parity was checked at way select.
  logic unused_predecode;

  assign unused_predecode = slot_word.parity ^ (^slot_word.pd_opcode);

  // immediates
  logic [31:0] imm_i;
  logic [31:0] imm_z;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_z = {20'd0, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'd0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // legal encodings and their flags
  op_t legal_op;
  logic legal;

  always_comb begin
    legal_op = '0;
    legal = 1'b0;

    if (instr[1:0] == 2'b11) begin
      case (opcode)
        5'b00000: begin
          legal = funct3 != 3'd7;
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.load = 1'b1;
          legal_op.mem_size = funct3[1:0];
          legal_op.mem_unsigned = funct3[2];
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b00001: begin
          legal = funct3 == 3'd2 || funct3 == 3'd3;
          legal_op.rd_valid = 1'b1;
          legal_op.rd_fp = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.load = 1'b1;
          legal_op.fp_mem = 1'b1;
          legal_op.mem_size = funct3[1:0];
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b00011: begin
          legal = funct3 == 3'd0 || funct3 == 3'd1;
          legal_op.fence = 1'b1;
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b00100: begin
          case (funct3)
            3'd1: legal = instr[31:26] == 6'b000000;
            3'd5: legal = instr[31:26] == 6'b000000 || instr[31:26] == 6'b010000;
            default: legal = 1'b1;
          endcase
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b00101: begin
          legal = 1'b1;
          legal_op.rd_valid = 1'b1;
          legal_op.auipc = 1'b1;
          legal_op.imm = imm_u;
          legal_op.uses_imm = 1'b1;
        end

        5'b00110: begin
          case (funct3)
            3'd0: legal = 1'b1;
            3'd1: legal = funct7 == 7'b0000000;
            3'd5: legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
            default: legal = 1'b0;
          endcase
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.word = 1'b1;
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b01000: begin
          legal = !funct3[2];
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.store = 1'b1;
          legal_op.mem_size = funct3[1:0];
          legal_op.imm = imm_s;
          legal_op.uses_imm = 1'b1;
        end

        5'b01001: begin
          legal = funct3 == 3'd2 || funct3 == 3'd3;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.rs2_fp = 1'b1;
          legal_op.store = 1'b1;
          legal_op.fp_mem = 1'b1;
          legal_op.mem_size = funct3[1:0];
          legal_op.imm = imm_s;
          legal_op.uses_imm = 1'b1;
        end

        5'b01011: begin
          case (funct5)
            5'b00010: legal = rs2 == 5'd0;
            5'b00011, 5'b00001, 5'b00000, 5'b00100, 5'b01100,
            5'b01000, 5'b10000, 5'b10100, 5'b11000, 5'b11100: legal = 1'b1;
            default: legal = 1'b0;
          endcase
          legal = legal && (funct3 == 3'd2 || funct3 == 3'd3);
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = funct5 != 5'b00010;
          legal_op.amo = 1'b1;
          legal_op.mem_size = funct3[1:0];
        end

        5'b01100: begin
          case (funct7)
            7'b0000000: legal = 1'b1;
            7'b0100000: legal = funct3 == 3'd0 || funct3 == 3'd5;
            7'b0000001: legal = 1'b1;
            default: legal = 1'b0;
          endcase
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.muldiv = funct7 == 7'b0000001;
        end

        5'b01101: begin
          legal = 1'b1;
          legal_op.rd_valid = 1'b1;
          legal_op.lui = 1'b1;
          legal_op.imm = imm_u;
          legal_op.uses_imm = 1'b1;
        end

        5'b01110: begin
          case (funct7)
            7'b0000000: legal = funct3 == 3'd0 || funct3 == 3'd1 || funct3 == 3'd5;
            7'b0100000: legal = funct3 == 3'd0 || funct3 == 3'd5;
            7'b0000001: legal = funct3 == 3'd0 || funct3[2];
            default: legal = 1'b0;
          endcase
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.word = 1'b1;
          legal_op.muldiv = funct7 == 7'b0000001;
        end

        5'b10000, 5'b10001, 5'b10010, 5'b10011: begin
          legal = !instr[26] && rounding_ok;
          legal_op.rd_valid = 1'b1;
          legal_op.rd_fp = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs1_fp = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.rs2_fp = 1'b1;
          legal_op.rs3_valid = 1'b1;
          legal_op.fma = 1'b1;
        end

        5'b10100: begin
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          case (funct5)
            5'b00000, 5'b00001, 5'b00010, 5'b00011: begin
              legal = rounding_ok;
              legal_op.rd_fp = 1'b1;
              legal_op.rs1_fp = 1'b1;
              legal_op.rs2_valid = 1'b1;
              legal_op.rs2_fp = 1'b1;
            end
            5'b01011: begin
              legal = rs2 == 5'd0 && rounding_ok;
              legal_op.rd_fp = 1'b1;
              legal_op.rs1_fp = 1'b1;
            end
            5'b00100: begin
              legal = funct3 == 3'd0 || funct3 == 3'd1 || funct3 == 3'd2;
              legal_op.rd_fp = 1'b1;
              legal_op.rs1_fp = 1'b1;
              legal_op.rs2_valid = 1'b1;
              legal_op.rs2_fp = 1'b1;
            end
            5'b00101: begin
              legal = funct3 == 3'd0 || funct3 == 3'd1;
              legal_op.rd_fp = 1'b1;
              legal_op.rs1_fp = 1'b1;
              legal_op.rs2_valid = 1'b1;
              legal_op.rs2_fp = 1'b1;
            end
            5'b01000: begin
              legal = ((!instr[25] && rs2 == 5'd1) || (instr[25] && rs2 == 5'd0)) && rounding_ok;
              legal_op.rd_fp = 1'b1;
              legal_op.rs1_fp = 1'b1;
            end
            5'b10100: begin
              legal = funct3 == 3'd0 || funct3 == 3'd1 || funct3 == 3'd2;
              legal_op.rs1_fp = 1'b1;
              legal_op.rs2_valid = 1'b1;
              legal_op.rs2_fp = 1'b1;
            end
            5'b11100: begin
              legal = rs2 == 5'd0 && (funct3 == 3'd0 || funct3 == 3'd1);
              legal_op.rs1_fp = 1'b1;
            end
            5'b11000: begin
              legal = rs2[4:2] == 3'd0 && rounding_ok;
              legal_op.rs1_fp = 1'b1;
            end
            5'b11010: begin
              legal = rs2[4:2] == 3'd0 && rounding_ok;
              legal_op.rd_fp = 1'b1;
            end
            5'b11110: begin
              legal = rs2 == 5'd0 && funct3 == 3'd0;
              legal_op.rd_fp = 1'b1;
            end
            default: legal = 1'b0;
          endcase
          legal = legal && !instr[26];
        end

        5'b11000: begin
          legal = funct3 != 3'd2 && funct3 != 3'd3;
          legal_op.rs1_valid = 1'b1;
          legal_op.rs2_valid = 1'b1;
          legal_op.branch = 1'b1;
          legal_op.imm = imm_b;
          legal_op.uses_imm = 1'b1;
        end

        5'b11001: begin
          legal = funct3 == 3'd0;
          legal_op.rd_valid = 1'b1;
          legal_op.rs1_valid = 1'b1;
          legal_op.jalr = 1'b1;
          legal_op.ret = rd == 5'd0 && rs1_link;
          legal_op.call = rd_link;
          legal_op.imm = imm_i;
          legal_op.uses_imm = 1'b1;
        end

        5'b11011: begin
          legal = 1'b1;
          legal_op.rd_valid = 1'b1;
          legal_op.jal = 1'b1;
          legal_op.call = rd_link;
          legal_op.imm = imm_j;
          legal_op.uses_imm = 1'b1;
        end

        // ECALL, EBREAK, SRET, MRET, WFI and SFENCE.VMA under funct3 0, Zicsr otherwise
        5'b11100: begin
          legal_op.system = 1'b1;
          legal_op.imm = imm_z;
          legal_op.uses_imm = 1'b1;
          if (funct3 == 3'd0) begin
            if (funct7 == 7'b0001001 && rd == 5'd0) begin
              legal = 1'b1;
              legal_op.rs1_valid = 1'b1;
              legal_op.rs2_valid = 1'b1;
            end else begin
              legal = instr == 32'h0000_0073 || instr == 32'h0010_0073 || instr == 32'h1020_0073
                   || instr == 32'h3020_0073 || instr == 32'h1050_0073;
            end
          end else begin
            legal = funct3 != 3'd4;
            legal_op.csr = 1'b1;
            legal_op.rd_valid = 1'b1;
            legal_op.rs1_valid = !funct3[2];
          end
        end

        default: legal = 1'b0;
      endcase
    end
  end

  // A predecode class of PD_ILLEGAL also makes the op illegal, so only empty slots carry CLASS_EMPTY.
  logic accepted;

  assign accepted = legal && slot_word.pd_class != PD_ILLEGAL;

  // op out
  always_comb begin
    op = '0;
    if (slot_empty) begin
      op.op_class = CLASS_EMPTY;
    end else if (slot_fault) begin
      op.op_class = CLASS_INT;
      op.fault = 1'b1;
      op.pc = pc;
    end else begin
      if (accepted) begin
        op = legal_op;
        op.op_class = op_class_e'(slot_word.pd_class);
      end else begin
        op.op_class = CLASS_INT;
        op.illegal = 1'b1;
      end
      op.pc = pc;
      op.rd = rd;
      op.rs1 = rs1;
      op.rs2 = rs2;
      op.rs3 = funct5;
      op.opcode = opcode;
      op.funct3 = funct3;
      op.funct7 = funct7;
    end
  end

endmodule
