// Buffer column of one bank. The first of its BUFFER_ROWS rows is the head register, which drives
// col_op directly; the others form a circular store behind it. An op written while the store is empty
// and the head is free (or leaving at this edge) goes straight into the head, so it is on col_op
// right after the write edge. The head is sent while the window credit allows it.
module ifu_column
  import ifu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  // write from the decoder
  input  logic                write_request,
  input  logic                grp_drop,
  input  op_t                 write_op,

  // column bus and window credit
  output logic                col_valid,
  output logic [OP_BITS-1:0]  col_op,
  input  logic                col_pop,

  // ops left after this cycle's send, not counting this cycle's write
  output logic [3:0]          kept_count
);

  localparam int STORE_ROWS = BUFFER_ROWS - 1;

  logic                  head_valid;
  logic [3:0]            store_count;
  logic                  store_any;
  logic [STORE_ROWS-1:0] read_pointer;
  logic [STORE_ROWS-1:0] write_pointer;
  logic [1:0]            credit;
  logic                  pop_pending;

  // send and head refill
  logic sending;
  logic head_free;
  logic bypass;
  logic write;
  logic store_read;
  logic store_write;

  assign sending = head_valid & ((credit != 2'd0) | pop_pending);
  assign head_free = !head_valid | sending;
  assign bypass = head_free & !store_any;
  assign store_read = head_free & store_any;

  // grp_drop comes late in the cycle, so it is applied last to every write enable.
  assign write = write_request & !grp_drop;
  assign store_write = write & !bypass;

  // store count
  logic [3:0] store_count_next;

  assign store_count_next = store_count + {3'd0, store_write} - {3'd0, store_read};
  assign kept_count = {3'd0, head_valid} + store_count - {3'd0, sending};
  assign col_valid = sending;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid    <= 1'b0;
      store_count   <= 4'd0;
      store_any     <= 1'b0;
      read_pointer  <= STORE_ROWS'(1);
      write_pointer <= STORE_ROWS'(1);
      credit        <= 2'd2;
      pop_pending   <= 1'b0;
    end else begin
      head_valid  <= !head_free | store_any | write;
      store_count <= store_count_next;
      store_any   <= store_count_next != 4'd0;
      if (store_read)
        read_pointer <= {read_pointer[STORE_ROWS-2:0], read_pointer[STORE_ROWS-1]};
      if (store_write)
        write_pointer <= {write_pointer[STORE_ROWS-2:0], write_pointer[STORE_ROWS-1]};
      credit      <= credit + {1'b0, pop_pending} - {1'b0, sending};
      pop_pending <= col_pop;
    end
  end

  // store rows
  logic [OP_BITS-1:0] row_out [STORE_ROWS];
  logic [OP_BITS-1:0] store_head;

  for (genvar i = 0; i < STORE_ROWS; i++) begin : g_row
    logic               row_clk;
    logic [OP_BITS-1:0] row_op;

    ifu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (store_write & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row_op <= write_op;

    assign row_out[i] = {OP_BITS{read_pointer[i]}} & row_op;
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_ROWS; i++)
      store_head = store_head | row_out[i];
  end

  // head row
  logic head_clk;

  ifu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (store_read | (bypass & write)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    col_op <= store_any ? store_head : write_op;

endmodule
