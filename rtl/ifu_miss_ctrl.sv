// Miss table of two entries, victim choice, the miss request port and refill matching.
//
// A missing line from the compare stage, or the line of a dropped group, takes a free entry
// unless it is already outstanding or was written in the last two cycles. Its victim is fixed
// when the entry is taken, from the tag valid bits read with the group and the ways that
// other entries have promised in the same set. The fetch control waits until every entry
// that the group needs is written, and until an entry frees for a line that found none. An
// invalidation walk marks every entry stale: its refill is then dropped.
module ifu_miss_ctrl
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   way_disable,

  // compare stage
  input  logic         miss_l,
  input  logic         miss_n,
  input  logic [42:5]  line_l,
  input  logic [42:5]  line_n,
  input  logic [3:0]   valid_l,
  input  logic [3:0]   valid_n,
  input  logic [3:0]   bad_l,
  input  logic [3:0]   bad_n,

  // dropped group
  input  logic         drop_valid,
  input  logic [42:5]  drop_line,
  input  logic [1:0]   drop_way,
  input  logic [2:0]   drop_slot,

  // invalidation walk
  input  logic         walk_start,
  input  logic         walk_busy,

  // refill lookup, start and tag write
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic [1:0]   lookup_way,
  output logic         lookup_live,
  output logic         lookup_index,
  input  logic         fill_start,
  input  logic         write_done,
  input  logic         write_index,
  output logic [29:0]  write_tag,
  output logic         write_live,

  // miss request port
  output logic         miss_valid,
  output logic [42:5]  miss_addr,
  output logic [1:0]   miss_way,
  input  logic         miss_ready,

  // fetch, status and parity log
  output logic         fetch_wake,
  output logic [1:0]   outstanding,
  output logic         miss_sent,
  output logic         log_valid,
  output logic [13:0]  log_entry
);

  // entries
  logic [1:0]   busy_q;
  logic [1:0]   sent_q;
  logic [1:0]   stale_q;
  logic [1:0]   filling_q;
  logic [42:5]  line_q [2];
  logic [1:0]   way_q [2];
  logic [1:0]   rr_q;
  logic [1:0]   wait_q;
  logic [1:0]   vacancy_q [2];
  logic         request_q;
  logic         request_index_q;

  // requests of this cycle, 0 is the older line
  // The compare stage is empty whenever a dropped group is handled, so the two sources
  // never meet, and the dropped group takes request 0.
  logic         request_valid [2];
  logic [42:5]  request_line [2];
  logic [3:0]   request_tag_valid [2];
  logic         request_forced [2];
  logic [1:0]   request_forced_way [2];

  function automatic logic [1:0] lowest(input logic [3:0] ways);
    logic [1:0] index;
    index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        index = 2'(w);
      end
    end
    return index;
  endfunction

  always_comb begin
    request_valid[0] = drop_valid | miss_l;
    request_line[0] = drop_valid ? drop_line : line_l;
    request_tag_valid[0] = valid_l;
    request_forced[0] = drop_valid | (|bad_l);
    request_forced_way[0] = drop_valid ? drop_way : lowest(bad_l);
    request_valid[1] = miss_n & ~drop_valid;
    request_line[1] = line_n;
    request_tag_valid[1] = valid_n;
    request_forced[1] = |bad_n;
    request_forced_way[1] = lowest(bad_n);
  end

  // lines written in the last two cycles
  // The line of a dropped group is handled two edges after its compare, so its entry may
  // have been freed by the tag write in between. Its group read the old line and must be
  // replayed, not request the line again.
  logic [42:5]  written_line_q;
  logic [1:0]   written_age_q;
  logic         walk_active;

  assign walk_active = walk_busy | walk_start;
  assign write_live = write_done & ~stale_q[write_index] & ~walk_start;

  always_ff @(posedge clk) begin
    if (write_live) begin
      written_line_q <= line_q[write_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_age_q <= 2'b00;
    end else begin
      written_age_q <= {written_age_q[0], write_live};
    end
  end

  // duplicate check and victim choice
  logic         written [2];
  logic [1:0]   same_set [2];
  logic         duplicate [2];
  logic         duplicate_index [2];
  logic         found [2];
  logic [1:0]   victim [2];
  logic         by_pointer [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [3:0] promised;
      logic [3:0] usable;
      logic [3:0] empty;
      logic [1:0] way;
      way = rr_q;
      duplicate[r] = 1'b0;
      duplicate_index[r] = 1'b0;
      promised = 4'd0;
      same_set[r] = 2'b00;
      written[r] = (|written_age_q) && written_line_q == request_line[r];
      for (int i = 0; i < 2; i++) begin
        if (busy_q[i] && line_q[i][12:5] == request_line[r][12:5]) begin
          promised[way_q[i]] = 1'b1;
          same_set[r][i] = 1'b1;
        end
        if (busy_q[i] && !stale_q[i] && line_q[i] == request_line[r]) begin
          duplicate[r] = 1'b1;
          duplicate_index[r] = 1'(i);
        end
      end
      usable = ~way_disable & ~promised;
      empty = usable & ~request_tag_valid[r];
      by_pointer[r] = 1'b0;
      if (request_forced[r]) begin
        found[r] = usable[request_forced_way[r]];
        victim[r] = request_forced_way[r];
      end else if (empty != 4'd0) begin
        found[r] = 1'b1;
        victim[r] = lowest(empty);
      end else begin
        found[r] = 1'b0;
        victim[r] = rr_q;
        for (int step = 4; step >= 1; step--) begin
          way = rr_q + 2'(step);
          if (usable[way]) begin
            found[r] = 1'b1;
            victim[r] = way;
            by_pointer[r] = 1'b1;
          end
        end
      end
    end
  end

  // allocation
  // A line that finds no free entry, or no way in its set, waits until one of the entries
  // in its vacancy mask frees. During a walk nothing is taken and the group waits for the
  // walk alone.
  logic         take [2];
  logic         take_index [2];
  logic [1:0]   free_after;
  logic [1:0]   wait_next;
  logic [1:0]   vacancy_next [2];

  always_comb begin
    take[0] = request_valid[0] & ~duplicate[0] & ~written[0] & found[0] & ~walk_active & ~(&busy_q);
    take_index[0] = busy_q[0];
    free_after = ~busy_q;
    if (take[0]) begin
      free_after[take_index[0]] = 1'b0;
    end
    take[1] = request_valid[1] & ~duplicate[1] & ~written[1] & found[1] & ~walk_active & (|free_after);
    take_index[1] = ~free_after[0];
    wait_next = 2'b00;
    for (int r = 0; r < 2; r++) begin
      vacancy_next[r] = 2'b00;
      if (request_valid[r] && !walk_active) begin
        if (duplicate[r]) begin
          wait_next[duplicate_index[r]] = 1'b1;
        end else if (take[r]) begin
          wait_next[take_index[r]] = 1'b1;
        end else if (!written[r]) begin
          vacancy_next[r] = found[r] ? 2'b11 : same_set[r];
        end
      end
    end
  end

  // refill lookup
  logic [1:0]   match;
  logic         lookup_stale;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      match[i] = lookup_valid & busy_q[i] & sent_q[i] & ~filling_q[i] & (line_q[i][12:5] == lookup_set) & (way_q[i] == lookup_way);
    end
  end

  assign lookup_live = |(match & ~stale_q);
  assign lookup_stale = |(match & stale_q);
  assign lookup_index = match[1];
  assign write_tag = line_q[write_index][42:13];

  // request port
  logic         handshake;
  logic [1:0]   pending;

  assign miss_valid = request_q & rst_n;
  assign miss_addr = line_q[request_index_q];
  assign miss_way = way_q[request_index_q];
  assign handshake = miss_valid & miss_ready;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pending[i] = busy_q[i] & ~sent_q[i] & ~(request_q & (request_index_q == 1'(i)));
    end
  end

  // table update
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (take[r]) begin
        line_q[take_index[r]] <= request_line[r];
        way_q[take_index[r]] <= victim[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      sent_q <= 2'b00;
      stale_q <= 2'b00;
      filling_q <= 2'b00;
      rr_q <= 2'd3;
      wait_q <= 2'b00;
      vacancy_q <= '{2'b00, 2'b00};
      request_q <= 1'b0;
      request_index_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (walk_start) begin
          stale_q[i] <= 1'b1;
        end
        if (write_done && write_index == 1'(i)) begin
          busy_q[i] <= 1'b0;
        end
        if (lookup_stale && lookup_index == 1'(i)) begin
          busy_q[i] <= 1'b0;
        end
        if (fill_start && lookup_index == 1'(i)) begin
          filling_q[i] <= 1'b1;
        end
        if (handshake && request_index_q == 1'(i)) begin
          sent_q[i] <= 1'b1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (take[r]) begin
          busy_q[take_index[r]] <= 1'b1;
          sent_q[take_index[r]] <= 1'b0;
          stale_q[take_index[r]] <= 1'b0;
          filling_q[take_index[r]] <= 1'b0;
        end
      end
      if (take[0] && by_pointer[0]) begin
        rr_q <= victim[0];
      end
      if (take[1] && by_pointer[1]) begin
        rr_q <= victim[1];
      end
      if (request_valid[0] || request_valid[1]) begin
        wait_q <= wait_next;
        vacancy_q <= vacancy_next;
      end
      if (!request_q || miss_ready) begin
        request_q <= |pending;
        request_index_q <= ~pending[0];
      end
    end
  end

  // wake
  logic [1:0]   vacancy_met;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      vacancy_met[r] = (vacancy_q[r] == 2'b00) | (|(vacancy_q[r] & ~busy_q));
    end
  end

  assign fetch_wake = ~|(wait_q & busy_q & ~stale_q) & (&vacancy_met);
  assign outstanding = 2'(busy_q[0]) + 2'(busy_q[1]);
  assign miss_sent = handshake;

  // parity log entry {set, way, slot, kind}
  // An error is logged and counted only when its line takes an entry, because a group that
  // cannot take one is replayed and finds the error again. When L and L+1 both take one, L+1
  // is logged in the next cycle from entry 1, which it always gets then. No entry can be
  // taken in that cycle, as both are busy.
  logic         log_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_next_q <= 1'b0;
    end else begin
      log_next_q <= take[0] & take[1] & (|bad_l) & (|bad_n);
    end
  end

  always_comb begin
    log_valid = 1'b1;
    if (log_next_q) begin
      log_entry = {line_q[1][12:5], way_q[1], 3'd0, 1'b1};
    end else if (take[0] && drop_valid) begin
      log_entry = {drop_line[12:5], drop_way, drop_slot, 1'b0};
    end else if (take[0] && bad_l != 4'd0) begin
      log_entry = {line_l[12:5], lowest(bad_l), 3'd0, 1'b1};
    end else if (take[1] && bad_n != 4'd0) begin
      log_entry = {line_n[12:5], lowest(bad_n), 3'd0, 1'b1};
    end else begin
      log_valid = 1'b0;
      log_entry = 14'd0;
    end
  end

endmodule
