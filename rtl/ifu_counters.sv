// Event counters and the parity log hand-over, on the core clock.
//
// Events are registered once before they are added, so no counter adder hangs off the late
// signals that produce them. A clear from the register block wins over the event of its
// cycle. A new log entry is held until the next axi_clk edge has taken it, and an error that
// comes while it waits only marks the hand-over, so that the log can keep the first entry.
module ifu_counters
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,

  // events
  input  logic         group_issued,
  input  logic [2:0]   disp_count,
  input  logic         miss_sent,
  input  logic         redirect,
  input  logic         hold_event,
  input  logic [3:0]   written_count,
  input  logic         log_valid,
  input  logic [13:0]  log_entry,

  // clears, in register order: parity, groups, dispatched, misses, redirects, hold, written
  input  logic [6:0]   clear,

  output logic [31:0]  parity_count,
  output logic [31:0]  groups,
  output logic [31:0]  dispatched,
  output logic [31:0]  misses,
  output logic [31:0]  redirects,
  output logic [31:0]  hold_cycles,
  output logic [31:0]  written,

  output logic         log_hold_valid,
  output logic         log_hold_more,
  output logic [13:0]  log_hold_entry
);

  // registered events
  logic         parity_q;
  logic         group_q;
  logic [2:0]   disp_q;
  logic         miss_q;
  logic         redirect_q;
  logic         hold_q;
  logic [3:0]   written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      group_q <= 1'b0;
      disp_q <= 3'd0;
      miss_q <= 1'b0;
      redirect_q <= 1'b0;
      hold_q <= 1'b0;
      written_q <= 4'd0;
    end else begin
      parity_q <= log_valid;
      group_q <= group_issued;
      disp_q <= disp_count;
      miss_q <= miss_sent;
      redirect_q <= redirect;
      hold_q <= hold_event;
      written_q <= written_count;
    end
  end

  // counters
  logic [31:0]  parity_count_q;
  logic [31:0]  groups_q;
  logic [31:0]  dispatched_q;
  logic [31:0]  misses_q;
  logic [31:0]  redirects_q;
  logic [31:0]  hold_cycles_q;
  logic [31:0]  written_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear[0]) begin
      parity_count_q <= 32'd0;
    end else begin
      parity_count_q <= parity_count_q + 32'(parity_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[1]) begin
      groups_q <= 32'd0;
    end else begin
      groups_q <= groups_q + 32'(group_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[2]) begin
      dispatched_q <= 32'd0;
    end else begin
      dispatched_q <= dispatched_q + 32'(disp_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[3]) begin
      misses_q <= 32'd0;
    end else begin
      misses_q <= misses_q + 32'(miss_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[4]) begin
      redirects_q <= 32'd0;
    end else begin
      redirects_q <= redirects_q + 32'(redirect_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[5]) begin
      hold_cycles_q <= 32'd0;
    end else begin
      hold_cycles_q <= hold_cycles_q + 32'(hold_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[6]) begin
      written_total_q <= 32'd0;
    end else begin
      written_total_q <= written_total_q + 32'(written_q);
    end
  end

  assign parity_count = parity_count_q;
  assign groups = groups_q;
  assign dispatched = dispatched_q;
  assign misses = misses_q;
  assign redirects = redirects_q;
  assign hold_cycles = hold_cycles_q;
  assign written = written_total_q;

  // parity log hand-over
  logic         log_hold_q;
  logic         log_more_q;
  logic [13:0]  log_entry_q;
  logic         log_waiting;
  // The entry is taken as in release 1.0 and then held while it waits, so that the late
  // log_valid keeps its single gate before the registers. The keep holds that split.
  (* keep *) logic [13:0]  log_entry_taken;

  assign log_waiting = log_hold_q & ~axi_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_hold_q <= 1'b0;
      log_more_q <= 1'b0;
    end else begin
      log_hold_q <= log_valid | log_waiting;
      log_more_q <= log_waiting & (log_valid | log_more_q);
    end
  end

  assign log_entry_taken = log_valid ? log_entry : log_entry_q;

  always_ff @(posedge clk) begin
    if (!log_waiting) begin
      log_entry_q <= log_entry_taken;
    end
  end

  assign log_hold_valid = log_hold_q;
  assign log_hold_more = log_more_q;
  assign log_hold_entry = log_entry_q;

endmodule
