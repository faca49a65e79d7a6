// Port-level testbench of one fetch slice, checked against its own model of the interface

module ifu_slice_tb;
  import ifu_pkg::*;

  localparam int FIRST_ROW = 8'h40;
  localparam int ROWS_USED = 8;
  localparam int WATCHDOG_CYCLES = 5000;

  // clock and random source
  real         period_ns;
  logic [31:0] random_state;
  logic        clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 1;
    void'($value$plusargs("seed=%d", random_state));
    random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // design ports
  logic         rst_n;
  logic [1:0]   slice_id;
  logic         fa_valid;
  logic [2:0]   fa_offset;
  logic [7:0]   fa_row_l;
  logic [7:0]   fa_row_n;
  logic         hit_valid;
  logic [3:0]   hit_way_l;
  logic [3:0]   hit_way_n;
  logic         rf_valid;
  logic [7:0]   rf_set;
  logic [1:0]   rf_way;
  logic [79:0]  rf_data;
  logic [1:0]   col_valid;
  logic [219:0] col_op;
  logic [1:0]   col_pop;
  logic [3:0]   buf_free;
  logic [1:0]   perr;
  logic         grp_drop;
  logic         flush;
  logic [1:0]   scan_out;

  ifu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .slice_id  (slice_id),
    .fa_valid  (fa_valid),
    .fa_offset (fa_offset),
    .fa_row_l  (fa_row_l),
    .fa_row_n  (fa_row_n),
    .hit_valid (hit_valid),
    .hit_way_l (hit_way_l),
    .hit_way_n (hit_way_n),
    .rf_valid  (rf_valid),
    .rf_set    (rf_set),
    .rf_way    (rf_way),
    .rf_data   (rf_data),
    .col_valid (col_valid),
    .col_op    (col_op),
    .col_pop   (col_pop),
    .buf_free  (buf_free),
    .perr      (perr),
    .grp_drop  (grp_drop),
    .flush     (flush)
  );

  // instructions and their ops
  function automatic logic [31:0] random_instr();
    logic [31:0] instr;
    logic [2:0]  funct3;
    instr = random32();
    funct3 = 3'(below(8));
    case (below(3))
      0: begin
        if (funct3 == 3'd1 || funct3 == 3'd5)
          funct3 = 3'd0;
        return {instr[31:15], funct3, instr[11:7], 7'b0010011};
      end
      1: return {instr[31:7], 7'b0110111};
      default: begin
        if (funct3 == 3'd2 || funct3 == 3'd3)
          funct3 = 3'd0;
        return {instr[31:15], funct3, instr[11:7], 7'b1100011};
      end
    endcase
  endfunction

  function automatic logic [39:0] slot_word(logic [31:0] instr, bit bad_parity);
    logic [38:0] body;
    pd_class_e   pd_class;
    pd_class = instr[6:0] == 7'b1100011 ? PD_BR : PD_INT;
    body = {instr[6:2], pd_class, instr};
    return {^body ^ bad_parity, body};
  endfunction

  function automatic op_t empty_op();
    op_t op;
    op = '0;
    op.op_class = CLASS_EMPTY;
    return op;
  endfunction

  function automatic op_t fault_op(logic [7:0] row, logic [2:0] bank);
    op_t op;
    op = '0;
    op.fault = 1'b1;
    op.pc = {row, bank};
    op.op_class = CLASS_INT;
    return op;
  endfunction

  function automatic op_t decoded_op(logic [31:0] instr, logic [7:0] row, logic [2:0] bank);
    op_t op;
    op = '0;
    op.funct7 = instr[31:25];
    op.funct3 = instr[14:12];
    op.opcode = instr[6:2];
    op.rs3 = instr[31:27];
    op.rs2 = instr[24:20];
    op.rs1 = instr[19:15];
    op.rd = instr[11:7];
    op.pc = {row, bank};
    op.uses_imm = 1'b1;
    case (instr[6:0])
      7'b0010011: begin
        op.rd_valid = 1'b1;
        op.rs1_valid = 1'b1;
        op.imm = {{20{instr[31]}}, instr[31:20]};
        op.op_class = CLASS_INT;
      end
      7'b0110111: begin
        op.rd_valid = 1'b1;
        op.lui = 1'b1;
        op.imm = {instr[31:12], 12'b0};
        op.op_class = CLASS_INT;
      end
      default: begin
        op.rs1_valid = 1'b1;
        op.rs2_valid = 1'b1;
        op.branch = 1'b1;
        op.imm = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
        op.op_class = CLASS_BR;
      end
    endcase
    return op;
  endfunction

  function automatic int way_index(logic [3:0] way);
    for (int w = 0; w < 4; w++)
      if (way[w])
        return w;
    return 0;
  endfunction

  // model of the slice as the interface describes it
  typedef struct packed {
    logic       valid;
    logic [2:0] offset;
    logic [7:0] row_l;
    logic [7:0] row_n;
  } group_t;

  logic [31:0] stored_instr [2][4][256];
  bit          stored_bad [2][4][256];

  group_t read_stage;
  group_t select_stage;
  bit     decode_valid;
  op_t    decode_op [2];
  bit     decode_error [2];
  op_t    column [2][$];
  int     window_credit [2];
  bit     pop_pending [2];
  int     window_count [2];
  int     expected_free;
  bit     reset_edge;
  bit     checking = 1'b0;

  // stimulus settings and tallies
  int    pop_percent = 60;
  int    drop_percent = 0;
  string phase = "reset";
  int    cycle = 0;
  int    sent_ops = 0;
  int    hit_cases [5];
  int    parity_drops = 0;
  int    flushes = 0;
  int    written_groups = 0;

  task automatic fail(string what);
    $display("BENCH FAIL cycle %0d, %s: %s", cycle, phase, what);
    $error("%s", what);
    $finish;
  endtask

  function automatic int held_most();
    return column[0].size() > column[1].size() ? column[0].size() : column[1].size();
  endfunction

  // A group is issued only while every column is sure to have a row for it, as the top does.
  function automatic bit room_for_group();
    int in_flight;
    in_flight = int'(read_stage.valid) + int'(select_stage.valid) + int'(decode_valid);
    return held_most() + in_flight + 1 <= BUFFER_ROWS;
  endfunction

  function automatic bit column_sends(int j);
    return column[j].size() > 0 && (window_credit[j] != 0 || pop_pending[j]);
  endfunction

  task automatic deliver_group();
    logic [2:0] bank;
    logic [7:0] row;
    logic [3:0] way;
    bit         use_l;
    bit         fault_group;
    int         w;

    fault_group = hit_way_l == 4'b0000 && hit_way_n == 4'b0000;
    if (fault_group)
      hit_cases[4]++;
    else if (hit_way_l == 4'b0000)
      hit_cases[3]++;
    else if (hit_way_n == 4'b0000)
      hit_cases[2]++;
    else
      hit_cases[1]++;
    for (int j = 0; j < 2; j++) begin
      bank = {slice_id, j[0]};
      use_l = bank >= select_stage.offset;
      row = use_l ? select_stage.row_l : select_stage.row_n;
      way = use_l ? hit_way_l : hit_way_n;
      decode_error[j] = 1'b0;
      if (fault_group)
        decode_op[j] = bank == select_stage.offset ? fault_op(row, bank) : empty_op();
      else if (way == 4'b0000)
        decode_op[j] = empty_op();
      else begin
        w = way_index(way);
        decode_op[j] = decoded_op(stored_instr[j][w][row], row, bank);
        decode_error[j] = stored_bad[j][w][row];
      end
    end
  endtask

  // outputs of the cycle against the model
  task automatic check_outputs();
    op_t seen;
    if (!checking)
      return;
    for (int j = 0; j < 2; j++) begin
      if (col_valid[j] !== column_sends(j))
        fail($sformatf("col_valid[%0d] is %b, the model has %b", j, col_valid[j], column_sends(j)));
      seen = col_op[OP_BITS*j +: OP_BITS];
      if (column_sends(j) && seen !== column[j][0])
        fail($sformatf("col_op[%0d] is %h, the model has %h", j, seen, column[j][0]));
      if (perr[j] !== (decode_valid && decode_error[j]))
        fail($sformatf("perr[%0d] is %b, the model has %b", j, perr[j], decode_valid && decode_error[j]));
    end
    if (reset_edge && buf_free !== 4'(BUFFER_ROWS))
      fail($sformatf("buf_free is %0d after an edge that sampled rst_n low", buf_free));
    if (buf_free !== 4'(expected_free))
      fail($sformatf("buf_free is %0d, the model has %0d", buf_free, expected_free));
  endtask

  // the model across the edge that ends the cycle
  task automatic update_model();
    bit write;
    bit sent [2];

    reset_edge = !rst_n;
    if (!rst_n) begin
      read_stage = '0;
      select_stage = '0;
      decode_valid = 1'b0;
      for (int j = 0; j < 2; j++) begin
        column[j].delete();
        window_credit[j] = 2;
        pop_pending[j] = 1'b0;
        window_count[j] = 0;
      end
      expected_free = BUFFER_ROWS;
      checking = 1'b1;
      return;
    end

    // columns
    write = decode_valid && !grp_drop && !flush;
    for (int j = 0; j < 2; j++) begin
      sent[j] = column_sends(j);
      if (flush) begin
        column[j].delete();
        window_credit[j] = 2;
        pop_pending[j] = 1'b0;
        window_count[j] = 0;
        continue;
      end
      if (sent[j]) begin
        if (column[j][0].op_class != CLASS_EMPTY)
          sent_ops++;
        void'(column[j].pop_front());
      end
      window_credit[j] = window_credit[j] + int'(pop_pending[j]) - int'(sent[j]);
      window_count[j] = window_count[j] + int'(sent[j]) - int'(col_pop[j]);
      pop_pending[j] = col_pop[j];
      if (write)
        column[j].push_back(decode_op[j]);
    end
    if (write)
      written_groups++;
    if (decode_valid && grp_drop && (decode_error[0] || decode_error[1]))
      parity_drops++;
    if (flush)
      flushes++;

    // group stages
    decode_valid = select_stage.valid && hit_valid && !grp_drop && !flush;
    if (decode_valid)
      deliver_group();
    select_stage = read_stage;
    select_stage.valid = read_stage.valid && !flush;
    read_stage = {fa_valid, fa_offset, fa_row_l, fa_row_n};
    if (!fa_valid)
      read_stage.valid = 1'b0;
    expected_free = BUFFER_ROWS - held_most();
  endtask

  // inputs for one cycle
  task automatic quiet();
    rst_n = 1'b1;
    fa_valid = 1'b0;
    fa_offset = 3'(random32());
    fa_row_l = 8'(random32());
    fa_row_n = 8'(random32());
    hit_valid = 1'b0;
    hit_way_l = 4'(random32());
    hit_way_n = 4'(random32());
    rf_valid = 1'b0;
    rf_set = 8'(random32());
    rf_way = 2'(random32());
    rf_data[79:64] = 16'(random32());
    rf_data[63:32] = random32();
    rf_data[31:0] = random32();
    flush = 1'b0;
  endtask

  task automatic issue_group(logic [2:0] offset, logic [7:0] row_l);
    fa_valid = 1'b1;
    fa_offset = offset;
    fa_row_l = row_l;
    fa_row_n = row_l + 8'd1;
  endtask

  task automatic random_group(int first, int rows);
    logic [2:0] offset;
    logic [7:0] row;
    offset = 3'(below(8));
    row = 8'(first + below(rows));
    issue_group(offset, row);
  endtask

  task automatic broadcast(int hit_case);
    logic [3:0] way_l;
    logic [3:0] way_n;
    way_l = 4'b0001 << below(4);
    way_n = 4'b0001 << below(4);
    hit_valid = 1'b1;
    hit_way_l = hit_case == 1 || hit_case == 2 ? way_l : 4'b0000;
    hit_way_n = hit_case == 1 || hit_case == 3 ? way_n : 4'b0000;
  endtask

  task automatic random_broadcast();
    int hit_case;
    bit hit;
    hit_case = below(16);
    hit_case = hit_case < 7 ? 1 : hit_case < 11 ? 2 : hit_case < 15 ? 3 : 4;
    hit = chance(select_stage.valid ? 85 : 30);
    if (hit)
      broadcast(hit_case);
  endtask

  // Inputs are set a quarter period after an edge and the outputs are read at the falling edge.
  // Every random draw is made unconditionally, so that both simulators follow the same run.
  task automatic step();
    bit pop;
    bit drop;
    for (int j = 0; j < 2; j++) begin
      pop = chance(pop_percent);
      col_pop[j] = rst_n && !flush && window_count[j] > 0 && pop;
    end
    drop = chance(drop_percent);
    grp_drop = rst_n && decode_valid && (decode_error[0] || decode_error[1] || drop);
    @(negedge clk);
    check_outputs();
    update_model();
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  task automatic refill(logic [7:0] row, int way, bit bad_bank1);
    logic [31:0] instr [2];
    for (int j = 0; j < 2; j++) begin
      instr[j] = random_instr();
      stored_instr[j][way][row] = instr[j];
      stored_bad[j][way][row] = j == 1 && bad_bank1;
    end
    quiet();
    rf_valid = 1'b1;
    rf_set = row;
    rf_way = 2'(way);
    rf_data = {slot_word(instr[1], bad_bank1), slot_word(instr[0], 1'b0)};
    step();
    quiet();
    step();
  endtask

  task automatic random_cycles(int count, int flush_percent);
    bit issue;
    for (int i = 0; i < count; i++) begin
      quiet();
      flush = chance(flush_percent);
      issue = chance(70);
      if (room_for_group() && issue)
        random_group(FIRST_ROW, ROWS_USED - 1);
      random_broadcast();
      step();
    end
  endtask

  // watchdog
  initial begin
    @(posedge clk);
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
  end

  initial begin
    @(posedge clk);
    #(period_ns / 4.0);
    slice_id = 2'(below(4));
    col_pop = 2'b00;
    grp_drop = 1'b0;

    // reset
    quiet();
    rst_n = 1'b0;
    repeat (3) step();

    // fill the rows that the groups read, with one bad parity bit in bank 1
    phase = "refill";
    for (int row = FIRST_ROW; row < FIRST_ROW + ROWS_USED; row++)
      for (int way = 0; way < 4; way++)
        refill(8'(row), way, row == FIRST_ROW + 3 && way == 2);

    // normal groups, every hit-way case, parity drops and random flushes
    phase = "groups";
    drop_percent = 5;
    random_cycles(400, 3);
    if (sent_ops < 100)
      fail($sformatf("only %0d non-empty ops were sent on the column bus", sent_ops));
    for (int hit_case = 1; hit_case < 5; hit_case++)
      if (hit_cases[hit_case] == 0)
        fail($sformatf("hit-way case %0d was never delivered", hit_case));
    if (parity_drops == 0 || flushes == 0)
      fail("no group was dropped for parity or no flush was taken");

    // Groups at the decode, select and read stages are flushed while hit_valid stays high, and
    // only the group on fa_* in the flush cycle is delivered.
    phase = "flush";
    drop_percent = 0;
    repeat (16) begin
      quiet();
      step();
    end
    written_groups = 0;
    for (int i = 0; i < 6; i++) begin
      quiet();
      if (i < 4)
        issue_group(3'd0, 8'(FIRST_ROW + 4 + i));
      if (i == 3)
        flush = 1'b1;
      if (i > 0)
        broadcast(1);
      step();
    end
    repeat (12) begin
      quiet();
      step();
    end
    if (written_groups != 1)
      fail($sformatf("%0d groups were written around the flush, where the model expects 1", written_groups));

    // Ops are held in the columns, with no col_pop, and a core reset follows.
    phase = "reset with ops held";
    pop_percent = 0;
    for (int i = 0; i < 20 && expected_free > BUFFER_ROWS - 3; i++) begin
      quiet();
      if (room_for_group())
        random_group(FIRST_ROW + 4, 3);
      if (select_stage.valid)
        broadcast(1);
      step();
    end
    if (expected_free > BUFFER_ROWS - 3)
      fail("the columns hold too few ops before the reset");
    quiet();
    rst_n = 1'b0;
    repeat (3) step();

    // groups again after the reset
    phase = "after reset";
    pop_percent = 60;
    random_cycles(150, 2);

    $display("slice %0d: %0d ops sent, hit-way cases %0d %0d %0d %0d, %0d parity drops, %0d flushes",
             slice_id, sent_ops, hit_cases[1], hit_cases[2], hit_cases[3], hit_cases[4], parity_drops,
             flushes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
