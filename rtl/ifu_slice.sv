module ifu_slice
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   slice_id,

  // fetch address
  input  logic         fa_valid,
  input  logic [2:0]   fa_offset,
  input  logic [7:0]   fa_row_l,
  input  logic [7:0]   fa_row_n,

  // hit-way broadcast
  input  logic         hit_valid,
  input  logic [3:0]   hit_way_l,
  input  logic [3:0]   hit_way_n,

  // refill write
  input  logic         rf_valid,
  input  logic [7:0]   rf_set,
  input  logic [1:0]   rf_way,
  input  logic [79:0]  rf_data,

  // column bus and window credit
  output logic [1:0]   col_valid,
  output logic [219:0] col_op,
  input  logic [1:0]   col_pop,

  // status, group drop, flush
  output logic [3:0]   buf_free,
  output logic [1:0]   perr,
  input  logic         grp_drop,
  input  logic         flush
);

endmodule
