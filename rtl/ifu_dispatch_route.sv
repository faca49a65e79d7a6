// Dispatch route. Each output slot takes the head of one column with the pick
// from select. The slot registers load every cycle, so a slot without its
// valid bit holds an op that nobody reads.
module ifu_dispatch_route
  import ifu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  op_t  [COLUMNS-1:0]                      head_op,
  input  logic [INT_SLOTS-1:0][COLUMNS-1:0]       int_pick,
  input  logic [FP_SLOTS-1:0][COLUMNS-1:0]        fp_pick,
  input  logic [BR_SLOTS-1:0][COLUMNS-1:0]        br_pick,
  input  logic [INT_SLOTS-1:0]                    int_valid,
  input  logic [FP_SLOTS-1:0]                     fp_valid,
  input  logic [BR_SLOTS-1:0]                     br_valid,
  input  logic [2:0]                              count,

  output logic [INT_SLOTS-1:0]                    disp_int_valid,
  output op_t  [INT_SLOTS-1:0]                    disp_int_op,
  output logic [FP_SLOTS-1:0]                     disp_fp_valid,
  output op_t  [FP_SLOTS-1:0]                     disp_fp_op,
  output logic [BR_SLOTS-1:0]                     disp_br_valid,
  output op_t  [BR_SLOTS-1:0]                     disp_br_op,
  output logic [2:0]                              disp_count
);

  op_t [INT_SLOTS-1:0] int_op;
  op_t [FP_SLOTS-1:0]  fp_op;
  op_t [BR_SLOTS-1:0]  br_op;

  // one-hot column select per slot
  always_comb begin
    int_op = '0;
    fp_op = '0;
    br_op = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < INT_SLOTS; k++) begin
        int_op[k] = int_op[k] | ({OP_BITS{int_pick[k][c]}} & head_op[c]);
      end
      for (int k = 0; k < FP_SLOTS; k++) begin
        fp_op[k] = fp_op[k] | ({OP_BITS{fp_pick[k][c]}} & head_op[c]);
      end
      for (int k = 0; k < BR_SLOTS; k++) begin
        br_op[k] = br_op[k] | ({OP_BITS{br_pick[k][c]}} & head_op[c]);
      end
    end
  end

  // output slot registers
  always_ff @(posedge clk) begin
    disp_int_op <= int_op;
    disp_fp_op <= fp_op;
    disp_br_op <= br_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_int_valid <= '0;
      disp_fp_valid <= '0;
      disp_br_valid <= '0;
      disp_count <= 3'd0;
    end else begin
      disp_int_valid <= int_valid;
      disp_fp_valid <= fp_valid;
      disp_br_valid <= br_valid;
      disp_count <= count;
    end
  end

endmodule
