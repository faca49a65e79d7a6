// Dispatch select. Instead of rotating the heads to the oldest column, we keep
// for every column its distance behind the oldest as a registered thermometer
// and work in column order. Each column counts the integer, FP and branch ops
// ahead of it in the window and decides on its own whether it may go, and the
// in-order stop is then one AND over the columns ahead, so nothing ripples
// through the six places. The slot picks use only the class counts, not the
// stop, which keeps the stop off the wide data path; the stop reaches only
// the valid bits, col_pop, the distances and the queue credits.
module ifu_dispatch_select
  import ifu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic [2:0]                            flush_offset,

  input  logic [COLUMNS-1:0]                    head_int,
  input  logic [COLUMNS-1:0]                    head_fp,
  input  logic [COLUMNS-1:0]                    head_br,
  input  logic [COLUMNS-1:0]                    head_empty,

  input  logic [2:0]                            credit_int,
  input  logic [2:0]                            credit_fp,
  input  logic [1:0]                            credit_br,

  output logic [COLUMNS-1:0]                    col_pop,
  output logic [INT_SLOTS-1:0][COLUMNS-1:0]     int_pick,
  output logic [FP_SLOTS-1:0][COLUMNS-1:0]      fp_pick,
  output logic [BR_SLOTS-1:0][COLUMNS-1:0]      br_pick,
  output logic [INT_SLOTS-1:0]                  int_valid,
  output logic [FP_SLOTS-1:0]                   fp_valid,
  output logic [BR_SLOTS-1:0]                   br_valid,
  output logic [2:0]                            count
);

  localparam int W = DISPATCH_WIDTH;
  localparam int N = COLUMNS;

  // distance[c][d-1]: column c is at least d places behind the oldest
  logic [N-1:0][N-2:0] distance;
  logic [N-1:0][N-2:0] distance_next;

  logic [4:0] int_credit;
  logic [4:0] fp_credit;
  logic [3:0] br_credit;
  logic [2:0] int_return;
  logic [2:0] fp_return;
  logic [1:0] br_return;

  logic [INT_SLOTS-1:0] int_room;
  logic [FP_SLOTS-1:0]  fp_room;
  logic [BR_SLOTS-1:0]  br_room;

  logic [N-1:0][W-2:0] int_ahead;
  logic [N-1:0][W-2:0] fp_ahead;
  logic [N-1:0][W-2:0] br_ahead;
  logic [N-1:0][2:0]   int_below;
  logic [N-1:0][2:0]   fp_below;
  logic [N-1:0][2:0]   br_below;

  logic [N-1:0] eligible;
  logic [N-1:0] go;
  logic [N-1:0] take;
  logic [N-1:0] oldest_next;
  logic [2:0]   int_used;
  logic [2:0]   fp_used;
  logic [2:0]   br_used;
  logic [4:0]   int_credit_base;
  logic [4:0]   fp_credit_base;
  logic [3:0]   br_credit_base;
  logic [4:0]   int_credit_next;
  logic [4:0]   fp_credit_next;
  logic [3:0]   br_credit_next;

  function automatic logic [2:0] ones(logic [W-2:0] bits);
    ones = 3'd0;
    for (int q = 0; q < W - 1; q++) begin
      ones = ones + {2'b00, bits[q]};
    end
  endfunction

  // room left in each queue this cycle, capped at its slots
  always_comb begin
    for (int k = 0; k < INT_SLOTS; k++) begin
      int_room[k] = int_credit > 5'(k);
    end
    for (int k = 0; k < FP_SLOTS; k++) begin
      fp_room[k] = fp_credit > 5'(k);
    end
    for (int k = 0; k < BR_SLOTS; k++) begin
      br_room[k] = br_credit > 4'(k);
    end
  end

  // class counts over the window places ahead of each column
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int d = 1; d < W; d++) begin
        int_ahead[c][d - 1] = head_int[(c - d + N) % N] & distance[c][d - 1];
        fp_ahead[c][d - 1] = head_fp[(c - d + N) % N] & distance[c][d - 1];
        br_ahead[c][d - 1] = head_br[(c - d + N) % N] & distance[c][d - 1];
      end
      int_below[c] = ones(int_ahead[c]);
      fp_below[c] = ones(fp_ahead[c]);
      br_below[c] = ones(br_ahead[c]);
    end
  end

  // a column may go if its class has a slot and credit; it is taken if every
  // column ahead of it in the window may go too
  always_comb begin
    for (int c = 0; c < N; c++) begin
      eligible[c] = ~distance[c][W - 1];
      go[c] = head_empty[c]
            | (head_int[c] & int_below[c] < 3'(INT_SLOTS) & int_room[int_below[c][1:0]])
            | (head_fp[c] & fp_below[c] < 3'(FP_SLOTS) & fp_room[fp_below[c][1:0]])
            | (head_br[c] & br_below[c] < 3'(BR_SLOTS) & br_room[br_below[c][0]]);
    end
    for (int c = 0; c < N; c++) begin
      take[c] = eligible[c] & go[c];
      for (int d = 1; d < W; d++) begin
        take[c] = take[c] & (go[(c - d + N) % N] | ~distance[c][d - 1]);
      end
    end
  end

  assign col_pop = take & {N{~flush}};

  // slot k of a class gets the class's k-th op in the window, taken or not
  always_comb begin
    for (int k = 0; k < INT_SLOTS; k++) begin
      for (int c = 0; c < N; c++) begin
        int_pick[k][c] = eligible[c] & head_int[c] & int_below[c] == 3'(k);
      end
    end
    for (int k = 0; k < FP_SLOTS; k++) begin
      for (int c = 0; c < N; c++) begin
        fp_pick[k][c] = eligible[c] & head_fp[c] & fp_below[c] == 3'(k);
      end
    end
    for (int k = 0; k < BR_SLOTS; k++) begin
      for (int c = 0; c < N; c++) begin
        br_pick[k][c] = eligible[c] & head_br[c] & br_below[c] == 3'(k);
      end
    end
  end

  // slot valid bits, nothing in the flush cycle
  always_comb begin
    for (int k = 0; k < INT_SLOTS; k++) begin
      int_valid[k] = |(int_pick[k] & take) & ~flush;
    end
    for (int k = 0; k < FP_SLOTS; k++) begin
      fp_valid[k] = |(fp_pick[k] & take) & ~flush;
    end
    for (int k = 0; k < BR_SLOTS; k++) begin
      br_valid[k] = |(br_pick[k] & take) & ~flush;
    end
  end

  // the first column not taken is the next oldest
  always_comb begin
    for (int c = 0; c < N; c++) begin
      oldest_next[c] = ~distance[c][N - 2] & ~take[c] & (~distance[c][0] | take[(c - 1 + N) % N]);
    end
    for (int c = 0; c < N; c++) begin
      for (int d = 1; d < N; d++) begin
        distance_next[c][d - 1] = 1'b1;
        for (int j = 0; j < d; j++) begin
          distance_next[c][d - 1] = distance_next[c][d - 1] & ~oldest_next[(c - j + N) % N];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        for (int d = 1; d < N; d++) begin
          distance[c][d - 1] <= c >= d;
        end
      end
    end else if (flush) begin
      for (int c = 0; c < N; c++) begin
        for (int d = 1; d < N; d++) begin
          distance[c][d - 1] <= (3'(c) - flush_offset) >= 3'(d);
        end
      end
    end else begin
      distance <= distance_next;
    end
  end

  // ops sent to each queue
  always_comb begin
    int_used = 3'd0;
    fp_used = 3'd0;
    br_used = 3'd0;
    for (int k = 0; k < INT_SLOTS; k++) begin
      int_used = int_used + {2'b00, int_valid[k]};
    end
    for (int k = 0; k < FP_SLOTS; k++) begin
      fp_used = fp_used + {2'b00, fp_valid[k]};
    end
    for (int k = 0; k < BR_SLOTS; k++) begin
      br_used = br_used + {2'b00, br_valid[k]};
    end
  end

  assign count = int_used + fp_used + br_used;

  // queue credits, returns counted one cycle after they are registered
  // The valid bits of a class form a thermometer, so the late part of the
  // update is a choice among sums made from registers alone.
  assign int_credit_base = int_credit + {2'b00, int_return};
  assign fp_credit_base = fp_credit + {2'b00, fp_return};
  assign br_credit_base = br_credit + {2'b00, br_return};

  always_comb begin
    int_credit_next = int_credit_base;
    for (int k = 0; k < INT_SLOTS; k++) begin
      if (int_valid[k]) begin
        int_credit_next = int_credit_base - 5'(k + 1);
      end
    end
    fp_credit_next = fp_credit_base;
    for (int k = 0; k < FP_SLOTS; k++) begin
      if (fp_valid[k]) begin
        fp_credit_next = fp_credit_base - 5'(k + 1);
      end
    end
    br_credit_next = br_credit_base;
    for (int k = 0; k < BR_SLOTS; k++) begin
      if (br_valid[k]) begin
        br_credit_next = br_credit_base - 4'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_return <= 3'd0;
      fp_return <= 3'd0;
      br_return <= 2'd0;
      int_credit <= 5'(INT_QUEUE_DEPTH);
      fp_credit <= 5'(FP_QUEUE_DEPTH);
      br_credit <= 4'(BR_QUEUE_DEPTH);
    end else begin
      int_return <= credit_int;
      fp_return <= credit_fp;
      br_return <= credit_br;
      int_credit <= int_credit_next;
      fp_credit <= fp_credit_next;
      br_credit <= br_credit_next;
    end
  end

endmodule
