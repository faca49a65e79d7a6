// Fetch address register, the top's group pipeline, replay and flush.
//
// The fetch address register holds the next group, and fa_valid is high in the cycle it is
// issued. We follow every issued group through the read, compare and decode stages, and a
// dropped group through one more stage. A miss at the compare or a parity drop in the decode
// stage kills all younger groups and parks the register on the replay address until the miss
// control says the lines it waits for are written. When only L+1 misses, the group still goes
// out with its L+1 slots empty, and its replay keeps the address and offset but skips L, so
// the L+1 slots land behind it in program order. A redirect loads the register through a mux
// leg of its own and wins over everything else.
module ifu_fetch_ctrl
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // redirect
  input  logic         redir_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  redir_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // fetch address and flush to the partitions
  output logic         fa_valid,
  output logic [2:0]   fa_offset,
  output logic [7:0]   fa_row_l,
  output logic [7:0]   fa_row_n,
  output logic         flush,
  output logic [2:0]   flush_offset,

  // buffer room and parity from the slices
  input  logic [15:0]  buf_free,
  input  logic [7:0]   perr,
  input  logic         grp_drop,

  // tag port users
  input  logic         walk_busy,
  input  logic         refill_launch,
  input  logic         refill_read,

  // read stage
  output logic         read_valid,
  output logic         read_odd,

  // compare stage
  output logic         compare_live,
  output logic         compare_fault,
  output logic         compare_skip_l,
  output logic         compare_needs_next,
  output logic [42:5]  compare_line_l,
  output logic [42:5]  compare_line_n,
  input  logic         hit_valid,
  input  logic [3:0]   hit_way_l,
  input  logic [3:0]   hit_way_n,
  input  logic         miss_l,
  input  logic         miss_n,

  // dropped group
  output logic         drop_valid,
  output logic [42:5]  drop_line,
  output logic [1:0]   drop_way,
  output logic [2:0]   drop_slot,

  // miss control
  input  logic         fetch_wake,

  // events and status
  output logic         hold_event,
  output logic [3:0]   written_count,
  output logic         fetch_idle
);

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_RUN  = 2'd1,
    MODE_WAIT = 2'd2
  } mode_e;

  // fetch address register
  logic         fa_valid_q;
  logic         fa_fault_q;
  logic         fa_skip_q;
  logic [42:5]  fa_line_q;
  logic [2:0]   fa_offset_q;
  logic [7:0]   fa_row_n_q;
  mode_e        mode_q;
  logic         flush_q;
  logic [2:0]   flush_offset_q;

  // read stage
  logic         read_valid_q;
  logic         read_fault_q;
  logic         read_skip_q;
  logic [42:5]  read_line_q;
  logic [2:0]   read_offset_q;
  logic [7:0]   read_row_n_q;

  // compare stage
  logic         compare_valid_q;
  logic         compare_fault_q;
  logic         compare_skip_q;
  logic [42:5]  compare_line_q;
  logic [42:13] compare_tag_n_q;
  logic [7:0]   compare_row_n_q;
  logic [2:0]   compare_offset_q;

  // decode stage
  logic         decode_valid_q;
  logic         decode_fault_q;
  logic         decode_skip_q;
  logic [42:5]  decode_line_q;
  logic [42:5]  decode_line_n_q;
  logic [2:0]   decode_offset_q;
  logic [3:0]   decode_way_l_q;
  logic [3:0]   decode_way_n_q;

  // dropped group, one cycle after the drop
  logic         drop_q;
  logic [7:0]   drop_perr_q;
  logic [42:5]  drop_line_q;
  logic [2:0]   drop_offset_q;
  logic         drop_skip_q;
  logic [42:5]  drop_failing_line_q;
  logic [3:0]   drop_failing_way_q;
  logic         from_next;

  // kills
  logic         decode_live;
  logic         drop_kill;
  logic         compare_event;

  assign compare_live = compare_valid_q & ~drop_q;
  assign decode_live = decode_valid_q & ~drop_q;
  assign drop_kill = drop_q & ~flush_q;
  assign compare_event = miss_l | miss_n;

  // buffer room
  // Every issued group still in the top will write one row at its decode edge, and buf_free
  // does not show it yet. In the cycle after a redirect buf_free still shows the buffer from
  // before the flush, which is empty by the time the new groups arrive.
  logic [2:0]   in_flight;
  logic [3:0]   slice_room;
  logic         room;

  assign in_flight = 3'(fa_valid_q) + 3'(read_valid_q) + 3'(compare_valid_q) + 3'(decode_valid_q);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_room[s] = buf_free[4*s +: 4] > {1'b0, in_flight};
    end
  end

  assign room = flush_q | (&slice_room);

  // issue decision
  logic         run;
  logic         ready;
  logic         blocked;
  logic         issue;

  assign run = (mode_q == MODE_RUN) | ((mode_q == MODE_WAIT) & fetch_wake);
  assign ready = run & ~(fa_valid_q & fa_fault_q);
  assign blocked = walk_busy | refill_launch | refill_read;
  assign issue = ready & room & ~blocked;
  assign hold_event = ready & ~room & ~blocked & ~compare_event & ~drop_kill & ~redir_valid;

  // next group, all legs but the redirect
  logic [42:5]  next_line;
  logic [2:0]   next_offset;
  logic         next_fault;
  logic         next_skip;
  logic         next_valid;
  mode_e        next_mode;
  logic [7:0]   next_row_n;

  // A group whose L hit is replayed without L: it was delivered with its L slots, or it was
  // itself such a replay. A dropped group replays as it was issued.
  always_comb begin
    next_line = fa_line_q;
    next_offset = fa_offset_q;
    next_fault = fa_fault_q;
    next_skip = fa_skip_q;
    next_valid = 1'b0;
    next_mode = mode_q;
    if (drop_kill) begin
      next_line = drop_line_q;
      next_offset = drop_offset_q;
      next_fault = 1'b0;
      next_skip = drop_skip_q;
      next_mode = MODE_WAIT;
    end else if (compare_event) begin
      next_line = compare_line_q;
      next_offset = compare_offset_q;
      next_fault = 1'b0;
      next_skip = ~miss_l;
      next_mode = MODE_WAIT;
    end else if (run && fa_valid_q && fa_fault_q) begin
      next_mode = MODE_IDLE;
    end else if (run) begin
      if (fa_valid_q) begin
        next_line = fa_line_q + 38'd1;
        next_fault = 1'b0;
        next_skip = 1'b0;
      end
      next_valid = issue;
      next_mode = MODE_RUN;
    end
  end

  assign next_row_n = next_line[12:5] + 8'd1;

  // redirect leg
  logic [7:0]   redir_row_n;
  logic         redir_fault;

  assign redir_row_n = redir_addr[12:5] + 8'd1;
  assign redir_fault = |redir_addr[63:43];

  always_ff @(posedge clk) begin
    if (redir_valid) begin
      fa_line_q <= redir_addr[42:5];
      fa_offset_q <= redir_addr[4:2];
      fa_row_n_q <= redir_row_n;
      fa_fault_q <= redir_fault;
      fa_skip_q <= 1'b0;
    end else begin
      fa_line_q <= next_line;
      fa_offset_q <= next_offset;
      fa_row_n_q <= next_row_n;
      fa_fault_q <= next_fault;
      fa_skip_q <= next_skip;
    end
  end

  // A refill read in this cycle means a tag and bank write in the next, so the redirect's
  // group waits one cycle. The same holds for a running invalidation walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fa_valid_q <= 1'b0;
      mode_q <= MODE_IDLE;
      flush_q <= 1'b0;
      flush_offset_q <= 3'd0;
    end else if (redir_valid) begin
      fa_valid_q <= ~(walk_busy | refill_read);
      mode_q <= MODE_RUN;
      flush_q <= 1'b1;
      flush_offset_q <= redir_addr[4:2];
    end else begin
      fa_valid_q <= next_valid;
      mode_q <= next_mode;
      flush_q <= 1'b0;
    end
  end

  // group pipeline
  always_ff @(posedge clk) begin
    read_fault_q <= fa_fault_q;
    read_skip_q <= fa_skip_q;
    read_line_q <= fa_line_q;
    read_offset_q <= fa_offset_q;
    read_row_n_q <= fa_row_n_q;

    compare_fault_q <= read_fault_q;
    compare_skip_q <= read_skip_q;
    compare_line_q <= read_line_q;
    compare_offset_q <= read_offset_q;
    compare_row_n_q <= read_row_n_q;
    compare_tag_n_q <= read_line_q[42:13] + {29'd0, read_line_q[12:5] == 8'hff};

    decode_fault_q <= compare_fault_q;
    decode_skip_q <= compare_skip_q;
    decode_line_q <= compare_line_q;
    decode_line_n_q <= {compare_tag_n_q, compare_row_n_q};
    decode_offset_q <= compare_offset_q;
    decode_way_l_q <= hit_way_l;
    decode_way_n_q <= hit_way_n;

    drop_perr_q <= perr;
    drop_line_q <= decode_line_q;
    drop_offset_q <= decode_offset_q;
    drop_skip_q <= decode_skip_q;
    drop_failing_line_q <= from_next ? decode_line_n_q : decode_line_q;
    drop_failing_way_q <= from_next ? decode_way_n_q : decode_way_l_q;
  end

  // A drop seen together with a redirect still logs the error and requests the line, but
  // it must not kill the redirect's group, hence drop_kill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
      decode_valid_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      read_valid_q <= fa_valid_q & ~redir_valid & ~compare_event & ~drop_kill;
      compare_valid_q <= read_valid_q & ~redir_valid & ~compare_event & ~drop_kill;
      decode_valid_q <= hit_valid & ~redir_valid;
      drop_q <= grp_drop & decode_live;
    end
  end

  // instructions written at the decode edge
  // The L slots are those from the offset up, the L+1 slots those below it, and each line
  // counts only when its way was broadcast. A partial group and its replay add up to eight.
  logic [3:0]   count_l;
  logic [3:0]   count_n;
  logic [3:0]   decode_count;

  assign count_l = (|decode_way_l_q) ? 4'd8 - {1'b0, decode_offset_q} : 4'd0;
  assign count_n = (|decode_way_n_q) ? {1'b0, decode_offset_q} : 4'd0;
  assign decode_count = decode_fault_q ? 4'd1 : count_l + count_n;

  assign written_count = (decode_live & ~grp_drop) ? decode_count : 4'd0;

  // failing line and way
  // Both are chosen from perr as it arrives, so the dropped group's miss request starts
  // from registers. Only the parity log needs the slot itself.
  logic [7:0]   slots_of_l;
  logic [2:0]   slot;
  logic         found;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slots_of_l[k] = 3'(k) >= decode_offset_q;
    end
  end

  assign from_next = ~|(perr & slots_of_l);
  assign drop_valid = drop_q;
  assign drop_line = drop_failing_line_q;

  always_comb begin
    drop_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (drop_failing_way_q[w]) begin
        drop_way = 2'(w);
      end
    end
  end

  always_comb begin
    drop_slot = drop_offset_q;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      slot = drop_offset_q + 3'(i);
      if (!found && drop_perr_q[slot]) begin
        drop_slot = slot;
        found = 1'b1;
      end
    end
  end

  // outputs
  assign fa_valid = fa_valid_q;
  assign fa_offset = fa_offset_q;
  assign fa_row_l = fa_line_q[12:5];
  assign fa_row_n = fa_row_n_q;
  assign flush = flush_q;
  assign flush_offset = flush_offset_q;
  assign read_valid = read_valid_q;
  assign read_odd = read_line_q[5];
  assign compare_fault = compare_fault_q;
  assign compare_skip_l = compare_skip_q;
  assign compare_needs_next = (compare_offset_q != 3'd0) & ~compare_fault_q;
  assign compare_line_l = compare_line_q;
  assign compare_line_n = {compare_tag_n_q, compare_row_n_q};
  assign fetch_idle = mode_q == MODE_IDLE;

endmodule
