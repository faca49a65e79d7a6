// Fetch slice: banks 2*slice_id and 2*slice_id+1 with their decoders and buffer columns. The slice
// follows each group from its address cycle to the column write, drops groups on a flush or on
// grp_drop, and reports the free rows of its columns on buf_free.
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

  // bank numbers
  logic [2:0] bank0_id;
  logic [2:0] bank1_id;

  assign bank0_id = {slice_id, 1'b0};
  assign bank1_id = {slice_id, 1'b1};

  // group stages
  logic       read_valid;
  logic [2:0] read_offset;
  logic       select_valid;
  logic [2:0] select_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_valid   <= fa_valid;
      select_valid <= read_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    read_offset   <= fa_offset;
    select_offset <= read_offset;
  end

  // banks
  logic       slot0_valid;
  logic       slot0_empty;
  logic       slot0_fault;
  slot_word_t slot0_word;
  logic [7:0] slot0_row;
  logic       slot1_valid;
  logic       slot1_empty;
  logic       slot1_fault;
  slot_word_t slot1_word;
  logic [7:0] slot1_row;

  ifu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (bank0_id),
    .fa_valid      (fa_valid),
    .fa_offset     (fa_offset),
    .fa_row_l      (fa_row_l),
    .fa_row_n      (fa_row_n),
    .read_valid    (read_valid),
    .select_valid  (select_valid),
    .select_offset (select_offset),
    .hit_valid     (hit_valid),
    .hit_way_l     (hit_way_l),
    .hit_way_n     (hit_way_n),
    .grp_drop      (grp_drop),
    .flush         (flush),
    .rf_valid      (rf_valid),
    .rf_set        (rf_set),
    .rf_way        (rf_way),
    .rf_word       (rf_data[39:0]),
    .slot_valid    (slot0_valid),
    .slot_empty    (slot0_empty),
    .slot_fault    (slot0_fault),
    .slot_error    (perr[0]),
    .slot_word     (slot0_word),
    .slot_row      (slot0_row)
  );

  ifu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (bank1_id),
    .fa_valid      (fa_valid),
    .fa_offset     (fa_offset),
    .fa_row_l      (fa_row_l),
    .fa_row_n      (fa_row_n),
    .read_valid    (read_valid),
    .select_valid  (select_valid),
    .select_offset (select_offset),
    .hit_valid     (hit_valid),
    .hit_way_l     (hit_way_l),
    .hit_way_n     (hit_way_n),
    .grp_drop      (grp_drop),
    .flush         (flush),
    .rf_valid      (rf_valid),
    .rf_set        (rf_set),
    .rf_way        (rf_way),
    .rf_word       (rf_data[79:40]),
    .slot_valid    (slot1_valid),
    .slot_empty    (slot1_empty),
    .slot_fault    (slot1_fault),
    .slot_error    (perr[1]),
    .slot_word     (slot1_word),
    .slot_row      (slot1_row)
  );

  // decoders
  op_t decoded0_op;
  op_t decoded1_op;

  ifu_decoder u_decoder0 (
    .slot_word  (slot0_word),
    .slot_empty (slot0_empty),
    .slot_fault (slot0_fault),
    .pc         ({slot0_row, bank0_id}),
    .op         (decoded0_op)
  );

  ifu_decoder u_decoder1 (
    .slot_word  (slot1_word),
    .slot_empty (slot1_empty),
    .slot_fault (slot1_fault),
    .pc         ({slot1_row, bank1_id}),
    .op         (decoded1_op)
  );

  // columns
  logic [3:0] kept0_count;
  logic [3:0] kept1_count;

  ifu_column u_column0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .write_request (slot0_valid & !flush),
    .grp_drop      (grp_drop),
    .write_op      (decoded0_op),
    .col_valid     (col_valid[0]),
    .col_op        (col_op[OP_BITS-1:0]),
    .col_pop       (col_pop[0]),
    .kept_count    (kept0_count)
  );

  ifu_column u_column1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .write_request (slot1_valid & !flush),
    .grp_drop      (grp_drop),
    .write_op      (decoded1_op),
    .col_valid     (col_valid[1]),
    .col_op        (col_op[2*OP_BITS-1:OP_BITS]),
    .col_pop       (col_pop[1]),
    .kept_count    (kept1_count)
  );

  // Free rows after this edge: both candidates are ready early and grp_drop only picks one.
  logic [3:0] kept_most;
  logic [3:0] free_unwritten;
  logic [3:0] free_written;

  assign kept_most = kept0_count > kept1_count ? kept0_count : kept1_count;
  assign free_unwritten = 4'(BUFFER_ROWS) - kept_most;
  assign free_written = free_unwritten - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      buf_free <= 4'(BUFFER_ROWS);
    else if (slot0_valid && !grp_drop)
      buf_free <= free_written;
    else
      buf_free <= free_unwritten;
  end

  // scan chains are stitched in layout
  logic unused_test_inputs;

  assign unused_test_inputs = test_mode ^ (^scan_in);
  assign scan_out = 2'b00;

endmodule
