module ifu_dispatch
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // column bus
  input  logic [7:0]   col_valid,
  input  logic [879:0] col_op,
  output logic [7:0]   col_pop,

  // flush
  input  logic         flush,
  input  logic [2:0]   flush_offset,

  // queue slots
  output logic [3:0]   disp_int_valid,
  output logic [439:0] disp_int_op,
  output logic [3:0]   disp_fp_valid,
  output logic [439:0] disp_fp_op,
  output logic [1:0]   disp_br_valid,
  output logic [219:0] disp_br_op,
  output logic [2:0]   disp_count,

  // returned queue credits
  input  logic [2:0]   credit_int,
  input  logic [2:0]   credit_fp,
  input  logic [1:0]   credit_br
);

  logic [COLUMNS-1:0] head_int;
  logic [COLUMNS-1:0] head_fp;
  logic [COLUMNS-1:0] head_br;
  logic [COLUMNS-1:0] head_empty;
  op_t  [COLUMNS-1:0] head_op;

  logic [INT_SLOTS-1:0][COLUMNS-1:0] int_pick;
  logic [FP_SLOTS-1:0][COLUMNS-1:0]  fp_pick;
  logic [BR_SLOTS-1:0][COLUMNS-1:0]  br_pick;
  logic [INT_SLOTS-1:0]              int_valid;
  logic [FP_SLOTS-1:0]               fp_valid;
  logic [BR_SLOTS-1:0]               br_valid;
  logic [2:0]                        count;

  // chains are stitched in layout
  assign scan_out = 2'b00;

  // read by nothing until scan insertion
  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  ifu_dispatch_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .col_valid  (col_valid),
    .col_op     (col_op),
    .col_pop    (col_pop),
    .head_op    (head_op),
    .head_int   (head_int),
    .head_fp    (head_fp),
    .head_br    (head_br),
    .head_empty (head_empty)
  );

  ifu_dispatch_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .flush_offset (flush_offset),
    .head_int     (head_int),
    .head_fp      (head_fp),
    .head_br      (head_br),
    .head_empty   (head_empty),
    .credit_int   (credit_int),
    .credit_fp    (credit_fp),
    .credit_br    (credit_br),
    .col_pop      (col_pop),
    .int_pick     (int_pick),
    .fp_pick      (fp_pick),
    .br_pick      (br_pick),
    .int_valid    (int_valid),
    .fp_valid     (fp_valid),
    .br_valid     (br_valid),
    .count        (count)
  );

  ifu_dispatch_route u_route (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_op        (head_op),
    .int_pick       (int_pick),
    .fp_pick        (fp_pick),
    .br_pick        (br_pick),
    .int_valid      (int_valid),
    .fp_valid       (fp_valid),
    .br_valid       (br_valid),
    .count          (count),
    .disp_int_valid (disp_int_valid),
    .disp_int_op    (disp_int_op),
    .disp_fp_valid  (disp_fp_valid),
    .disp_fp_op     (disp_fp_op),
    .disp_br_valid  (disp_br_valid),
    .disp_br_op     (disp_br_op),
    .disp_count     (disp_count)
  );

endmodule
