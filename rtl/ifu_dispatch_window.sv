// Dispatch window. Every column has two entries, written from the column bus
// and read in order through a read and a write pointer, and the slice's own
// window credit keeps it from sending into a full pair. Beside the ops we keep
// a one-hot class of each column's head in plain flops, so that select starts
// from registers and decodes nothing.
module ifu_dispatch_window
  import ifu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic [COLUMNS-1:0] col_valid,
  input  op_t  [COLUMNS-1:0] col_op,
  input  logic [COLUMNS-1:0] col_pop,

  output op_t  [COLUMNS-1:0] head_op,
  output logic [COLUMNS-1:0] head_int,
  output logic [COLUMNS-1:0] head_fp,
  output logic [COLUMNS-1:0] head_br,
  output logic [COLUMNS-1:0] head_empty
);

  // one-hot class, bit order {empty, br, fp, int}
  function automatic logic [3:0] class_onehot(op_class_e op_class);
    class_onehot = 4'b0001 << op_class;
  endfunction

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic       write;
    logic [1:0] write_entry;
    logic [1:0] entry_valid;
    logic       read_ptr;
    logic       write_ptr;
    logic [3:0] incoming_class;
    logic [3:0] head_class;
    logic [3:0] head_class_next;
    logic       next_valid;
    op_class_e  next_class;

    // writes are dropped in the flush cycle
    assign write = col_valid[c] & ~flush;
    assign write_entry[0] = write & ~write_ptr;
    assign write_entry[1] = write & write_ptr;
    assign incoming_class = class_onehot(col_op[c].op_class);

    // entry storage
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic gated_clk;
      op_t  op;

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry[e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        op <= col_op[c];
      end
    end

    // entry behind the head
    assign next_valid = read_ptr ? entry_valid[0] : entry_valid[1];
    assign next_class = read_ptr ? g_entry[0].op.op_class : g_entry[1].op.op_class;

    // head class after this edge
    always_comb begin
      if (col_pop[c] && next_valid) begin
        head_class_next = class_onehot(next_class);
      end else if (!col_pop[c] && head_class != 4'b0000) begin
        head_class_next = head_class;
      end else if (write) begin
        head_class_next = incoming_class;
      end else begin
        head_class_next = 4'b0000;
      end
    end

    // pointers, valid bits, head class
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        entry_valid <= 2'b00;
        read_ptr <= 1'b0;
        write_ptr <= 1'b0;
        head_class <= 4'b0000;
      end else begin
        entry_valid[0] <= (entry_valid[0] & ~(col_pop[c] & ~read_ptr)) | write_entry[0];
        entry_valid[1] <= (entry_valid[1] & ~(col_pop[c] & read_ptr)) | write_entry[1];
        read_ptr <= read_ptr ^ col_pop[c];
        write_ptr <= write_ptr ^ write;
        head_class <= head_class_next;
      end
    end

    assign head_op[c] = read_ptr ? g_entry[1].op : g_entry[0].op;
    assign head_int[c] = head_class[0];
    assign head_fp[c] = head_class[1];
    assign head_br[c] = head_class[2];
    assign head_empty[c] = head_class[3];
  end

endmodule
