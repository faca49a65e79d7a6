// Dispatch scoreboard: program order per class from each redirect, in-order stop, redirect latency
module ifu_tb_scoreboard
  import ifu_pkg::*;
  import ifu_tb_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input longint unsigned       edge_count,
  input logic                  redir_valid,
  input logic [63:0]           redir_addr,
  input logic                  redir_countable,
  input logic [3:0]            disp_int_valid,
  input logic [439:0]          disp_int_op,
  input logic [3:0]            disp_fp_valid,
  input logic [439:0]          disp_fp_op,
  input logic [1:0]            disp_br_valid,
  input logic [219:0]          disp_br_op
);

  localparam int WORDS = 16384;

  // expected ops and classes from the reference model
  logic [111:0] ops_file [0:WORDS-1];
  logic [3:0]   classes_file [0:WORDS-1];

  typedef struct {
    longint unsigned at;
    longint unsigned sampled;
    bit              is_reset;
    logic [63:0]     address;
    bit              countable;
  } change_t;

  stream_mode_e    mode;
  logic [63:0]     next_address;
  logic [63:0]     stream_start;
  change_t         changes [$];

  // latency of the open redirect
  bit              latency_open;
  bit              latency_countable;
  longint unsigned latency_from;
  logic [63:0]     latency_address;
  int              max_redirect_cycles;
  int              max_redirect_cycles_any;
  int              countable_redirects;

  // counts, updated after the edge so that a reader at the edge sees the earlier edges only
  longint unsigned total_ops;
  longint unsigned redirects_sampled;
  longint unsigned last_op_edge;
  longint unsigned stream_ops;

  bit              reset_seen;
  bit              ready;
  bit              rst_n_seen_high_prev;

  initial begin
    mode = STREAM_IDLE;
    next_address = '0;
    stream_start = '0;
    latency_open = 0;
    latency_countable = 0;
    latency_from = 0;
    latency_address = '0;
    max_redirect_cycles = 0;
    max_redirect_cycles_any = 0;
    countable_redirects = 0;
    total_ops = 0;
    redirects_sampled = 0;
    last_op_edge = 0;
    stream_ops = 0;
    reset_seen = 0;
    ready = 0;
    rst_n_seen_high_prev = 0;
    $readmemh("tests/cases/ops.hex", ops_file);
    $readmemh("tests/cases/classes.hex", classes_file);
    check_files();
    ready = 1;
  end

  // the expected-op files must be whole and agree with each other
  task automatic check_files();
    int bad;
    int window_bad;
    int counts [3];
    bad = 0;
    for (int i = 0; i < WORDS; i++) begin
      op_t op;
      op = op_t'(ops_file[i][OP_BITS-1:0]);
      if ($isunknown(ops_file[i]) || $isunknown(classes_file[i]) || op.pc != i[10:0]
          || classes_file[i] != {2'b00, op.op_class} || op.op_class == CLASS_EMPTY) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("tests/cases: word %0d has op %028x and class %0h (pc must be %03x, class the op's)",
                         i, ops_file[i], classes_file[i], i[10:0]));
      end
    end
    if (bad > 0)
      fail($sformatf("tests/cases: %0d of %0d words are missing or inconsistent", bad, WORDS));

    // the workload region must allow six ops a cycle
    window_bad = 0;
    for (int i = 0; i + 6 <= 16'h4000 / 4; i++) begin
      counts = '{0, 0, 0};
      for (int j = 0; j < 6; j++)
        if (classes_file[i+j] < 3)
          counts[classes_file[i+j]]++;
      if (counts[0] > 4 || counts[1] > 4 || counts[2] > 2)
        window_bad++;
    end
    if (window_bad > 0)
      fail($sformatf("tests/cases: %0d windows of six instructions in 0x0000-0x3FFF exceed 4 int, 4 fp, 2 br",
                     window_bad));
  endtask

  function automatic bit streaming();
    return mode == STREAM_RUN;
  endfunction

  function automatic bit parked();
    return mode == STREAM_DEAD;
  endfunction

  function automatic logic [1:0] class_at(input logic [63:0] address);
    return classes_file[address[15:2]][1:0];
  endfunction

  function automatic op_t op_at(input logic [63:0] address);
    return op_t'(ops_file[address[15:2]][OP_BITS-1:0]);
  endfunction

  function automatic bit contiguous(input int valid_bits);
    return ((valid_bits + 1) & valid_bits) == 0;
  endfunction

  function automatic int count_ones(input int valid_bits);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++)
      n += (valid_bits >> i) & 1;
    return n;
  endfunction

  function automatic string port_values();
    return {port_text("int", int'(disp_int_valid), 4, disp_int_op), port_text("fp", int'(disp_fp_valid), 4, disp_fp_op),
            port_text("br", int'(disp_br_valid), 2, {220'd0, disp_br_op})};
  endfunction

  // an op at the port is never empty and sits in a slot of its own class
  function automatic void check_slot(input logic valid, input op_t op, input op_class_e slot_class,
                                     input string name, input int k);
    if (valid !== 1'b1)
      return;
    if (op.op_class == CLASS_EMPTY)
      fail($sformatf("edge %0d: %s slot %0d holds an empty op; empty ops are popped without a slot\n%s", edge_count,
                     name, k, port_values()));
    else if (op.op_class != slot_class)
      fail($sformatf("edge %0d: %s slot %0d holds a %s op\n%s", edge_count, name, k, class_name(op.op_class),
                     port_values()));
  endfunction

  function automatic string port_text(input string name, input int valid_bits, input int slots,
                                      input logic [439:0] ops);
    string s;
    s = "";
    for (int k = 0; k < slots; k++)
      if ((valid_bits >> k) & 1)
        s = {s, $sformatf(" %s%0d=%s", name, k, op_text(op_t'(ops[OP_BITS*k +: OP_BITS]))), "\n"};
    return s;
  endfunction

  always @(posedge clk) begin
    int n_int;
    int n_fp;
    int n_br;
    int n;
    int taken [3];
    bit flush_edge;
    bit order_bad;
    op_t got;
    op_t expected;

    // stream changes that take effect at this edge
    flush_edge = 0;
    while (changes.size() > 0 && changes[0].at <= edge_count) begin
      change_t c;
      c = changes.pop_front();
      if (c.is_reset) begin
        mode = STREAM_IDLE;
        latency_open = 0;
      end
      else begin
        mode = (c.address[63:43] != 0) ? STREAM_FAULT : STREAM_RUN;
        next_address = c.address;
        stream_start = c.address;
        stream_ops = 0;
        latency_open = 1;
        latency_from = c.sampled;
        latency_countable = c.countable;
        latency_address = c.address;
        flush_edge = 1;
      end
    end

    n_int = 0;
    n_fp = 0;
    n_br = 0;
    if (reset_seen && ready) begin
      if ($isunknown({disp_int_valid, disp_fp_valid, disp_br_valid}))
        fail($sformatf("edge %0d: dispatch valid bits unknown (int %b fp %b br %b)", edge_count,
                       disp_int_valid, disp_fp_valid, disp_br_valid));
      n_int = count_ones(int'(disp_int_valid));
      n_fp = count_ones(int'(disp_fp_valid));
      n_br = count_ones(int'(disp_br_valid));
    end
    n = n_int + n_fp + n_br;

    if (n > 0) begin
      for (int k = 0; k < 4; k++) begin
        check_slot(disp_int_valid[k], op_t'(disp_int_op[OP_BITS*k +: OP_BITS]), CLASS_INT, "int", k);
        check_slot(disp_fp_valid[k], op_t'(disp_fp_op[OP_BITS*k +: OP_BITS]), CLASS_FP, "fp", k);
      end
      for (int k = 0; k < 2; k++)
        check_slot(disp_br_valid[k], op_t'(disp_br_op[OP_BITS*k +: OP_BITS]), CLASS_BR, "br", k);
      if (!contiguous(int'(disp_int_valid)) || !contiguous(int'(disp_fp_valid)) || !contiguous(int'(disp_br_valid)))
        fail($sformatf("edge %0d: slot valids int %b fp %b br %b are not filled from slot 0; the k-th op of a class in a cycle goes to slot k\n%s",
                       edge_count, disp_int_valid, disp_fp_valid, disp_br_valid, port_values()));
      if (flush_edge)
        fail($sformatf("edge %0d: ops at the port in the cycle after the flush edge (redirect sampled at edge %0d); dispatch loads no slot at edge 1 of a redirect\n%s",
                       edge_count, latency_from, port_values()));
      if (!rst_n_seen_high_prev)
        fail($sformatf("edge %0d: ops at the port while the core was in reset\n%s", edge_count, port_values()));
      if (n > DISPATCH_WIDTH)
        fail($sformatf("edge %0d: %0d ops dispatched in one cycle, at most six\n%s", edge_count, n, port_values()));

      case (mode)
        STREAM_IDLE: begin
          fail($sformatf("edge %0d: ops dispatched with no redirect since reset\n%s", edge_count, port_values()));
        end
        STREAM_DEAD: begin
          fail($sformatf("edge %0d: ops dispatched after the access-fault op of the redirect to %016x; fetch must idle until the next redirect\n%s",
                         edge_count, stream_start, port_values()));
        end
        STREAM_FAULT: begin
          got = op_t'(disp_int_op[0 +: OP_BITS]);
          expected = fault_op(stream_start);
          if (n != 1 || n_int != 1 || got !== expected)
            fail($sformatf("edge %0d: the redirect to %016x (bits 63:43 not zero) must dispatch exactly one access-fault op %s in int slot 0, got\n%s",
                           edge_count, stream_start, op_text(expected), port_values()));
          mode = STREAM_DEAD;
        end
        STREAM_RUN: begin
          taken = '{0, 0, 0};
          order_bad = 0;
          for (int j = 0; j < n; j++) begin
            logic [63:0] address;
            logic [1:0] expected_class;
            int slot;
            address = next_address + 64'(4 * j);
            expected_class = class_at(address);
            expected = op_at(address);
            slot = taken[expected_class];
            if ((expected_class == CLASS_INT && slot >= n_int) || (expected_class == CLASS_FP && slot >= n_fp)
                || (expected_class == CLASS_BR && slot >= n_br)) begin
              order_bad = 1;
              break;
            end
            case (expected_class)
              CLASS_INT: got = op_t'(disp_int_op[OP_BITS*slot +: OP_BITS]);
              CLASS_FP:  got = op_t'(disp_fp_op[OP_BITS*slot +: OP_BITS]);
              default:   got = op_t'(disp_br_op[OP_BITS*slot +: OP_BITS]);
            endcase
            taken[expected_class]++;
            if (got !== expected) begin
              fail($sformatf("edge %0d: %s slot %0d holds %s, expected the op at %016x %s (program order from the redirect to %016x, %0d ops of it dispatched before this cycle)\n%s",
                             edge_count, class_name(expected_class), slot, op_text(got), address, op_text(expected),
                             stream_start, stream_ops, port_values()));
              break;
            end
          end
          if (order_bad || taken[0] != n_int || taken[1] != n_fp || taken[2] != n_br)
            fail($sformatf("edge %0d: the %0d ops at the port (int %0d fp %0d br %0d) are not the next %0d in program order from %016x; the next classes are %s. Dispatch stops at the first op it cannot take\n%s",
                           edge_count, n, n_int, n_fp, n_br, n, next_address, next_classes(next_address, n + 2),
                           port_values()));
          next_address = next_address + 64'(4 * n);
          stream_ops += n;
        end
        default: ;
      endcase

      if (latency_open) begin
        int cycles;
        cycles = int'(edge_count - latency_from);
        if (cycles > max_redirect_cycles_any)
          max_redirect_cycles_any = cycles;
        if (latency_countable) begin
          countable_redirects++;
          if (cycles > max_redirect_cycles)
            max_redirect_cycles = cycles;
          if (cycles > 8)
            fail($sformatf("edge %0d: first op of the redirect to %016x (sampled at edge %0d, a hit with credit) reached the receiver after %0d edges; the bound is 8",
                           edge_count, latency_address, latency_from, cycles));
        end
        latency_open = 0;
      end
      last_op_edge <= edge_count;
      if (trace_on)
        $display("edge %0d: %0d ops (int %0d fp %0d br %0d) from %016x", edge_count, n, n_int, n_fp, n_br,
                 next_address - 64'(4 * n));
    end

    total_ops <= total_ops + longint'(n);

    // a redirect takes effect for ops sampled two edges later, a reset for the next edge
    if (rst_n === 1'b0) begin
      changes.push_back('{at: edge_count + 1, sampled: edge_count, is_reset: 1, address: '0, countable: 0});
      reset_seen = 1;
    end
    else if (redir_valid === 1'b1 && reset_seen) begin
      changes.push_back('{at: edge_count + 2, sampled: edge_count, is_reset: 0, address: redir_addr,
                          countable: redir_countable});
      if (trace_on) begin
        string note;
        note = "";
        if (redir_countable)
          note = " (hit with credit)";
        $display("edge %0d: redirect to %016x%s", edge_count, redir_addr, note);
      end
      redirects_sampled <= redirects_sampled + 1;
    end
    rst_n_seen_high_prev = (rst_n === 1'b1);
  end

  function automatic string next_classes(input logic [63:0] address, input int n);
    string s;
    s = "";
    for (int j = 0; j < n; j++) begin
      if (j > 0)
        s = {s, " "};
      s = {s, class_name(class_at(address + 64'(4 * j)))};
    end
    return s;
  endfunction

endmodule
