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

endmodule
