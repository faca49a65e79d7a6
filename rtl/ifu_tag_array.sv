// Tag SRAMs, tag read registers, refill read-modify-write and the invalidation walk.
//
// Even sets sit in u_sram_even01/23 and odd sets in u_sram_odd01/23, so L and L+1 are read
// in the same cycle, one from each side. The odd side always reads row fa_row_l[7:1] and
// the even side row fa_row_n[7:1], whichever of the two lines is even. A refill reads the
// one macro that holds its way in the rf_valid cycle and writes the merged row back in the
// next. The walk writes zero rows in every cycle that no fetch or refill uses the macros.
module ifu_tag_array
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fetch read
  input  logic         fa_valid,
  input  logic [7:1]   fa_row_l,
  input  logic [7:1]   fa_row_n,
  input  logic         read_valid,
  input  logic         read_odd,

  // refill read-modify-write
  input  logic         rmw_read,
  input  logic         rmw_write,
  input  logic [7:0]   rmw_set,
  input  logic [1:0]   rmw_way,
  input  logic [29:0]  rmw_tag,
  input  logic         rmw_inject,

  // invalidation walk
  input  logic         walk_start,
  output logic         walk_busy,

  // tag read registers
  output logic [123:0] tag_l,
  output logic [123:0] tag_n,
  output logic [3:0]   tag_error_l,
  output logic [3:0]   tag_error_n
);

  // walk
  logic        walk_busy_q;
  logic [6:0]  walk_row_q;
  logic        walk_write;

  assign walk_write = walk_busy_q & ~fa_valid & ~rmw_read & ~rmw_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy_q <= 1'b1;
      walk_row_q <= 7'd0;
    end else if (walk_start) begin
      walk_busy_q <= 1'b1;
      walk_row_q <= 7'd0;
    end else if (walk_write) begin
      walk_row_q <= walk_row_q + 7'd1;
      if (walk_row_q == 7'd127) begin
        walk_busy_q <= 1'b0;
      end
    end
  end

  assign walk_busy = walk_busy_q;

  // macro controls, index {odd, ways 2 and 3}
  logic [31:0] new_entry;
  logic        rmw;
  logic [3:0]  ce;
  logic [3:0]  we;
  logic [6:0]  addr [4];
  logic [63:0] wdata [4];
  logic [63:0] rdata [4];

  assign new_entry = {~(^rmw_tag) ^ rmw_inject, 1'b1, rmw_tag};
  assign rmw = rmw_read | rmw_write;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic selected;
      selected = (rmw_set[0] == m[1]) & (rmw_way[1] == m[0]);
      ce[m] = fa_valid | walk_write | (rmw & selected);
      we[m] = walk_write | (rmw_write & selected);
      if (walk_write) begin
        addr[m] = walk_row_q;
      end else if (rmw) begin
        addr[m] = rmw_set[7:1];
      end else if (m[1]) begin
        addr[m] = fa_row_l[7:1];
      end else begin
        addr[m] = fa_row_n[7:1];
      end
      if (walk_write) begin
        wdata[m] = 64'd0;
      end else if (rmw_way[0]) begin
        wdata[m] = {new_entry, rdata[m][31:0]};
      end else begin
        wdata[m] = {rdata[m][63:32], new_entry};
      end
    end
  end

  ifu_sram_128x64 u_sram_even01 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wdata[0]),
    .rdata (rdata[0])
  );

  ifu_sram_128x64 u_sram_even23 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wdata[1]),
    .rdata (rdata[1])
  );

  ifu_sram_128x64 u_sram_odd01 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wdata[2]),
    .rdata (rdata[2])
  );

  ifu_sram_128x64 u_sram_odd23 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wdata[3]),
    .rdata (rdata[3])
  );

  // tag read registers
  // The parity of each way is taken from the macro output here rather than at the compare,
  // to keep the XOR tree off the hit-way broadcast.
  logic [127:0] row_l;
  logic [127:0] row_n;
  logic         read_clk;
  logic [123:0] tag_l_q;
  logic [123:0] tag_n_q;
  logic [3:0]   error_l_q;
  logic [3:0]   error_n_q;

  assign row_l = read_odd ? {rdata[3], rdata[2]} : {rdata[1], rdata[0]};
  assign row_n = read_odd ? {rdata[1], rdata[0]} : {rdata[3], rdata[2]};

  ifu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < 4; w++) begin
      tag_l_q[31*w +: 31] <= row_l[32*w +: 31];
      tag_n_q[31*w +: 31] <= row_n[32*w +: 31];
      error_l_q[w] <= ^row_l[32*w +: 32];
      error_n_q[w] <= ^row_n[32*w +: 32];
    end
  end

  assign tag_l = tag_l_q;
  assign tag_n = tag_n_q;
  assign tag_error_l = error_l_q;
  assign tag_error_n = error_n_q;

endmodule
