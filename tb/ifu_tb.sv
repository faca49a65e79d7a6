// Self-checking top-level testbench: one run per +test=NAME

module ifu_tb;
  import ifu_pkg::*;
  import ifu_tb_pkg::*;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [63:0] FAULT_ADDRESS = 64'hFEED_0000_0000_1ABC;
  localparam int          WATCHDOG_CYCLES = 60000;
  localparam logic [31:0] LOG_OVERFLOW = 32'h0000_8000;
  // ID of release 2.0 (interface, section Registers), kept apart from the RTL's constants
  localparam logic [31:0] ID_VALUE = 32'h4946_5540;

  // A line that misses at its group's compare takes its miss entry in the way-select cycle, which ends at
  // edge 3 of a redirect's own group (specification, section Pipeline), and that is the cycle in which a
  // tag error is counted. Its request is first seen on miss_valid two edges after that cycle ends, or at
  // the edge after the request ahead of it transfers (interface, section Miss request and refill). The
  // aimed parity runs place the count of L at edge 3 of their redirect and check both figures at the miss
  // port (check_request_lag), so that a change of the lag fails there and does not move their aim.
  localparam longint      COMPARE_EDGE = 3;
  localparam longint      REQUEST_LAG = 2;

  // clock, and the delay after an edge at which the bench changes inputs
  real             period_ns;
  real             skew_ns;
  logic            clk;
  longint unsigned edge_count = 0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 10.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // design ports
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         redir_valid;
  logic [63:0]  redir_addr;
  logic         redir_countable;
  logic         refill_valid;
  logic [255:0] refill_data;
  logic [7:0]   refill_set;
  logic [1:0]   refill_way;
  logic         refill_ready;
  logic         miss_valid;
  logic [42:5]  miss_addr;
  logic [1:0]   miss_way;
  logic         miss_ready;
  logic [3:0]   disp_int_valid;
  logic [439:0] disp_int_op;
  logic [3:0]   disp_fp_valid;
  logic [439:0] disp_fp_op;
  logic [1:0]   disp_br_valid;
  logic [219:0] disp_br_op;
  logic [2:0]   credit_int;
  logic [2:0]   credit_fp;
  logic [1:0]   credit_br;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;

  ifu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .redir_valid    (redir_valid),
    .redir_addr     (redir_addr),
    .refill_valid   (refill_valid),
    .refill_data    (refill_data),
    .refill_set     (refill_set),
    .refill_way     (refill_way),
    .refill_ready   (refill_ready),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .miss_way       (miss_way),
    .miss_ready     (miss_ready),
    .disp_int_valid (disp_int_valid),
    .disp_int_op    (disp_int_op),
    .disp_fp_valid  (disp_fp_valid),
    .disp_fp_op     (disp_fp_op),
    .disp_br_valid  (disp_br_valid),
    .disp_br_op     (disp_br_op),
    .credit_int     (credit_int),
    .credit_fp      (credit_fp),
    .credit_br      (credit_br),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .axi_phase      (axi_phase)
  );

  ifu_tb_l2 u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_count   (edge_count),
    .miss_valid   (miss_valid),
    .miss_addr    (miss_addr),
    .miss_way     (miss_way),
    .miss_ready   (miss_ready),
    .refill_valid (refill_valid),
    .refill_data  (refill_data),
    .refill_set   (refill_set),
    .refill_way   (refill_way),
    .refill_ready (refill_ready)
  );

  ifu_tb_credit u_credit (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_count     (edge_count),
    .disp_int_valid (disp_int_valid),
    .disp_fp_valid  (disp_fp_valid),
    .disp_br_valid  (disp_br_valid),
    .credit_int     (credit_int),
    .credit_fp      (credit_fp),
    .credit_br      (credit_br)
  );

  ifu_tb_scoreboard u_score (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_count      (edge_count),
    .redir_valid     (redir_valid),
    .redir_addr      (redir_addr),
    .redir_countable (redir_countable),
    .disp_int_valid  (disp_int_valid),
    .disp_int_op     (disp_int_op),
    .disp_fp_valid   (disp_fp_valid),
    .disp_fp_op      (disp_fp_op),
    .disp_br_valid   (disp_br_valid),
    .disp_br_op      (disp_br_op)
  );

  ifu_tb_axi u_axi (
    .clk        (clk),
    .rst_n      (rst_n),
    .aresetn    (s_axi_aresetn),
    .axi_phase  (axi_phase),
    .edge_count (edge_count),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  // edge after which no invalidation walk can be running
  longint unsigned walk_quiet_until;

  // way of the last miss into a full set, for the round-robin check
  int              last_victim;

  // clk edges that are rising edges of axi_clk
  bit              axi_edge_at [longint unsigned];

  // edges from the redirect to the count of L in a tag pair, measured by the first pair run
  longint          pair_count_delay;
  bit              pair_phase_seen [2];

  // the edge that sampled the last redirect
  longint unsigned redirect_edge;

  // phase output and reset order at the AXI port
  logic            phase_prev;
  bit              rst_n_prev;
  bit              aresetn_prev;
  int              axi_edges_since_core_reset;
  bit              checks_on;

  initial begin
    walk_quiet_until = '1;
    last_victim = -1;
    phase_prev = 1'b0;
    rst_n_prev = 0;
    aresetn_prev = 0;
    axi_edges_since_core_reset = 0;
    checks_on = 0;
    pair_count_delay = -1;
    pair_phase_seen = '{0, 0};
  end

  always @(posedge clk)
    if (axi_phase === 1'b1)
      axi_edge_at[edge_count] = 1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n_prev && axi_phase !== 1'b0)
        fail($sformatf("edge %0d: axi_phase is %b in the cycle after a core reset edge; the phase register resets to 0",
                       edge_count, axi_phase));
      else if (rst_n_prev && axi_phase !== ~phase_prev)
        fail($sformatf("edge %0d: axi_phase %b did not toggle (was %b)", edge_count, axi_phase, phase_prev));
    end

    // the AXI reset may end only two axi_clk edges after the core reset ends
    if (s_axi_aresetn === 1'b1 && !aresetn_prev && checks_on && axi_edges_since_core_reset < 2)
      fail($sformatf("edge %0d: s_axi_aresetn released %0d axi_clk edges after rst_n rose; it must stay low for two",
                     edge_count, axi_edges_since_core_reset));
    if (rst_n !== 1'b1)
      axi_edges_since_core_reset = 0;
    else if (axi_phase === 1'b1)
      axi_edges_since_core_reset++;

    if (checks_on && (s_axi_aresetn === 1'b1) && $isunknown(scan_out))
      fail($sformatf("edge %0d: scan_out unknown", edge_count));
    phase_prev = axi_phase;
    rst_n_prev = (rst_n === 1'b1);
    aresetn_prev = (s_axi_aresetn === 1'b1);
  end

  // watchdog
  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  //------------------------------------------------------------------
  // helpers

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // A redirect counts toward the latency figure when its line is in the cache and credits flow. A group
  // whose L+1 slots carry a parity error is dropped and replayed, so that case does not count either.
  task automatic redirect(input logic [63:0] address);
    bit countable;
    countable = (address[63:43] == 0) && u_l2.line_resident(address[42:5]) && u_credit.all_free()
                && edge_count > walk_quiet_until && rst_n === 1'b1
                && !(address[4:2] != 0 && u_l2.line_poisoned(address[42:5] + 38'd1));
    #(skew_ns);
    redir_valid = 1'b1;
    redir_addr = address;
    redir_countable = countable;
    @(posedge clk);
    redirect_edge = edge_count;
    #(skew_ns);
    redir_valid = 1'b0;
    redir_countable = 1'b0;
  endtask

  function automatic string state_text();
    return $sformatf("stream at %016x (mode %0d), last op at edge %0d, L2 holds %0d requests (%0d live), queues int %0d fp %0d br %0d",
                     u_score.next_address, int'(u_score.mode), u_score.last_op_edge, u_l2.requests.size(),
                     u_l2.outstanding(), u_credit.occupancy[0], u_credit.occupancy[1], u_credit.occupancy[2]);
  endfunction

  task automatic run_to(input logic [63:0] address, input int timeout);
    int n;

    // a redirect just sent is not in the scoreboard yet
    while (u_score.changes.size() > 0)
      @(posedge clk);
    n = 0;
    while (!(u_score.streaming() && u_score.next_address >= address)) begin
      @(posedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("edge %0d: the op stream did not reach %016x within %0d cycles: %s", edge_count, address,
                       timeout, state_text()));
        break;
      end
    end
  endtask

  // send fetch to an access-fault address, after which it idles
  task automatic park(input logic [63:0] address = FAULT_ADDRESS);
    int n;
    redirect(address);

    // the scoreboard takes a redirect two edges after it is sampled
    cycles(3);
    n = 0;
    while (!u_score.parked()) begin
      @(posedge clk);
      n++;
      if (n > 200) begin
        fail($sformatf("edge %0d: no access-fault op after the redirect to %016x: %s", edge_count, address,
                       state_text()));
        break;
      end
    end
    cycles(4);
  endtask

  // wait until the L2 has nothing left to return except held requests
  task automatic settle(input int timeout = 2000);
    int n;
    n = 0;
    while (1) begin
      bit pending;
      pending = 0;
      foreach (u_l2.requests[i])
        if (!u_l2.requests[i].held)
          pending = 1;
      if (!pending)
        break;
      @(posedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("edge %0d: refills not taken within %0d cycles (refill_valid %b refill_ready %b): %s",
                       edge_count, timeout, refill_valid, refill_ready, state_text()));
        break;
      end
    end
    cycles(4);
  endtask

  task automatic wait_request(input logic [63:0] address, input int timeout = 300);
    int n;
    n = 0;
    while (!u_l2.has_request(address[42:5])) begin
      @(posedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("edge %0d: no miss request for line %011x within %0d cycles: %s", edge_count,
                       {address[42:5], 5'b0}, timeout, state_text()));
        break;
      end
    end
  endtask

  task automatic wait_refilled(input logic [63:0] address, input int timeout = 300);
    int n;
    n = 0;
    while (u_l2.has_request(address[42:5])) begin
      @(posedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("edge %0d: the refill of line %011x was not taken within %0d cycles", edge_count,
                       {address[42:5], 5'b0}, timeout));
        break;
      end
    end
  endtask

  // fill lines by running the stream over them, then park
  task automatic warm(input logic [63:0] from, input logic [63:0] to, input int timeout = 60000);
    u_credit.set_all(CREDIT_FREE);
    redirect(from);
    run_to(to, timeout);
    park();
    settle();
  endtask

  // run the stream to just before line stop, holding its request back, so that the lines before it are filled
  task automatic fill_before(input logic [63:0] from, input logic [63:0] stop, input int timeout = 20000);
    int n;
    u_l2.hold_new = 1;
    redirect(from);
    n = 0;
    while (!(u_l2.has_request(stop[42:5]) && u_score.streaming() && u_score.next_address >= {stop[63:5], 5'b0})) begin
      foreach (u_l2.requests[i])
        if (u_l2.requests[i].held && u_l2.requests[i].line != stop[42:5]) begin
          u_l2.requests[i].held = 0;
          u_l2.requests[i].due = edge_count;
        end
      @(posedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("edge %0d: the stream from %016x did not reach line %011x: %s", edge_count, from, stop,
                       state_text()));
        break;
      end
    end
    park();
    foreach (u_l2.requests[i])
      if (u_l2.requests[i].line != stop[42:5]) begin
        u_l2.requests[i].held = 0;
        u_l2.requests[i].due = edge_count;
      end
    settle();
  endtask

  //------------------------------------------------------------------
  // register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                           input int order = 0, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit walk;
    walk = (address == REG_CTRL && data[3:0] != 4'hF) || (address == REG_INVALIDATE && data[0]);
    if (walk)
      walk_quiet_until = '1;
    u_axi.write(address, data, strobe, order, response);
    if (response !== expected)
      fail($sformatf("edge %0d: write of %08x to %03x answered %b, expected %b", edge_count, data, address, response,
                     expected));
    if (response === OKAY) begin
      if (walk) begin
        u_l2.walk_started();
        walk_quiet_until = edge_count + 128 + 48;
      end
      if (address == REG_CTRL)
        u_l2.set_way_disable(data[3:0]);
      if (address == REG_PARITY_INJECT)
        u_l2.arm_poison(data);
    end
    else if (walk)
      walk_quiet_until = edge_count;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expected)
      fail($sformatf("edge %0d: read of %03x answered %b, expected %b", edge_count, address, response, expected));
    if ($isunknown(data))
      fail($sformatf("edge %0d: read of %03x returned unknown bits %08x", edge_count, address, data));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what, input logic [1:0] response = OKAY);
    logic [31:0] data;
    reg_read(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("edge %0d: register %03x reads %08x, expected %08x under mask %08x (%s)", edge_count, address,
                     data, expected, mask, what));
  endtask

  task automatic wait_walk(input int timeout = 2000);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      reg_read(REG_STATUS, status);
      n++;
      if (n > timeout / 4) begin
        fail($sformatf("edge %0d: STATUS walk busy did not clear", edge_count));
        break;
      end
    end while (status[0]);
  endtask

  // dispatch stopped with credits held: the head's class must have used every credit
  task automatic check_stalled_on_credit(input string where);
    logic [1:0] head_class;
    head_class = u_score.class_at(u_score.next_address);
    if (u_credit.occupancy[head_class] != u_credit.depth[head_class])
      fail($sformatf("edge %0d: %s: dispatch stopped at %016x (%s) with %0d of %0d %s credits used; it stops only at an op without credit",
                     edge_count, where, u_score.next_address, class_name(head_class), u_credit.occupancy[head_class],
                     u_credit.depth[head_class], class_name(head_class)));
  endtask

  function automatic logic [63:0] find_class(input logic [63:0] from, input logic [1:0] wanted);
    for (int i = 0; i < 256; i++)
      if (u_score.class_at(from + 64'(4 * i)) == wanted)
        return from + 64'(4 * i);
    return from;
  endfunction

  //------------------------------------------------------------------
  // resets

  // the bench side of the walk that follows a core reset
  function automatic void expect_walk();
    u_l2.walk_started();
    walk_quiet_until = edge_count + 128 + 48;
  endfunction

  // an AXI reset leaves no way disabled and no fault armed
  function automatic void expect_axi_reset();
    u_l2.set_way_disable(4'h0);
    u_l2.poison_armed = 0;
  endfunction

  task automatic power_on();
    int axi_edges;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    redir_valid = 1'b0;
    redir_addr = '0;
    redir_countable = 1'b0;
    u_axi.skew_ns = skew_ns;
    cycles(8);
    #(skew_ns);
    rst_n = 1'b1;
    checks_on = 1;
    axi_edges = 0;
    while (axi_edges < 2) begin
      @(posedge clk);
      if (axi_phase === 1'b1)
        axi_edges++;
    end
    #(skew_ns);
    s_axi_aresetn = 1'b1;
    expect_walk();
    u_axi.axi_edge();
  endtask

  //------------------------------------------------------------------
  // runs

  task automatic test_workload();
    longint unsigned ops_cleared;
    longint unsigned ops_start;
    longint unsigned edge_start;
    longint unsigned ops_end;
    longint unsigned edge_end;
    logic [31:0] groups;
    logic [31:0] written;
    logic [31:0] dispatched;
    logic [31:0] groups_later;
    int dispatch_per_kcycle;
    int fetch_per_kcycle;

    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    warm(64'h0000, 64'h3E00);

    // a hit stream from the start of the workload, credits returned every cycle
    reg_write(REG_GROUPS, 0);
    reg_write(REG_WRITTEN, 0);
    reg_write(REG_DISPATCHED, 0);
    cycles(4);
    ops_cleared = u_score.total_ops;
    redirect(64'h0000);
    cycles(24);
    ops_start = u_score.total_ops;
    edge_start = edge_count;
    cycles(600);
    ops_end = u_score.total_ops;
    edge_end = edge_count;
    dispatch_per_kcycle = int'((ops_end - ops_start) * 1000 / (edge_end - edge_start));

    // stop by holding credits, so that every issued group is written
    u_credit.set_all(CREDIT_HOLD);
    cycles(80);
    check_stalled_on_credit("workload end");
    reg_read(REG_GROUPS, groups);
    reg_read(REG_WRITTEN, written);
    reg_read(REG_DISPATCHED, dispatched);
    fetch_per_kcycle = (groups == 0) ? 0 : int'(longint'(written) * 1000 / longint'(groups));
    if (longint'(dispatched) != longint'(u_score.total_ops - ops_cleared))
      fail($sformatf("edge %0d: DISPATCHED reads %0d, the port showed %0d ops since it was cleared", edge_count,
                     dispatched, u_score.total_ops - ops_cleared));
    cycles(20);
    reg_read(REG_GROUPS, groups_later);
    if (groups_later != groups)
      fail($sformatf("edge %0d: GROUPS grew from %0d to %0d with the buffer full and dispatch held", edge_count, groups,
                     groups_later));

    $display("FIGURE dispatch_per_kcycle %0d", dispatch_per_kcycle);
    $display("FIGURE fetch_per_kcycle %0d", fetch_per_kcycle);
    $display("workload: %0d ops over edges %0d to %0d; %0d groups wrote %0d instructions", ops_end - ops_start,
             edge_start, edge_end, groups, written);
    if (dispatch_per_kcycle < 6000)
      fail($sformatf("dispatch_per_kcycle %0d over a steady hit stream with credits returned; six ops a cycle gives 6000",
                     dispatch_per_kcycle));
    if (fetch_per_kcycle < 8000)
      fail($sformatf("fetch_per_kcycle %0d (%0d instructions written by %0d issued groups); every issued group of a hit stream writes eight",
                     fetch_per_kcycle, written, groups));

    u_credit.set_all(CREDIT_FREE);
    run_to(64'h3C00, 4000);
    park();
    redirect(64'h0124);
    run_to(64'h0200, 200);
    park();
  endtask

  task automatic test_redirect();
    logic [31:0] held;
    warm(64'h0000, 64'h2400);

    // every offset, from idle
    for (int offset = 0; offset < 8; offset++) begin
      redirect(64'h0400 + 64'(offset * 'h44));
      cycles(30);
    end
    park();

    // an access fault at every offset, from bit 43 alone and from bit 63
    for (int offset = 0; offset < 8; offset++)
      park(((offset % 2 == 0) ? 64'h0000_0800_0000_0000 : 64'h8000_0000_0000_0000) + 64'h1A00
           + 64'(offset * 'h44));

    // show that a steady stream fills the buffer and holds fetch
    reg_write(REG_HOLD_CYCLES, 0);
    redirect(64'h0100);
    cycles(200);
    park();
    reg_read(REG_HOLD_CYCLES, held);
    $display("redirect: fetch held by buffer room in %0d of about 200 streaming cycles", held);
    if (held < 25)
      fail($sformatf("HOLD_CYCLES reads %0d after 200 cycles of a hit stream at six ops a cycle; fetch at eight a cycle must be held about one cycle in four",
                     held));

    // into a full buffer at each phase of the hold pattern, each offset
    for (int phase = 0; phase < 8; phase++)
      for (int offset = 0; offset < 8; offset++) begin
        int k;
        k = phase * 8 + offset;
        redirect(64'h0100 + 64'((k % 16) * 'h40));
        cycles(60 + phase);
        redirect(64'h1000 + 64'(k * 'h40) + 64'(4 * offset));
        cycles(16);
      end
    park();

    // into a buffer held full by credits, returned with the redirect
    u_credit.set_all(CREDIT_HOLD);
    redirect(64'h0200);
    cycles(60);
    check_stalled_on_credit("redirect into a held buffer");
    u_credit.set_all(CREDIT_FREE);
    cycles(1);
    redirect(64'h1804);
    run_to(64'h1900, 200);
    park();

    // slot 7 of a hit line whose next line is missing
    u_l2.hold_new = 1;
    redirect(64'h5000);
    wait_request(64'h5000);
    cycles(20);
    u_l2.release_line(64'h5000 >> 5);
    run_to(64'h5020, 300);
    park();
    if (!u_l2.line_resident(64'h5000 >> 5) || u_l2.line_resident(64'h5020 >> 5))
      fail("setup: line 5000 must be filled and line 5020 missing");
    redirect(64'h501C);
    cycles(20);
    if (u_score.next_address != 64'h5020)
      fail($sformatf("edge %0d: after a redirect to slot 7 of line 5000 with line 5020 held in the L2, the stream is at %016x; only 501C can dispatch",
                     edge_count, u_score.next_address));
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(64'h5100, 600);
    park();
    settle();

    // slot 7 of a hit line whose next line is neither in the cache nor requested: with one way enabled,
    // line 7820 evicts line 5820 from their shared set
    reg_write(REG_CTRL, 32'hE);
    wait_walk();
    warm(64'h5800, 64'h5840);
    warm(64'h7820, 64'h7840);
    if (!u_l2.line_resident(64'h5800 >> 5) || u_l2.line_resident(64'h5820 >> 5) || u_l2.busy())
      fail("setup: line 5800 must be filled, line 5820 evicted and nothing outstanding");
    redirect(64'h581C);
    run_to(64'h5900, 600);
    park();
    settle();
    reg_write(REG_CTRL, 32'h0);
    wait_walk();
  endtask

  task automatic test_fill();
    logic [1:0] held_class;
    logic [63:0] target;
    logic [31:0] base_written;
    logic [31:0] base_groups;
    logic [31:0] value;
    logic [31:0] groups;
    logic [31:0] hold_first;
    logic [31:0] hold_second;
    longint unsigned ops_before;
    longint unsigned redirect_edge;
    int written_at [int];
    int expected_total;
    int first;
    int last;
    int write_cycles;

    expected_total = 8 * (BUFFER_ROWS + 2);
    warm(64'h0000, 64'h1800);

    // use up the credits of the class at the head of the stream
    u_credit.set_all(CREDIT_HOLD);
    redirect(64'h0000);
    cycles(60);
    check_stalled_on_credit("fill set-up");
    held_class = u_score.class_at(u_score.next_address);

    // Every round fills the empty buffer from a redirect in the same way, so WRITTEN depends only on the
    // edges since the redirect. A read takes eight edges, and each round starts its reads one edge later
    // than the one before, so that the rounds together sample every edge of the fill.
    for (int round = 0; round < 8; round++) begin
      target = find_class(64'h0400 + 64'(round * 'h100), held_class);
      reg_read(REG_WRITTEN, base_written);
      reg_read(REG_GROUPS, base_groups);
      ops_before = u_score.total_ops;
      u_axi.axi_edge();
      cycles(round % 2);
      redirect(target);
      redirect_edge = edge_count - 1;
      cycles(2 * (round / 2));
      for (int i = 0; i < 5; i++) begin
        int since_redirect;
        reg_read(REG_WRITTEN, value);
        since_redirect = int'(u_axi.last_ar_edge - redirect_edge);
        if (written_at.exists(since_redirect) && written_at[since_redirect] != int'(value - base_written))
          fail($sformatf("edge %0d: WRITTEN read %0d edges after the redirect to %016x grew by %0d, and by %0d in an earlier round",
                         edge_count, since_redirect, target, value - base_written, written_at[since_redirect]));
        written_at[since_redirect] = int'(value - base_written);
      end
      cycles(16);
      reg_read(REG_WRITTEN, value);
      reg_read(REG_GROUPS, groups);

      if (u_score.total_ops != ops_before)
        fail($sformatf("edge %0d: %0d ops dispatched after the redirect to %016x although its first op (%s) has no credit",
                       edge_count, u_score.total_ops - ops_before, target, class_name(held_class)));
      if (int'(value - base_written) != expected_total)
        fail($sformatf("edge %0d: the empty buffer took %0d instructions with dispatch held, expected %0d (BUFFER_ROWS %0d rows and two window entries in each of eight columns)",
                       edge_count, value - base_written, expected_total, BUFFER_ROWS));
      if (int'(groups - base_groups) != BUFFER_ROWS + 2)
        fail($sformatf("edge %0d: %0d groups issued to fill the empty buffer, expected %0d", edge_count,
                       groups - base_groups, BUFFER_ROWS + 2));
    end
    $display("fill: WRITTEN against edges since the redirect %p", written_at);

    // eight instructions in every cycle from the first write to the last
    first = -1;
    last = -1;
    foreach (written_at[d]) begin
      if (first < 0 && written_at[d] > 0)
        first = d;
      if (last < 0 && written_at[d] >= expected_total)
        last = d;
    end
    write_cycles = 0;
    if (first < 1 || last < 0)
      fail($sformatf("edge %0d: the samples of WRITTEN do not show the fill from start to end", edge_count));
    else begin
      for (int d = first - 1; d < last; d++) begin
        if (!written_at.exists(d) || !written_at.exists(d + 1)) begin
          fail($sformatf("edge %0d: WRITTEN was not sampled %0d edges after the redirect", edge_count,
                         written_at.exists(d) ? d + 1 : d));
          break;
        end
        if (written_at[d + 1] - written_at[d] != 8) begin
          fail($sformatf("edge %0d: WRITTEN grew by %0d from %0d to %0d edges after the redirect, in the middle of the fill; eight instructions a cycle give 8",
                         edge_count, written_at[d + 1] - written_at[d], d, d + 1));
          break;
        end
        write_cycles++;
      end
    end
    $display("FIGURE fill_write_cycles %0d", write_cycles);

    // fetch stays held while the buffer is full
    reg_read(REG_HOLD_CYCLES, hold_first);
    cycles(20);
    reg_read(REG_HOLD_CYCLES, hold_second);
    if (hold_second <= hold_first)
      fail($sformatf("edge %0d: HOLD_CYCLES stayed at %0d with the buffer full", edge_count, hold_second));

    // the held stream resumes in order once credits come back
    u_credit.set_all(CREDIT_FREE);
    run_to(target + 64'h200, 400);
    park();
    redirect(64'h0808);
    run_to(64'h0900, 200);
    park();
  endtask

  task automatic test_miss();
    logic [63:0] x;
    logic [63:0] y;
    longint unsigned since;
    longint unsigned strays;
    longint unsigned dropped;
    longint unsigned stale;
    int way;

    // cold streams with varied latency, order and backpressure
    u_l2.latency_min = 2;
    u_l2.latency_max = 40;
    u_l2.random_order = 1;
    u_l2.ready_percent = 60;
    u_credit.set_all(CREDIT_RANDOM);
    redirect(64'h4014);
    run_to(64'h4C00, 30000);
    redirect(64'h1_7F3C);
    run_to(64'h1_8400, 30000);
    park();
    settle();
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    u_l2.random_order = 0;
    u_l2.ready_percent = 100;
    u_credit.set_all(CREDIT_FREE);

    // two misses in one set after a walk, refills in both orders
    reg_write(REG_INVALIDATE, 1);
    wait_walk();
    for (int order = 0; order < 2; order++) begin
      x = (order == 0) ? 64'h9100 : 64'h9200;
      y = x + 64'h4000;
      warm(x + 64'h20, x + 64'h60);
      warm(y + 64'h20, y + 64'h60);
      u_l2.hold_new = 1;
      redirect(x);
      wait_request(x);
      redirect(y);
      wait_request(y);
      cycles(10);
      park();
      if (order == 0) begin
        u_l2.release_line(y[42:5]);
        wait_refilled(y);
        u_l2.release_line(x[42:5]);
      end
      else begin
        u_l2.release_line(x[42:5]);
        wait_refilled(x);
        u_l2.release_line(y[42:5]);
      end
      u_l2.hold_new = 0;
      settle();
      redirect(x);
      run_to(x + 64'h40, 200);
      redirect(y);
      run_to(y + 64'h40, 200);
      park();
      settle();
    end

    // a redirect during a miss goes ahead, and the miss is still filled
    u_l2.latency_min = 60;
    u_l2.latency_max = 60;
    redirect(64'hA400);
    wait_request(64'hA400);
    cycles(8);
    redirect(64'h9120);
    run_to(64'h9160, 100);
    park();
    wait_refilled(64'hA400);
    settle(400);
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    redirect(64'hA400);
    run_to(64'hA420, 100);
    park();
    settle();

    // a second miss on a line already requested, and a group needing two missing lines
    u_l2.hold_new = 1;
    redirect(64'hA800);
    wait_request(64'hA800);
    cycles(6);
    redirect(64'hA808);
    cycles(12);
    redirect(64'hA81C);
    cycles(12);
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(64'hA900, 600);
    park();
    settle();

    // refills that match no request are taken and dropped
    way = u_l2.find_way(64'h9100 >> 5);
    if (way < 0)
      fail("setup: line 9100 is not in the cache picture");
    else begin
      strays = u_l2.strays_accepted;
      u_l2.inject_stray(8'h88, 2'(way), 64'hE000 >> 5);
      settle();
      if (u_l2.strays_accepted != strays + 1)
        fail("an unmatched refill was not taken");
      redirect(64'h9100);
      run_to(64'h9140, 200);
      park();
    end
    strays = u_l2.strays_accepted;
    u_l2.inject_stray(8'h98, 2'd3, 64'hE100 >> 5);
    settle();
    if (u_l2.strays_accepted != strays + 1)
      fail("an unmatched refill was not taken");
    redirect(64'hB300);
    run_to(64'hB340, 300);
    park();
    settle();

    // a refill outstanding across an invalidation walk is dropped, and the fetch asks again
    u_l2.hold_new = 1;
    redirect(64'hC400);
    wait_request(64'hC400);
    stale = longint'(u_l2.requests.size());
    dropped = u_l2.refills_dropped;
    reg_write(REG_INVALIDATE, 1);
    since = edge_count;
    u_l2.release_all();
    u_l2.hold_new = 0;
    settle(400);
    if (u_l2.refills_dropped != dropped + stale)
      fail($sformatf("edge %0d: %0d refills outstanding across the walk were taken, expected %0d", edge_count,
                     u_l2.refills_dropped - dropped, stale));
    begin
      int n;
      n = 0;
      while (u_l2.requests_for(64'hC400 >> 5, since) == 0 && n < 800) begin
        @(posedge clk);
        n++;
      end
      if (n >= 800)
        fail($sformatf("edge %0d: no new request for line C400 after the walk; its refill from before the walk is stale and the waiting fetch must ask again",
                       edge_count));
    end
    run_to(64'hC440, 800);
    park();
    settle();

    // Victims of a full set: every way enabled, way 1 disabled, and one way enabled at each distance
    // from the last victim. Then a second miss in a set whose only way is promised.
    check_round_robin(4'h0, 6);
    check_round_robin(4'h2, 6);
    for (int distance = 1; distance <= 4; distance++) begin
      check_round_robin(~(4'b0001 << ((last_victim + distance) % 4)), 1);
      check_round_robin(4'h0, 1);
    end
    check_promised_way(2'(last_victim + 1));
    reg_write(REG_CTRL, 32'h0);
    wait_walk();

    check_refill_after_redirect();
    check_wait_issues_nothing();

    // a countable hit at the end
    warm(64'h9100, 64'h9180);
    redirect(64'h9124);
    run_to(64'h9160, 100);
    park();
  endtask

  // Two refills come back to back while fetch idles, and a redirect is sampled at edge 0, lead edges
  // after the first line is taken. Returned are the first edge after edge 0 at which refill_ready is
  // high and the first at which a line is taken, -1 for none within 12 edges.
  task automatic refill_across_redirect(input logic [63:0] lines_from, input logic [63:0] target, input int lead,
                                        output int ready_edge, output int take_edge);
    int n;
    u_l2.hold_new = 1;
    redirect(lines_from);
    wait_request(lines_from);
    wait_request(lines_from + 64'h20);
    park();
    u_l2.release_all();
    u_l2.hold_new = 0;

    // the cycle at whose end the first line is taken
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(refill_valid === 1'b1 && refill_ready === 1'b1) && n < 100);
    if (n >= 100)
      fail($sformatf("edge %0d: the refill of line %011x was not taken", edge_count, lines_from));
    repeat (lead)
      @(posedge clk);
    redirect(target);

    // the cycles that end at edges 1 to 12
    ready_edge = -1;
    take_edge = -1;
    for (int k = 1; k <= 12; k++) begin
      @(negedge clk);
      if (ready_edge < 0 && refill_ready === 1'b1)
        ready_edge = k;
      if (take_edge < 0 && refill_ready === 1'b1 && refill_valid === 1'b1)
        take_edge = k;
    end
    run_to(target + 64'h40, 300);
    park();
    settle();
  endtask

  // Refill acceptance around a redirect (interface, section Miss request and refill). A line taken at
  // edge 0 or waiting in the input register at edge 0, with no write-back under way, leaves the register
  // in the flush cycle, so refill_ready is high again and the next line is taken at edge 2. A line
  // taken two edges before the redirect is written back in the redirect's cycle, and the line behind it,
  // taken at edge 0, waits for that write, so refill_ready is high again at edge 3.
  task automatic check_refill_after_redirect();
    int ready_edge;
    int take_edge;
    int slowest;
    slowest = 0;
    warm(64'h9100, 64'h9180);
    for (int lead = 0; lead < 3; lead++) begin
      refill_across_redirect(64'h5_E010 + 64'(lead * 'h1000), 64'h9104 + 64'(lead * 4), lead, ready_edge,
                             take_edge);
      $display("refill across a redirect: first line taken %0d edges before it, refill_ready high again at edge %0d, next line taken at edge %0d",
               lead, ready_edge, take_edge);
      if (lead < 2) begin
        slowest = take_edge < 0 ? 13 : take_edge > slowest ? take_edge : slowest;
        if (ready_edge != 2 || take_edge != 2)
          fail($sformatf("edge %0d: with the first line taken %0d edges before the redirect and no write-back under way, refill_ready rose at edge %0d and the next line was taken at edge %0d; both must be edge 2",
                         edge_count, lead, ready_edge, take_edge));
      end
      else if (ready_edge != 3)
        fail($sformatf("edge %0d: with a write-back under way in the redirect's cycle, refill_ready rose at edge %0d; it must be edge 3",
                       edge_count, ready_edge));
    end
    $display("FIGURE refill_after_redirect %0d", slowest);
  endtask

  // GROUPS must not move while fetch waits for a refill
  task automatic expect_no_issue(input string what);
    logic [31:0] at_start;
    logic [31:0] at_end;
    cycles(8);
    reg_read(REG_GROUPS, at_start);
    cycles(48);
    reg_read(REG_GROUPS, at_end);
    if (at_end != at_start)
      fail($sformatf("edge %0d: %s: GROUPS grew from %0d to %0d while the group waited for its refill; no group is issued in the wait",
                     edge_count, what, at_start, at_end));
  endtask

  // No group is issued while a group waits for a held refill, first of its line L, then of L+1 after L was
  // delivered. The waiting group is replayed once the line is released.
  task automatic check_wait_issues_nothing();
    if (u_l2.line_resident(64'hD400 >> 5) || u_l2.busy())
      fail("setup: line D400 must be missing and nothing outstanding");
    u_l2.hold_new = 1;
    redirect(64'hD400);
    wait_request(64'hD400);
    expect_no_issue("line D400 requested");
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(64'hD440, 300);
    park();
    settle();

    fill_before(64'hD800, 64'hD820);
    if (!u_l2.line_resident(64'hD800 >> 5) || !u_l2.has_request(64'hD820 >> 5))
      fail("setup: line D800 must be filled and line D820 held in the L2");
    redirect(64'hD810);
    expect_no_issue("group at D810 delivered, line D820 outstanding");
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(64'hD840, 300);
    park();
    settle();
  endtask

  // one miss with nothing else outstanding: line L of a group at offset 0, or line L+1 of one at offset 4
  task automatic miss_alone(input logic [63:0] line, input bit as_next, output int way);
    longint unsigned since;
    since = edge_count;
    u_l2.hold_new = 1;
    redirect(as_next ? line - 64'h10 : line);
    wait_request(line);
    park();
    u_l2.release_all();
    u_l2.hold_new = 0;
    settle();
    way = u_l2.requested_way(line[42:5], since);
  endtask

  // After a walk, fill set 51 with one line per enabled way, then miss in it again, alternately as line L
  // and as line L+1. Each victim in the full set must be the next enabled way after the last one.
  task automatic check_round_robin(input logic [3:0] disabled, input int extra);
    int enabled;
    int way;
    int expected;
    reg_write(REG_CTRL, {28'd0, disabled});
    wait_walk();
    enabled = 4 - $countones(disabled);
    for (int k = 0; k < enabled + extra; k++) begin
      logic [63:0] line;
      bit as_next;
      line = 64'h0A20 + 64'(k * 'h2000);
      as_next = (k - enabled) % 2 == 1;
      miss_alone(line, as_next, way);
      if (k < enabled)
        continue;
      if (last_victim >= 0) begin
        expected = last_victim;
        do
          expected = (expected + 1) % 4;
        while (disabled[expected]);
        if (way != expected)
          fail($sformatf("edge %0d: the miss on line %011x (as line %s) in full set 51 chose way %0d; after way %0d the round-robin victim is way %0d (disabled %b)",
                         edge_count, line, as_next ? "L+1" : "L", way, last_victim, expected, disabled));
      end
      last_victim = way;
    end
  endtask

  // With one way enabled and promised to an outstanding miss, a second miss in the same set sends nothing
  // until that refill is written, and then takes the same way.
  task automatic check_promised_way(input logic [1:0] only);
    logic [63:0] first;
    logic [63:0] second;
    longint unsigned since;
    int way;
    reg_write(REG_CTRL, {28'd0, ~(4'b0001 << only)});
    wait_walk();
    miss_alone(64'h0A20, 0, way);
    first = 64'h2A20;
    second = 64'h4A20;
    u_l2.hold_new = 1;
    redirect(first);
    wait_request(first);
    since = edge_count;
    redirect(second);
    cycles(40);
    if (u_l2.requests_for(second[42:5], since) != 0)
      fail($sformatf("edge %0d: miss request for line %011x while the only enabled way %0d of its set is promised to line %011x",
                     edge_count, second, only, first));
    u_l2.release_all();
    u_l2.hold_new = 0;
    wait_request(second);
    if (u_l2.requested_way(second[42:5], since) != int'(only))
      fail($sformatf("edge %0d: line %011x went to way %0d with only way %0d enabled", edge_count, second,
                     u_l2.requested_way(second[42:5], since), only));
    run_to(second + 64'h20, 400);
    park();
    settle();
    last_victim = int'(only);
  endtask

  // PARITY_LOG holding one error, overflow clear
  function automatic logic [31:0] log_entry(input logic [63:0] line, input bit tag, input logic [2:0] slot,
                                            input int way);
    return {17'd0, line[12:5], 2'(way), tag ? 3'd0 : slot, tag, 1'b1};
  endfunction

  function automatic string log_text(input logic [31:0] log);
    if (!log[0])
      return $sformatf("empty, overflow %b", log[15]);
    return $sformatf("%s set %02x way %0d%s, overflow %b", log[1] ? "tag" : "instruction", log[14:7], log[6:5],
                     log[1] ? "" : $sformatf(" slot %0d", log[4:2]), log[15]);
  endfunction

  // exact PARITY_LOG, slot field ignored for a tag error
  function automatic void check_log(input logic [31:0] log, input logic [31:0] expected, input string what);
    logic [31:0] mask;
    mask = expected[1] ? ~32'h1C : 32'hFFFF_FFFF;
    if ((log & mask) !== (expected & mask))
      fail($sformatf("edge %0d: %s: PARITY_LOG reads %08x (%s), expected %08x (%s)", edge_count, what, log,
                     log_text(log), expected, log_text(expected)));
  endfunction

  task automatic expect_log(input logic [31:0] expected, input string what);
    logic [31:0] log;
    reg_read(REG_PARITY_LOG, log);
    check_log(log, expected, what);
  endtask

  task automatic expect_parity_log(input logic [63:0] line, input bit tag, input logic [2:0] slot, input int way,
                                   input string what, input bit overflow = 0);
    expect_log(log_entry(line, tag, slot, way) | (overflow ? LOG_OVERFLOW : 32'd0), what);
  endtask

  // a write of any value empties the log
  task automatic clear_log(input logic [31:0] data = 32'h0);
    reg_write(REG_PARITY_LOG, data);
    expect_log(0, $sformatf("a write of %08x to PARITY_LOG clears all 16 bits", data));
  endtask

  // The line is requested once, the log read after a clear names its error as the first, and the count
  // rises by counted, which is one for a single error. way -1 names the way last injected.
  task automatic check_parity_log(input logic [63:0] line, input bit tag, input logic [2:0] slot,
                                  input longint unsigned since, input int count_before, input string what,
                                  input int counted = 1, input bit overflow = 0, input int way = -1);
    logic [31:0] count;
    int asks;
    asks = u_l2.requests_for(line[42:5], since);
    if (asks != 1)
      fail($sformatf("edge %0d: %s: %0d requests for line %011x after the error, expected one (the parity miss)",
                     edge_count, what, asks, line));
    expect_parity_log(line, tag, slot, (way < 0) ? int'(u_l2.poisoned_way) : way, what, overflow);
    reg_read(REG_PARITY_COUNT, count);
    if (int'(count) != count_before + counted)
      fail($sformatf("edge %0d: %s: PARITY_COUNT reads %0d, was %0d, expected %0d", edge_count, what, count,
                     count_before, count_before + counted));
    reg_expect(REG_PARITY_INJECT, 0, 32'h11, "injection is disarmed once applied");
  endtask

  // a line refilled with an armed fault: slot k of it, or its tag
  task automatic plant_error(input logic [63:0] line, input bit tag, input logic [2:0] slot);
    fill_before(line - 64'h20, line);
    reg_write(REG_PARITY_INJECT, tag ? 32'h10 : {28'd0, slot, 1'b1});
    u_l2.release_line(line[42:5]);
    settle();
    u_l2.hold_new = 0;
    if (u_l2.poisoned_line != line[42:5])
      fail($sformatf("setup: the injected refill was not line %011x", line));
  endtask

  // An error found while both miss entries are in use is neither counted nor logged. Its group
  // waits for the two refills that hold the entries, and the replay requests the line and counts
  // the error once. busy_from is a group at offset 4 whose two lines are not in the cache.
  task automatic count_with_entries_full(input logic [63:0] line, input bit tag, input logic [2:0] slot,
                                         input logic [63:0] busy_from, input string what);
    logic [31:0] count;
    longint unsigned since;
    plant_error(line, tag, slot);
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    u_l2.hold_new = 1;
    redirect(busy_from);
    wait_request(busy_from);
    wait_request(busy_from + 64'h20);
    redirect(line);
    cycles(30);
    if (u_l2.requests_for(line[42:5], since) != 0)
      fail($sformatf("edge %0d: %s: line %011x was requested with both miss entries in use", edge_count, what, line));
    reg_expect(REG_PARITY_COUNT, count, 32'hFFFF_FFFF,
               $sformatf("%s: found with no miss entry free, so not counted yet", what));

    u_l2.release_line(busy_from[42:5]);
    u_l2.release_line(busy_from[42:5] + 38'd1);
    wait_request(line);
    cycles(10);
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF,
               $sformatf("%s: counted once by the replay that requests the line", what));
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(line + 64'h40, 2000);
    park();
    settle();
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF,
               $sformatf("%s: one count after the refill and the replay that hits", what));
    check_parity_log(line, tag, slot, since, int'(count), what);
  endtask

  // A tag error whose line is already requested is found again by a redirect to the line before
  // the refill is written. That second find is not counted.
  task automatic count_found_again(input logic [63:0] line);
    logic [31:0] count;
    longint unsigned since;
    plant_error(line, 1'b1, 3'd0);
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    u_l2.hold_new = 1;
    redirect(line);
    wait_request(line);
    cycles(10);
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF, "tag error counted when its line takes an entry");
    park();
    redirect(line);
    cycles(30);
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF,
               "the same tag error found again before the refill is not counted");
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(line + 64'h40, 2000);
    park();
    settle();
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF, "tag error found twice, counted once");
    check_parity_log(line, 1'b1, 3'd0, since, int'(count), "tag error found twice");
  endtask

  // A tag fault on a line fetched by a group at offset 0, which reads no other line. The line before
  // it may then hold a fault of its own.
  task automatic plant_tag_alone(input logic [63:0] line);
    u_l2.hold_new = 1;
    redirect(line);
    wait_request(line);
    park();
    reg_write(REG_PARITY_INJECT, 32'h10);
    u_l2.release_line(line[42:5]);
    u_l2.hold_new = 0;
    settle();
    if (u_l2.poisoned_line != line[42:5])
      fail($sformatf("setup: the injected refill was not line %011x", line));
  endtask

  // Bad tags on L and L+1, found by one compare of a group at offset 5. With both miss entries free,
  // L is counted in the compare cycle and L+1 a cycle later. With busy_line holding the other entry,
  // only L is counted and logged at first, and L+1 is counted by the replay. The refills are then
  // returned busy_line first, or L first. Either way the count rises by two, and the log, cleared
  // before, keeps L with overflow set by L+1.
  task automatic count_tag_pair(input logic [63:0] line, input logic [63:0] busy_line, input bit line_first,
                                input string what);
    logic [63:0] next;
    logic [31:0] count;
    longint unsigned since;
    int way_l;
    int asks;
    bit one_free;
    one_free = busy_line != 0;
    next = line + 64'h20;
    if (u_l2.busy() || (one_free && (u_l2.find_way(busy_line[42:5]) >= 0 || busy_line[12:5] == line[12:5]
                                     || busy_line[12:5] == next[12:5])))
      fail($sformatf("setup: %s: nothing may be outstanding, and line %011x must be missing in a set of its own",
                     what, busy_line));
    plant_error(line, 1'b1, 3'd0);
    way_l = int'(u_l2.poisoned_way);
    plant_tag_alone(next);
    if (!u_l2.line_poisoned(line[42:5]) || !u_l2.line_poisoned(next[42:5]))
      fail($sformatf("setup: %s: lines %011x and %011x must both hold a tag fault", what, line, next));
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    u_l2.hold_new = 1;
    if (one_free) begin
      redirect(busy_line);
      wait_request(busy_line);
    end
    redirect(line + 64'h14);
    wait_request(line);
    if (one_free) begin
      cycles(30);
      if (u_l2.requests_for(next[42:5], since) != 0)
        fail($sformatf("edge %0d: %s: line %011x was requested with both miss entries in use", edge_count, what,
                       next));
      reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF,
                 $sformatf("%s: L counted at the compare, L+1 not yet", what));
      expect_parity_log(line, 1'b1, 3'd0, way_l, $sformatf("%s: L logged at the compare", what));
      if (line_first) begin
        u_l2.release_line(line[42:5]);
        wait_refilled(line);
      end
      else begin
        u_l2.release_line(busy_line[42:5]);
        wait_refilled(busy_line);
      end
    end
    else begin
      wait_request(next);
      cycles(10);
      reg_expect(REG_PARITY_COUNT, count + 2, 32'hFFFF_FFFF,
                 $sformatf("%s: L and L+1 counted at the compare and a cycle later", what));
      expect_parity_log(line, 1'b1, 3'd0, way_l, $sformatf("%s: L logged first, L+1 sets overflow", what), 1);
    end
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(line + 64'h74, 2000);
    park();
    settle();

    asks = u_l2.requests_for(next[42:5], since);
    if (asks != 1)
      fail($sformatf("edge %0d: %s: %0d requests for line %011x after the error, expected one (the parity miss)",
                     edge_count, what, asks, next));
    check_parity_log(line, 1'b1, 3'd0, since, int'(count), what, 2, 1, way_l);
  endtask

  // A bad tag on one line of a group whose other line is a plain miss: both lines take a miss entry at
  // one compare, and only the bad one is counted and logged (interface specification, section Registers,
  // PARITY_COUNT).
  task automatic count_tag_beside_miss(input logic [63:0] line, input bit bad_next, input string what);
    logic [63:0] next;
    logic [63:0] bad;
    logic [63:0] plain;
    logic [31:0] count;
    longint unsigned since;
    int way_bad;
    next = line + 64'h20;
    bad = bad_next ? next : line;
    plain = bad_next ? line : next;
    if (u_l2.busy())
      fail($sformatf("setup: %s: nothing may be outstanding", what));
    if (bad_next)
      plant_tag_alone(next);
    else
      plant_error(line, 1'b1, 3'd0);
    way_bad = int'(u_l2.poisoned_way);
    if (!u_l2.line_poisoned(bad[42:5]) || u_l2.find_way(plain[42:5]) >= 0)
      fail($sformatf("setup: %s: line %011x must hold a tag fault and line %011x must be missing", what, bad,
                     plain));
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    u_l2.hold_new = 1;
    redirect(line + 64'h14);
    wait_request(line);
    wait_request(next);
    cycles(10);
    reg_expect(REG_PARITY_COUNT, count + 1, 32'hFFFF_FFFF,
               $sformatf("%s: the bad line counted at the compare, the plain miss not at all", what));
    expect_parity_log(bad, 1'b1, 3'd0, way_bad, $sformatf("%s: only the bad line logged", what));
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(line + 64'h74, 2000);
    park();
    settle();
    if (u_l2.requests_for(plain[42:5], since) != 1)
      fail($sformatf("edge %0d: %s: %0d requests for line %011x, expected one (the plain miss)", edge_count, what,
                     u_l2.requests_for(plain[42:5], since), plain));
    check_parity_log(bad, 1'b1, 3'd0, since, int'(count), what);
  endtask

  // Three errors in one stream with no poll between them, an instruction error, a tag error and another
  // instruction error: the cleared log keeps the first with overflow set, and the count takes all three.
  // A write to PARITY_COUNT then leaves the log, and a write to PARITY_LOG empties it.
  task automatic check_first_kept(input logic [63:0] line);
    logic [63:0] lines [3];
    bit          tags [3];
    logic [2:0]  slots [3];
    int          ways [3];
    logic [31:0] first;
    logic [31:0] count;
    longint unsigned since;
    lines = '{line, line + 64'h40, line + 64'h80};
    tags = '{1'b0, 1'b1, 1'b0};
    slots = '{3'd1, 3'd0, 3'd6};
    for (int i = 0; i < 3; i++) begin
      plant_error(lines[i], tags[i], slots[i]);
      ways[i] = int'(u_l2.poisoned_way);
    end
    first = log_entry(lines[0], tags[0], slots[0], ways[0]);
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    redirect(line);
    run_to(line + 64'hC0, 3000);
    park();
    settle();
    for (int i = 0; i < 3; i++)
      if (u_l2.requests_for(lines[i][42:5], since) != 1)
        fail($sformatf("edge %0d: burst: %0d requests for line %011x after its error, expected one", edge_count,
                       u_l2.requests_for(lines[i][42:5], since), lines[i]));
    expect_log(first | LOG_OVERFLOW, "three errors between polls: the first kept, overflow set");
    reg_expect(REG_PARITY_COUNT, count + 3, 32'hFFFF_FFFF, "three errors between polls, each counted");

    // the count clears alone
    reg_write(REG_PARITY_COUNT, 32'h0000_0001);
    reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, "PARITY_COUNT clears on a write");
    expect_log(first | LOG_OVERFLOW, "a write to PARITY_COUNT leaves the log");
    clear_log(32'hFFFF_FFFF);
  endtask

  // Bad tags on L and L+1, found by one compare of a group at offset 5 redirected from idle with both
  // miss entries free: L is counted in the cycle that ends at edge c and L+1 one cycle later. The redirect
  // is placed so that c ends an axi_clk cycle (shared: both handed over at c+2) or not (apart: L at c+1,
  // L+1 at c+3), and one access is aimed at the hand-over edge of L (at_next 0) or of L+1:
  //   AIM_READ        a read of PARITY_LOG whose address is taken at that edge
  //   AIM_CLEAR       a write to PARITY_LOG taking effect at that edge, and a read taken at L+1's edge
  //   AIM_AXI_RESET   s_axi_aresetn sampled low at that edge only, high at the next (h), and a read taken
  //                   at the axi_clk edge after h
  //   AIM_CORE_RESET  rst_n sampled low from c+2, apart only, with a read whose valid was seen at c+1 and
  //                   whose address is taken at the first axi_clk edge after the reset
  // c is edge 3 of the redirect, which ends the compare cycle in which L and L+1 take their miss entries.
  // The first run, which aims nothing, measures the delay from the bench's lead to c for the others, and
  // every run checks that L and L+1 are requested as the interface gives from c (check_request_lag).
  typedef enum int {AIM_NONE, AIM_READ, AIM_CLEAR, AIM_AXI_RESET, AIM_CORE_RESET} aim_e;
  typedef enum int {LOG_EMPTY, LOG_BEFORE, LOG_BEFORE_OVERFLOW, LOG_L, LOG_L_OVERFLOW, LOG_NEXT} log_expect_e;

  function automatic void lag_error(input string message);
    error_count++;
    $error("miss request lag: %s", message);
  endfunction

  // The miss port against the interface's rule (section Miss request and refill): a line that takes its
  // miss entry in the cycle that ends at edge t is first seen on miss_valid, with its miss_addr and
  // miss_way, at edge t+2, or at the edge after the request ahead of it transfers if that is later. L and
  // L+1 of a tag pair take theirs at edge taken, and L goes first. The L2 model logs the edge at which
  // each request is first seen and the edge at which it transfers.
  function automatic void check_request_lag(input logic [63:0] line, input longint taken,
                                            input longint unsigned since, input string what);
    logic [63:0] next;
    longint      seen_l;
    longint      seen_n;
    longint      sent_l;
    longint      due_n;
    next = line + 64'h20;
    seen_l = u_l2.shown_edge(line[42:5], since);
    seen_n = u_l2.shown_edge(next[42:5], since);
    sent_l = u_l2.request_edge(line[42:5], since);
    due_n = (sent_l + 1 > taken + REQUEST_LAG) ? sent_l + 1 : taken + REQUEST_LAG;
    if (seen_l != taken + REQUEST_LAG)
      lag_error($sformatf("%s: line L %011x took its miss entry in the cycle that ends at edge %0d (edge %0d of its redirect) and was first seen on miss_valid at edge %0d, %0d edges later; the interface gives %0d (section Miss request and refill), and the aimed cases rest on it",
                          what, line, taken, COMPARE_EDGE, seen_l, seen_l - taken, REQUEST_LAG));
    if (seen_n != due_n)
      lag_error($sformatf("%s: line L+1 %011x took its miss entry in the cycle that ends at edge %0d and was first seen on miss_valid at edge %0d; the interface gives edge %0d, %s",
                          what, next, taken, seen_n, due_n,
                          (due_n > taken + REQUEST_LAG) ? $sformatf("the edge after L's request transferred at %0d", sent_l)
                                                        : $sformatf("%0d edges after its entry", REQUEST_LAG)));
  endfunction

  task automatic tag_pair_aimed(input logic [63:0] line, input bit shared, input aim_e aim, input bit at_next,
                                input log_expect_e read_expected, input log_expect_e final_expected,
                                input string what);
    logic [63:0] next;
    logic [31:0] entries [6];
    logic [31:0] count;
    logic [31:0] value;
    logic [1:0]  response;
    longint unsigned since;
    longint      start;
    longint      count_edge;
    longint      target;
    longint      read_edge;
    longint      release_edge;
    longint      taken;
    longint      first_offset;
    longint      second_offset;
    longint      launch_offset;
    longint      lead;
    bit          observed_shared;

    next = line + 64'h20;
    if (u_l2.busy())
      fail($sformatf("setup: %s: nothing may be outstanding", what));
    if (aim != AIM_NONE && pair_count_delay < 0)
      fail($sformatf("setup: %s: no pair run has measured the delay from the redirect to the count", what));
    if (aim == AIM_CORE_RESET && shared)
      fail($sformatf("setup: %s: the core reset case needs hand-over edges apart", what));
    plant_error(line, 1'b1, 3'd0);
    entries[LOG_L] = log_entry(line, 1'b1, 3'd0, int'(u_l2.poisoned_way));
    plant_tag_alone(next);
    entries[LOG_NEXT] = log_entry(next, 1'b1, 3'd0, int'(u_l2.poisoned_way));
    entries[LOG_L_OVERFLOW] = entries[LOG_L] | LOG_OVERFLOW;
    entries[LOG_EMPTY] = 0;
    reg_read(REG_PARITY_LOG, entries[LOG_BEFORE]);
    entries[LOG_BEFORE_OVERFLOW] = entries[LOG_BEFORE] | LOG_OVERFLOW;
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    value = 'x;
    response = OKAY;

    // offsets from c
    first_offset = shared ? 2 : 1;
    second_offset = shared ? 2 : 3;
    case (aim)
      AIM_READ:       launch_offset = (at_next ? second_offset : first_offset) - 6;
      AIM_CLEAR:      launch_offset = (at_next ? second_offset : first_offset) - 8;
      AIM_AXI_RESET:  launch_offset = (at_next ? second_offset : first_offset) - 2;
      AIM_CORE_RESET: launch_offset = -1;
      default:        launch_offset = 0;
    endcase

    // redirect lead from an axi_clk edge
    u_l2.hold_new = 1;
    u_axi.axi_edge();
    start = longint'(edge_count);
    lead = 1;
    if (pair_count_delay >= 0)
      while ((((lead + pair_count_delay) % 2) == 0) != shared || lead + pair_count_delay + launch_offset < 0)
        lead++;
    count_edge = start + lead + pair_count_delay;
    target = count_edge + (at_next ? second_offset : first_offset);
    read_edge = -1;
    release_edge = -1;

    fork
      begin
        cycles(int'(lead - 1));
        redirect(line + 64'h14);
      end
      begin
        if (aim != AIM_NONE)
          cycles(int'(count_edge + launch_offset - start));
        case (aim)
          AIM_READ: begin
            reg_read(REG_PARITY_LOG, value);
            read_edge = target;
          end
          AIM_CLEAR: begin
            fork
              reg_write(REG_PARITY_LOG, 32'h0000_8001);
              begin
                cycles(int'(second_offset + 2 - (at_next ? second_offset : first_offset)));
                reg_read(REG_PARITY_LOG, value);
              end
            join
            read_edge = count_edge + second_offset;
            if (longint'(u_axi.last_write_edge) + 2 != target)
              fail($sformatf("setup: %s: the clear took effect at edge %0d, aimed at %0d", what,
                             u_axi.last_write_edge + 2, target));
          end
          AIM_AXI_RESET: begin
            #(skew_ns);
            s_axi_aresetn = 1'b0;
            cycles(2);
            #(skew_ns);
            s_axi_aresetn = 1'b1;
            expect_axi_reset();
            u_axi.read(REG_PARITY_LOG, value, response, 1);
            read_edge = target + 4;
          end
          AIM_CORE_RESET: begin
            #(skew_ns);
            fork
              u_axi.read(REG_PARITY_LOG, value, response, 1);
              begin
                cycles(2);
                #(skew_ns);
                rst_n = 1'b0;
                cycles(8);
                #(skew_ns);
                rst_n = 1'b1;
                @(posedge clk);
                release_edge = longint'(edge_count);
                expect_walk();
              end
            join
            read_edge = release_edge + 1;
          end
          default: ;
        endcase
      end
    join

    // L and L+1 take their miss entries in the compare cycle of the redirect's group
    taken = longint'(redirect_edge) + COMPARE_EDGE;
    if (pair_count_delay < 0) begin
      count_edge = taken;
      pair_count_delay = count_edge - (start + lead);
    end
    else if (taken != count_edge)
      fail($sformatf("setup: %s: the redirect was sampled at edge %0d, so L was counted at %0d; aimed at %0d", what,
                     redirect_edge, taken, count_edge));
    if (read_edge >= 0) begin
      if (longint'(u_axi.last_ar_edge) != read_edge)
        fail($sformatf("setup: %s: the read address was taken at edge %0d, aimed at %0d", what, u_axi.last_ar_edge,
                       read_edge));
      if (response !== OKAY)
        fail($sformatf("edge %0d: %s: read of PARITY_LOG answered %b", edge_count, what, response));
      check_log(value, entries[read_expected], $sformatf("%s: read taken at edge %0d", what, read_edge));
    end

    // The core reset drops the requests, so only what the log kept shows where the reset fell. Its first
    // edge, c+2, is the one at which L's request would be seen, and rst_n low holds miss_valid low.
    if (aim == AIM_CORE_RESET) begin
      if (u_l2.shown_edge(line[42:5], since) >= 0)
        lag_error($sformatf("%s: line L %011x took its miss entry in the cycle that ends at edge %0d and was seen on miss_valid at edge %0d, before the core reset from edge %0d; the interface gives edge %0d",
                            what, line, count_edge, u_l2.shown_edge(line[42:5], since), count_edge + 2,
                            count_edge + REQUEST_LAG));
      u_l2.hold_new = 0;
      reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, $sformatf("%s: the core reset clears the count", what));
      expect_log(entries[final_expected], $sformatf("%s: after the core reset", what));
      wait_walk();
      $display("parity: %s: L counted at edge %0d, core reset from edge %0d to %0d", what, count_edge,
               count_edge + 2, release_edge);
      return;
    end

    wait_request(line);
    wait_request(next);
    check_request_lag(line, count_edge, since, what);
    observed_shared = axi_edge_at.exists(count_edge);
    pair_phase_seen[observed_shared] = 1;
    if (aim != AIM_NONE && observed_shared != shared)
      fail($sformatf("setup: %s: L counted at edge %0d %s an axi_clk cycle", what, count_edge,
                     observed_shared ? "ending" : "not ending"));
    $display("parity: %s: L counted at edge %0d, requests of L and L+1 seen at %0d and %0d, hand-over %s", what,
             count_edge, u_l2.shown_edge(line[42:5], since), u_l2.shown_edge(next[42:5], since),
             observed_shared ? $sformatf("of both at %0d", count_edge + 2) :
                               $sformatf("at %0d and %0d", count_edge + 1, count_edge + 3));

    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(line + 64'h74, 2000);
    park();
    settle();
    if (u_l2.requests_for(line[42:5], since) != 1 || u_l2.requests_for(next[42:5], since) != 1)
      fail($sformatf("edge %0d: %s: lines %011x and %011x requested %0d and %0d times, expected once each",
                     edge_count, what, line, next, u_l2.requests_for(line[42:5], since),
                     u_l2.requests_for(next[42:5], since)));
    expect_log(entries[final_expected], what);
    reg_expect(REG_PARITY_COUNT, count + 2, 32'hFFFF_FFFF, $sformatf("%s: both errors counted", what));
  endtask

  task automatic test_parity();
    longint unsigned since;
    logic [31:0] count;
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    reg_expect(REG_PARITY_LOG, 0, 32'hFFFF_FFFF, "no error yet");

    // instruction error in line L, with older groups in flight
    fill_before(64'h6100, 64'h6200);
    reg_write(REG_PARITY_INJECT, 32'h7);  // slot 3, instruction
    u_l2.release_line(64'h6200 >> 5);
    settle();
    u_l2.hold_new = 0;
    if (u_l2.poisoned_line != (64'h6200 >> 5))
      fail("setup: the injected refill was not line 6200");
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    u_credit.set_all(CREDIT_RANDOM);
    redirect(64'h6100);
    run_to(64'h6280, 2000);
    park();
    settle();
    u_credit.set_all(CREDIT_FREE);
    check_parity_log(64'h6200, 0, 3'd3, since, int'(count), "instruction error in line L");

    // instruction error in the L+1 part of a group
    fill_before(64'h6900, 64'h6A00);
    reg_write(REG_PARITY_INJECT, 32'h5);  // slot 2, instruction
    u_l2.release_line(64'h6A00 >> 5);
    settle();
    u_l2.hold_new = 0;
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    redirect(64'h6914);
    run_to(64'h6A80, 2000);
    park();
    settle();
    check_parity_log(64'h6A00, 0, 3'd2, since, int'(count), "instruction error in line L+1");

    // An instruction error at every slot, in line L of a group at offset 0 and in line L+1 of one at
    // offset 7, then a tag error in each of the two. One way is enabled at a time, so every way fails.
    for (int way = 0; way < 4; way++) begin
      reg_write(REG_CTRL, {28'd0, ~(4'b0001 << way)});
      wait_walk();
      for (int round = 0; round < 17; round++) begin
        logic [63:0] line;
        logic [2:0] slot;
        bit tag;
        bit as_next;
        line = 64'h0C40 + 64'(round * 'h2000);
        tag = round >= 15;
        as_next = tag ? round == 16 : round >= 8;
        slot = tag ? 3'd0 : 3'(round);
        fill_before(line - 64'h20, line);
        reg_write(REG_PARITY_INJECT, tag ? 32'h10 : {28'd0, slot, 1'b1});
        u_l2.release_line(line[42:5]);
        settle();
        u_l2.hold_new = 0;
        if (u_l2.poisoned_way != 2'(way))
          fail($sformatf("edge %0d: line %011x was refilled into way %0d with only way %0d enabled", edge_count,
                         line, u_l2.poisoned_way, way));
        clear_log(32'(round) << 11);
        reg_read(REG_PARITY_COUNT, count);
        since = edge_count;
        redirect(as_next ? line - 64'h4 : line);
        run_to(line + 64'h40, 2000);
        park();
        settle();
        check_parity_log(line, tag, slot, since, int'(count),
                         $sformatf("%s error%s in line %s, way %0d", tag ? "tag" : "instruction",
                                   tag ? "" : $sformatf(" at slot %0d", slot), as_next ? "L+1" : "L", way));
      end
    end
    reg_write(REG_CTRL, 32'h0);
    wait_walk();

    // tag error
    fill_before(64'h7100, 64'h7200);
    reg_write(REG_PARITY_INJECT, 32'h10);
    u_l2.release_line(64'h7200 >> 5);
    settle();
    u_l2.hold_new = 0;
    clear_log(32'hFFFF_FFFF);
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    redirect(64'h7100);
    run_to(64'h7280, 2000);
    park();
    settle();
    check_parity_log(64'h7200, 1, 3'd0, since, int'(count), "tag error");

    // errors found again by a replay or a redirect before their refill, each counted once
    count_with_entries_full(64'h1_3400, 1'b1, 3'd0, 64'h1_5810, "tag error with both entries in use");
    count_with_entries_full(64'h1_4400, 1'b0, 3'd2, 64'h1_6810, "instruction error with both entries in use");
    count_found_again(64'h1_3C00);

    // bad tags on L and L+1 at one compare
    count_tag_pair(64'h1_9400, 64'h0, 0, "bad tags on L and L+1, both entries free");
    count_tag_pair(64'h1_9800, 64'h1_9C00, 0, "bad tags on L and L+1, one entry free, other line refilled first");
    count_tag_pair(64'h1_A400, 64'h1_A800, 1, "bad tags on L and L+1, one entry free, line L refilled first");

    // a bad tag on one line of a group whose other line is a plain miss
    count_tag_beside_miss(64'h1_B600, 1'b0, "bad tag on L, L+1 a plain miss");
    count_tag_beside_miss(64'h1_BA00, 1'b1, "L a plain miss, bad tag on L+1");

    // bad tags on L and L+1 into a cleared log, shared hand-over edge or apart
    clear_log();
    tag_pair_aimed(64'h2_1000, 0, AIM_NONE, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair into a cleared log");
    clear_log();
    tag_pair_aimed(64'h2_1100, 1, AIM_NONE, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair into a cleared log, shared");
    clear_log();
    tag_pair_aimed(64'h2_1200, 0, AIM_READ, 0, LOG_EMPTY, LOG_L_OVERFLOW, "pair apart, read at L's hand-over");
    clear_log();
    tag_pair_aimed(64'h2_1300, 0, AIM_READ, 1, LOG_L, LOG_L_OVERFLOW, "pair apart, read at L+1's hand-over");

    // the first error kept through a burst, and the next error after the clear
    check_first_kept(64'h2_0400);
    plant_error(64'h2_0800, 1'b0, 3'd4);
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    redirect(64'h2_0800);
    run_to(64'h2_0840, 2000);
    park();
    settle();
    check_parity_log(64'h2_0800, 1'b0, 3'd4, since, int'(count), "the first error after the clear");
    tag_pair_aimed(64'h2_1400, 1, AIM_READ, 0, LOG_BEFORE, LOG_BEFORE_OVERFLOW,
                   "pair into a held log, read at the shared hand-over");

    // clears at the hand-over edges
    tag_pair_aimed(64'h2_1500, 1, AIM_CLEAR, 0, LOG_BEFORE, LOG_L_OVERFLOW, "clear at the shared hand-over");
    tag_pair_aimed(64'h2_1600, 0, AIM_CLEAR, 0, LOG_L, LOG_L_OVERFLOW, "clear at L's hand-over");
    tag_pair_aimed(64'h2_1700, 0, AIM_CLEAR, 1, LOG_BEFORE, LOG_NEXT, "clear at L+1's hand-over");

    // AXI reset and core reset across the hand-over edges
    tag_pair_aimed(64'h2_1800, 0, AIM_AXI_RESET, 0, LOG_NEXT, LOG_NEXT, "AXI reset at L's hand-over");
    tag_pair_aimed(64'h2_1900, 1, AIM_AXI_RESET, 0, LOG_EMPTY, LOG_EMPTY, "AXI reset at the shared hand-over");
    tag_pair_aimed(64'h2_1A00, 0, AIM_AXI_RESET, 1, LOG_EMPTY, LOG_EMPTY, "AXI reset at L+1's hand-over");
    tag_pair_aimed(64'h2_1B00, 0, AIM_CORE_RESET, 0, LOG_L, LOG_L, "core reset between the hand-overs");
    if (!pair_phase_seen[0] || !pair_phase_seen[1])
      fail($sformatf("the tag pairs covered only the phase with hand-over edges %s",
                     pair_phase_seen[1] ? "shared" : "apart"));

    // the count clears on a write
    reg_write(REG_PARITY_COUNT, 0);
    reg_expect(REG_PARITY_COUNT, 0, 32'hFFFF_FFFF, "PARITY_COUNT clears on a write");

    warm(64'h6100, 64'h6200);
    redirect(64'h6124);
    run_to(64'h6200, 200);
    park();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    longint unsigned ops_cleared;
    longint unsigned misses_cleared;
    longint unsigned redirects_cleared;
    logic [31:0] groups;
    logic [31:0] written;
    logic [11:0] unmapped [5];
    logic [11:0] counters [6];

    unmapped = '{12'h01C, 12'h038, 12'h040, 12'h100, 12'hFFC};
    counters = '{REG_GROUPS, REG_DISPATCHED, REG_MISSES, REG_REDIRECTS, REG_HOLD_CYCLES, REG_WRITTEN};

    // identity and reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_expect(REG_PARITY_INJECT, 0, 32'hFFFF_FFFF, "PARITY_INJECT after reset");
    reg_expect(REG_PARITY_LOG, 0, 32'hFFFF_FFFF, "PARITY_LOG after reset");
    reg_expect(REG_INVALIDATE, 0, 32'hFFFF_FFFF, "INVALIDATE reads 0");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address reads 0", SLVERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end

    // write channel orders, strobes and backpressure
    reg_write(REG_PARITY_INJECT, 32'h1F, OKAY, 1);
    reg_expect(REG_PARITY_INJECT, 32'h1F, 32'h1F, "address before data");
    reg_write(REG_PARITY_INJECT, 32'h0, OKAY, 2);
    reg_expect(REG_PARITY_INJECT, 32'h0, 32'h1F, "data before address");
    reg_write(REG_PARITY_INJECT, 32'h0E, OKAY, 0, 4'h0);
    reg_expect(REG_PARITY_INJECT, 32'h0E, 32'h1F, "a write with no strobe applies the whole word");
    u_axi.bready_delay = 3;
    u_axi.rready_delay = 4;
    reg_write(REG_PARITY_INJECT, 32'h0, OKAY, 0, 4'h2);
    reg_expect(REG_PARITY_INJECT, 32'h0, 32'h1F, "bready and rready late");
    u_axi.bready_delay = 0;
    u_axi.rready_delay = 0;

    // way disable, walk and the refused all-ways write
    warm(64'h0000, 64'h0400);
    reg_write(REG_CTRL, 32'h7);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "CTRL write starts a walk");
    wait_walk();
    reg_expect(REG_CTRL, 32'h7, 32'hF, "CTRL way_disable");
    for (int k = 0; k < 4; k++) begin
      warm(64'h4800 + 64'(k * 'h2000), 64'h4900 + 64'(k * 'h2000), 4000);
      warm(64'h4800 + 64'(k * 'h2000), 64'h4840 + 64'(k * 'h2000), 4000);
    end
    reg_write(REG_CTRL, 32'hA);
    wait_walk();
    warm(64'h0000, 64'h0400);
    warm(64'h2000, 64'h2400);
    warm(64'h4000, 64'h4400);
    reg_write(REG_CTRL, 32'hF, SLVERR);
    reg_expect(REG_STATUS, 0, 32'h1, "a refused CTRL write starts no walk");
    reg_expect(REG_CTRL, 32'hA, 32'hF, "refused write leaves way_disable");
    redirect(64'h2010);
    run_to(64'h2200, 300);
    park();
    reg_write(REG_CTRL, 32'h0, OKAY, 2);
    wait_walk();
    reg_expect(REG_CTRL, 32'h0, 32'hF, "CTRL cleared");

    // STATUS: two outstanding misses, fetch idle
    u_l2.hold_new = 1;
    redirect(64'h8014);
    wait_request(64'h8014);
    wait_request(64'h8034);
    cycles(10);
    reg_expect(REG_STATUS, 32'h4, 32'h7, "two outstanding misses, no walk");
    u_l2.release_all();
    u_l2.hold_new = 0;
    run_to(64'h8100, 600);
    park();
    settle();
    reg_expect(REG_STATUS, 32'h8, 32'hF, "fetch idle after the access-fault group, nothing outstanding");

    // writes to ID and STATUS are ignored, one to PARITY_LOG clears it
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "a write to ID is ignored");
    reg_write(REG_STATUS, 32'hF);
    reg_expect(REG_STATUS, 32'h8, 32'hF, "a write to STATUS is ignored and starts no walk");
    plant_error(64'h2_8400, 1'b0, 3'd5);
    redirect(64'h2_8400);
    run_to(64'h2_8440, 2000);
    park();
    settle();
    expect_parity_log(64'h2_8400, 1'b0, 3'd5, int'(u_l2.poisoned_way), "the first error since the AXI reset");
    reg_write(REG_PARITY_LOG, 32'h1234_5678);
    expect_log(0, "a write to PARITY_LOG clears it");

    // counters against the port and the L2
    park();
    reg_write(REG_GROUPS, 0);
    reg_write(REG_DISPATCHED, 0, OKAY, 1);
    reg_write(REG_MISSES, 0, OKAY, 2);
    reg_write(REG_REDIRECTS, 0);
    reg_write(REG_WRITTEN, 0);
    reg_write(REG_HOLD_CYCLES, 0);
    reg_write(REG_PARITY_COUNT, 0);
    ops_cleared = u_score.total_ops;
    misses_cleared = u_l2.miss_count;
    redirects_cleared = u_score.redirects_sampled;
    redirect(64'h0040);
    run_to(64'h0800, 1000);
    fork
      begin
        redirect(64'h0100);
        run_to(64'h0400, 400);
      end
      begin
        cycles(2);
        reg_expect(REG_STATUS, 0, 32'h8, "fetch not idle while streaming");

        // rdata must hold while rready is late, also for a counter that moves
        u_axi.rready_delay = 5;
        reg_read(REG_GROUPS, groups);
        reg_read(REG_WRITTEN, written);
        u_axi.rready_delay = 0;
      end
    join
    redirect(64'hD000);
    run_to(64'hD200, 4000);
    park();
    settle();
    reg_expect(REG_DISPATCHED, 32'(u_score.total_ops - ops_cleared), 32'hFFFF_FFFF, "DISPATCHED");
    reg_expect(REG_MISSES, 32'(u_l2.miss_count - misses_cleared), 32'hFFFF_FFFF, "MISSES");
    reg_expect(REG_REDIRECTS, 32'(u_score.redirects_sampled - redirects_cleared), 32'hFFFF_FFFF, "REDIRECTS");
    reg_read(REG_GROUPS, groups);
    reg_read(REG_WRITTEN, written);
    if (longint'(written) < longint'(u_score.total_ops - ops_cleared) || longint'(written) > 8 * longint'(groups))
      fail($sformatf("edge %0d: WRITTEN %0d must lie between the ops dispatched (%0d) and eight per group (%0d groups)",
                     edge_count, written, u_score.total_ops - ops_cleared, groups));
    foreach (counters[i]) begin
      reg_write(counters[i], 32'hFFFF_FFFF);
      reg_expect(counters[i], 0, 32'hFFFF_FFFF, "a counter clears on a write");
    end

    // a read and a write at once
    fork
      reg_write(REG_PARITY_INJECT, 32'h0);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a write");
    join
    redirect(64'h0048);
    run_to(64'h0100, 200);
    park();
  endtask

  task automatic test_reset();
    longint unsigned ops_after;
    longint unsigned strays;
    logic [31:0] status;
    logic [1:0] response;
    logic [31:0] value;
    int ops_in_reset;
    longint unsigned ops_mark;
    longint unsigned walk_from;

    warm(64'h0000, 64'h1000);
    reg_write(REG_CTRL, 32'h4);
    wait_walk();

    // core reset alone in mid-traffic, with misses outstanding
    u_l2.latency_min = 20;
    u_l2.latency_max = 30;
    u_credit.set_all(CREDIT_RANDOM);
    redirect(64'h1F00);
    run_to(64'h1F40, 2000);
    wait_request(64'h2000, 400);
    cycles(3);
    #(skew_ns);
    rst_n = 1'b0;
    cycles(12);
    u_credit.set_all(CREDIT_FREE);
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;

    // the first cycle after it: a redirect, and an AXI read at the first axi_clk edge
    #(skew_ns);
    rst_n = 1'b1;
    redir_valid = 1'b1;
    redir_addr = 64'h0A10;
    redir_countable = 1'b0;
    ops_after = u_score.total_ops;
    fork
      begin
        u_axi.read(REG_STATUS, status, response, 1);
        if (response !== OKAY || status[0] !== 1'b1)
          fail($sformatf("edge %0d: the first read after a core reset returned %08x (%b); STATUS must show the walk that follows the reset",
                         edge_count, status, response));
      end
      begin
        @(posedge clk);
        #(skew_ns);
        redir_valid = 1'b0;
        expect_walk();
        // a stray refill during the walk is taken and dropped
        strays = u_l2.strays_accepted;
        u_l2.inject_stray(8'h20, 2'd1, 64'h4400 >> 5);
      end
    join

    // the counters start again from the core reset, and the walk still holds fetch
    reg_expect(REG_GROUPS, 0, 32'hFFFF_FFFF, "GROUPS cleared by the core reset");
    reg_expect(REG_MISSES, 0, 32'hFFFF_FFFF, "MISSES cleared by the core reset");
    reg_expect(REG_REDIRECTS, 1, 32'hFFFF_FFFF, "REDIRECTS: the redirect in the first cycle after the core reset");
    reg_expect(REG_HOLD_CYCLES, 0, 32'hFFFF_FFFF, "HOLD_CYCLES cleared by the core reset");
    reg_expect(REG_WRITTEN, 0, 32'hFFFF_FFFF, "WRITTEN cleared by the core reset");
    settle();
    if (u_l2.strays_accepted != strays + 1)
      fail("a stray refill after the core reset was not taken");
    run_to(64'h0B00, 3000);
    park();
    settle();
    reg_expect(REG_CTRL, 32'h4, 32'hF, "CTRL keeps its value through a core reset");
    reg_expect(REG_DISPATCHED, 32'(u_score.total_ops - ops_after), 32'hFFFF_FFFF,
               "DISPATCHED counts from the core reset");

    // a parity event to fill the log
    fill_before(64'h5100, 64'h5200);
    reg_write(REG_PARITY_INJECT, 32'h3);
    u_l2.release_line(64'h5200 >> 5);
    settle();
    u_l2.hold_new = 0;
    redirect(64'h5100);
    run_to(64'h5240, 2000);
    park();
    settle();
    reg_expect(REG_PARITY_LOG, 32'h1, 32'h1, "a logged error before the AXI reset");

    // AXI reset alone in mid-traffic, over a hit stream
    warm(64'h0000, 64'h1000);
    reg_write(REG_PARITY_INJECT, 32'h9);
    redirect(64'h0100);
    cycles(20);
    ops_mark = u_score.total_ops;
    u_axi.axi_edge();
    #(skew_ns);
    s_axi_aresetn = 1'b0;
    repeat (4) u_axi.axi_edge();
    #(skew_ns);
    s_axi_aresetn = 1'b1;
    ops_in_reset = int'(u_score.total_ops - ops_mark);
    expect_axi_reset();
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "first read after an AXI reset: CTRL back to 0");
    if (ops_in_reset == 0)
      fail("no ops dispatched during the AXI reset; fetch and dispatch must go on");
    reg_expect(REG_PARITY_INJECT, 0, 32'hFFFF_FFFF, "AXI reset disarms injection");
    reg_expect(REG_PARITY_LOG, 0, 32'hFFFF_FFFF, "AXI reset clears the log");
    reg_expect(REG_STATUS, 0, 32'h1, "an AXI reset starts no walk");
    run_to(64'h0800, 1000);
    park();
    reg_expect(REG_DISPATCHED, 32'(u_score.total_ops - ops_after), 32'hFFFF_FFFF,
               "counters run on the core reset, not the AXI reset");

    // no injection left armed: a fresh refill reads clean
    redirect(64'h9400);
    run_to(64'h9500, 1000);
    park();
    settle();
    reg_expect(REG_PARITY_LOG, 0, 32'h1, "no error after the AXI reset disarmed injection");

    // a short core reset half way through a walk: the walk after it starts again from row 0, so STATUS
    // shows it running for all of its 128 cycles
    reg_write(REG_INVALIDATE, 1);
    cycles(70);
    #(skew_ns);
    rst_n = 1'b0;
    cycles(3);
    #(skew_ns);
    rst_n = 1'b1;
    @(posedge clk);
    walk_from = edge_count;
    expect_walk();
    do begin
      reg_read(REG_STATUS, status);
      if (!status[0] && u_axi.last_ar_edge < walk_from + 120)
        fail($sformatf("edge %0d: STATUS shows the walk ended %0d cycles after the core reset; it writes 128 rows",
                       edge_count, u_axi.last_ar_edge - walk_from));
    end while (status[0] && edge_count < walk_from + 400);
    if (status[0])
      fail($sformatf("edge %0d: the walk after the core reset is still running after 400 cycles", edge_count));
    warm(64'h0200, 64'h0400);
    redirect(64'h0208);
    run_to(64'h0300, 200);
    park();
  endtask

  task automatic test_credit();
    warm(64'h0000, 64'h2000);

    // each class starved in turn, the others flowing
    for (int c = 0; c < 3; c++) begin
      u_credit.set_all(CREDIT_FREE);
      u_credit.policy[c] = CREDIT_HOLD;
      redirect(64'h0000 + 64'(c * 'h400));
      cycles(80);
      check_stalled_on_credit($sformatf("%s starved", class_name(2'(c))));
      u_credit.policy[c] = CREDIT_TRICKLE;
      cycles(60);
      u_credit.policy[c] = CREDIT_FREE;
      run_to(64'h0200 + 64'(c * 'h400), 400);
    end

    // every class exhausted, then returned while exhausted
    u_credit.set_all(CREDIT_HOLD);
    redirect(64'h1000);
    cycles(60);
    check_stalled_on_credit("all held");
    u_credit.set_all(CREDIT_TRICKLE);
    cycles(40);
    u_credit.set_all(CREDIT_HOLD);
    cycles(40);
    check_stalled_on_credit("all held again");
    u_credit.set_all(CREDIT_FREE);
    run_to(64'h1400, 400);

    // random returns with redirects
    u_credit.set_all(CREDIT_RANDOM);
    for (int i = 0; i < 20; i++) begin
      redirect(64'(random_range(0, 'h17FF)) & 64'hFFFC);
      cycles(random_range(10, 60));
    end
    u_credit.set_all(CREDIT_FREE);
    park();
    redirect(64'h0A04);
    run_to(64'h0B00, 200);
    park();
  endtask

  // Dispatch windows that hold two ops of one class at every column of the first and every distance
  // between them, for each class. Each window is taken from the program image and dispatched as the
  // first cycle of a redirect to its first op, once its two lines are in the cache.
  task automatic check_class_pairs();
    bit covered [3][8][6];
    int windows;
    windows = 0;
    for (int i = 0; i + 6 <= 16384; i++) begin
      int count [3];
      bit useful;
      count = '{0, 0, 0};
      useful = 0;
      for (int q = 0; q < 6; q++) begin
        logic [1:0] k;
        k = u_score.classes_file[i + q][1:0];
        if (k == CLASS_EMPTY)
          break;
        count[k]++;
        if (count[0] > INT_SLOTS || count[1] > FP_SLOTS || count[2] > BR_SLOTS)
          break;
        for (int p = 0; p < q; p++)
          if (u_score.classes_file[i + p][1:0] == k && !covered[k][(i + p) % 8][q - p]) begin
            covered[k][(i + p) % 8][q - p] = 1;
            useful = 1;
          end
      end
      if (useful) begin
        logic [63:0] address;
        address = 64'(4 * i);
        redirect(address);
        run_to(address + 64'h20, 400);
        park();
        redirect(address);
        run_to(address + 64'h20, 400);
        park();
        windows++;
      end
    end
    foreach (covered[k, c, d])
      if (d > 0 && !covered[k][c][d])
        fail($sformatf("the program image has no window with two %s ops %0d apart from column %0d", class_name(2'(k)),
                       d, c));
    $display("decode: %0d windows dispatched two ops of a class at every column and distance", windows);
  endtask

  // the whole mixed region of the program image once from cold, each instruction through its own bank
  task automatic test_decode();
    u_l2.latency_min = 1;
    u_l2.latency_max = 2;
    check_class_pairs();
    redirect(64'h3FF4);
    run_to(64'h1_0000, 50000);
    park();
    settle();

    // The last line of every set is still in the cache, so its words run again at the dispatch rate, in
    // a class mix that the workload never has: with credits returned freely, then with at most one credit
    // of a class at a time, so that an op waits for it together with the ops behind it, and last with
    // credits returned at random.
    u_credit.set_all(CREDIT_FREE);
    redirect(64'hE000);
    run_to(64'h1_0000, 3000);
    for (int c = 0; c < 3; c++) begin
      logic [63:0] from;
      logic [63:0] to;
      from = (c == 2) ? 64'hE004 : 64'hE004 + 64'(c * 'h800);
      to = (c == 2) ? 64'h1_0000 : from + 64'h400;
      u_credit.set_all(CREDIT_FREE);
      u_credit.policy[c] = CREDIT_SCARCE;
      redirect(from);
      run_to(to, 4000);
    end
    u_credit.set_all(CREDIT_RANDOM);
    redirect(64'hE008);
    run_to(64'h1_0000, 6000);
    u_credit.set_all(CREDIT_FREE);
    park();
    redirect(64'hF008);
    run_to(64'hF100, 300);
    park();
  endtask

  function automatic logic [63:0] random_target(input logic [63:0] previous);
    int pick;
    pick = random_range(0, 99);
    if (pick < 35)
      return 64'(random_range(0, 'h3FFF)) & 64'hFFFC;
    if (pick < 60)
      return 64'(random_range('h4000, 'hFFFF)) & 64'hFFFC;
    if (pick < 70)
      return {21'd0, 27'(random32()), 16'(random32())} & 64'hFFFF_FFFF_FFFF_FFFC;
    if (pick < 75)
      return {1'b1, 31'(random32()), 32'(random32())};
    return (previous + 64'(random_range(0, 16) * 32 - 256)) & 64'h0000_07FF_FFFF_FFFC;
  endfunction

  task automatic test_random(input int steps);
    longint unsigned ops_cleared;
    longint unsigned misses_cleared;
    longint unsigned redirects_cleared;
    logic [63:0] target;
    logic [31:0] data;

    warm(64'h0000, 64'h0800);
    reg_write(REG_DISPATCHED, 0);
    reg_write(REG_MISSES, 0);
    reg_write(REG_REDIRECTS, 0);
    ops_cleared = u_score.total_ops;
    misses_cleared = u_l2.miss_count;
    redirects_cleared = u_score.redirects_sampled;
    target = 64'h0000;
    for (int step = 0; step < steps; step++) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 55) begin
        target = random_target(target);
        redirect(target);
      end
      else if (pick < 67)
        u_credit.policy[random_range(0, 2)] = credit_policy_e'(random_percent(50) ? 0 : random_range(1, 3));
      else if (pick < 75) begin
        u_l2.latency_min = random_range(1, 10);
        u_l2.latency_max = u_l2.latency_min + random_range(0, 50);
        u_l2.random_order = random_percent(50);
        u_l2.ready_percent = random_range(30, 100);
      end
      else if (pick < 78)
        reg_write(REG_INVALIDATE, 1);
      else if (pick < 80) begin
        logic [3:0] disable_value;
        disable_value = 4'(random_range(0, 15));
        reg_write(REG_CTRL, {28'd0, disable_value}, (disable_value == 4'hF) ? SLVERR : OKAY);
      end
      else if (pick < 88)
        reg_read(12'h020 + 12'(4 * random_range(0, 5)), data);
      cycles(random_range(0, 40));
    end

    u_credit.set_all(CREDIT_FREE);
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    u_l2.ready_percent = 100;
    park();
    settle();
    warm(64'h0040, 64'h0200);
    redirect(64'h0044);
    run_to(64'h0100, 200);
    park();
    settle();
    reg_expect(REG_DISPATCHED, 32'(u_score.total_ops - ops_cleared), 32'hFFFF_FFFF, "DISPATCHED");
    reg_expect(REG_MISSES, 32'(u_l2.miss_count - misses_cleared), 32'hFFFF_FFFF, "MISSES");
    reg_expect(REG_REDIRECTS, 32'(u_score.redirects_sampled - redirects_cleared), 32'hFFFF_FFFF, "REDIRECTS");
  endtask

  //------------------------------------------------------------------
  // where requests meet

  // The scoreboard knows the program image only, so it is set aside while a line with changed
  // code may reach the port, and the bench records the ops there itself.
  bit              port_watch;
  longint unsigned port_ops;
  longint          port_first_edge;
  op_t             port_first [3];
  bit              port_first_valid [3];

  always @(posedge clk) begin
    int n;
    if (port_watch && rst_n === 1'b1) begin
      n = $countones(disp_int_valid) + $countones(disp_fp_valid) + $countones(disp_br_valid);
      if (n > 0 && port_ops == 0) begin
        port_first_edge = longint'(edge_count);
        port_first = '{op_t'(disp_int_op[OP_BITS-1:0]), op_t'(disp_fp_op[OP_BITS-1:0]),
                       op_t'(disp_br_op[OP_BITS-1:0])};
        port_first_valid = '{disp_int_valid[0] === 1'b1, disp_fp_valid[0] === 1'b1, disp_br_valid[0] === 1'b1};
      end
      port_ops += longint'(n);
    end
  end

  task automatic watch_port();
    port_ops = 0;
    port_first_edge = -1;
    port_first_valid = '{0, 0, 0};
    port_watch = 1;
    u_score.ready = 0;
  endtask

  task automatic unwatch_port();
    port_watch = 0;
    u_score.ready = 1;
  endtask

  // the first op of a stream as the port showed it, in slot 0 of its class
  function automatic bit port_first_is(input op_t op);
    return op.op_class != CLASS_EMPTY && port_first_valid[op.op_class] && port_first[op.op_class] === op;
  endfunction

  // The code of a line replaced by that of another in the L2 and in the scoreboard's picture. Each op
  // keeps the pc of its new place. Returned is the code as it was, for restore_code.
  typedef struct {
    logic [255:0] words;
    logic [111:0] ops [8];
    logic [3:0]   classes [8];
  } code_t;

  function automatic code_t copy_code(input logic [63:0] line, input logic [63:0] source);
    code_t old;
    old.words = u_l2.line_data(line[42:5]);
    u_l2.set_line_data(line[42:5], u_l2.line_data(source[42:5]));
    for (int k = 0; k < 8; k++) begin
      int at;
      int from;
      op_t op;
      at = int'({line[15:5], 3'(k)});
      from = int'({source[15:5], 3'(k)});
      old.ops[k] = u_score.ops_file[at];
      old.classes[k] = u_score.classes_file[at];
      op = op_t'(u_score.ops_file[from][OP_BITS-1:0]);
      op.pc = 11'(at);
      u_score.ops_file[at] = 112'(op);
      u_score.classes_file[at] = u_score.classes_file[from];
    end
    return old;
  endfunction

  function automatic void restore_code(input logic [63:0] line, input code_t old);
    u_l2.set_line_data(line[42:5], old.words);
    for (int k = 0; k < 8; k++) begin
      u_score.ops_file[int'({line[15:5], 3'(k)})] = old.ops[k];
      u_score.classes_file[int'({line[15:5], 3'(k)})] = old.classes[k];
    end
  endfunction

  // a core reset of four cycles and the walk after it, with the L2 and the queues back to their defaults
  task automatic core_reset();
    #(skew_ns);
    rst_n = 1'b0;
    cycles(4);
    #(skew_ns);
    rst_n = 1'b1;
    @(posedge clk);
    expect_walk();
    u_l2.hold_new = 0;
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    u_l2.check_name = "";
    u_credit.set_all(CREDIT_FREE);
    wait_walk();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string check,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("edge %0d: %s: %s reads %08x, expected %08x", edge_count, check, what, value, expected));
  endtask

  // Once freed's refill is returned, with held's refill held for up to 1,500 cycles, line must be
  // requested after freed's tag write and before held's refill is released.
  task automatic expect_request_on_free(input logic [63:0] line, input logic [63:0] freed, input logic [63:0] held,
                                        input longint unsigned since, input string what);
    longint written;
    longint seen;
    int n;
    u_l2.release_line(freed[42:5]);
    wait_refilled(freed);
    written = u_l2.taken_edge(freed[42:5], since) + 3;
    n = 0;
    while (u_l2.shown_edge(line[42:5], since) < 0 && n < 1500) begin
      @(posedge clk);
      n++;
    end
    seen = u_l2.shown_edge(line[42:5], since);
    if (seen < 0)
      fail($sformatf("edge %0d: entry wait: %s: no request for line %011x in %0d cycles after the refill of %011x was written at edge %0d, with the refill of %011x held; a miss waits for one entry to free, not for every refill",
                     edge_count, what, line, n, freed, written, held));
    else if (seen <= written)
      fail($sformatf("edge %0d: entry wait: %s: line %011x was first seen on miss_valid at edge %0d, before the refill of %011x freed its entry at edge %0d",
                     edge_count, what, line, seen, freed, written));
    else
      $display("meet: %s: line %011x first requested at edge %0d, %0d edges after the tag write of %011x, with %011x held",
               what, line, seen, seen - written, freed, held);
    u_l2.release_line(held[42:5]);
  endtask

  // A miss that finds both entries in use sends its request once one entry frees. P and Q share a set
  // and hold both entries, and the group at C waits until P's refill is written. Then L+1 of a group
  // whose L took the last free entry, beside P, waits for L's refill alone.
  task automatic check_entry_wait(input logic [63:0] p, input logic [63:0] q, input logic [63:0] c,
                                  input logic [63:0] pair);
    longint unsigned since;
    u_l2.check_name = "entry wait";
    if (u_l2.busy() || p[12:5] != q[12:5] || c[12:5] == p[12:5])
      fail("setup: entry wait: nothing may be outstanding, P and Q must share a set and C must lie in another");
    since = edge_count;

    // both entries taken and held
    u_l2.hold_new = 1;
    redirect(p);
    wait_request(p);
    park();
    redirect(q);
    wait_request(q);
    park();
    u_l2.hold_new = 0;
    if (u_l2.requested_way(p[42:5], since) == u_l2.requested_way(q[42:5], since))
      fail($sformatf("edge %0d: entry wait: lines %011x and %011x of one set both went to way %0d", edge_count, p, q,
                     u_l2.requested_way(p[42:5], since)));

    // C waits with no entry free
    redirect(c);
    cycles(30);
    if (u_l2.requests_for(c[42:5], since) != 0)
      fail($sformatf("edge %0d: entry wait: line %011x was requested with both miss entries in use", edge_count, c));
    expect_request_on_free(c, p, q, since, "no entry free");
    run_to(c + 64'h40, 2000);
    park();
    settle();

    // L takes the last free entry beside a held line, and L+1 finds none
    since = edge_count;
    u_l2.hold_new = 1;
    redirect(p + 64'h8000);
    wait_request(p + 64'h8000);
    park();
    redirect(pair + 64'h10);
    wait_request(pair);
    u_l2.hold_new = 0;
    cycles(30);
    if (u_l2.requests_for(pair[42:5] + 38'd1, since) != 0)
      fail($sformatf("edge %0d: entry wait: line %011x was requested with both miss entries in use", edge_count,
                     pair + 64'h20));
    expect_request_on_free(pair + 64'h20, pair, p + 64'h8000, since, "L+1 behind L");
    run_to(pair + 64'h60, 2000);
    park();
    settle();
    u_l2.check_name = "";
  endtask

  // A spent fault leaves PARITY_INJECT at 0, slot field included: an instruction fault, both faults,
  // and a tag fault written with a slot.
  task automatic check_inject_slot(input logic [63:0] from);
    logic [31:0] values [3];
    values = '{32'h07, 32'h17, 32'h16};
    u_l2.check_name = "inject slot";
    foreach (values[i]) begin
      logic [63:0] line;
      line = from + 64'(i * 'h400);
      u_l2.hold_new = 1;
      redirect(line);
      wait_request(line);
      park();
      reg_write(REG_PARITY_INJECT, values[i]);
      u_l2.release_line(line[42:5]);
      u_l2.hold_new = 0;
      wait_refilled(line);
      cycles(40);
      if (u_l2.poisoned_line != line[42:5])
        fail($sformatf("setup: inject slot: the injected refill was not line %011x", line));
      expect_register(REG_PARITY_INJECT, 0, "inject slot",
                      $sformatf("PARITY_INJECT, 40 cycles after line %011x was written with %02x armed,", line,
                                values[i]));
    end
    settle();
    u_l2.check_name = "";
  endtask

  // A walk is seen by fetch from the cycle after the write's effect edge w. Lines X and X+1 are cached,
  // the code of X changes in the L2, and a redirect to X is sampled at w+1: its group waits for the walk,
  // misses, and delivers the new code. Nothing may reach the port before the walk ends.
  task automatic check_walk_start(input logic [63:0] line, input logic [63:0] source, input bit by_ctrl);
    string write_text;
    code_t old;
    op_t old_op;
    op_t new_op;
    longint effect;
    write_text = by_ctrl ? "a CTRL write" : "a write of 1 to INVALIDATE";
    u_l2.check_name = "walk start";
    warm(line, line + 64'h40);
    if (!u_l2.line_resident(line[42:5]) || !u_l2.line_resident(line[42:5] + 38'd1))
      fail($sformatf("setup: walk start: lines %011x and %011x must be cached", line, line + 64'h20));
    old_op = u_score.op_at(line);
    old = copy_code(line, source);
    new_op = u_score.op_at(line);
    if (old_op.op_class == new_op.op_class)
      fail($sformatf("setup: walk start: the first ops of lines %011x and %011x must differ in class", line, source));

    // the write's response at w, the redirect at w+1, both counted from an axi_clk edge
    watch_port();
    u_axi.axi_edge();
    fork
      reg_write(by_ctrl ? REG_CTRL : REG_INVALIDATE, by_ctrl ? 32'h0 : 32'h1);
      begin
        cycles(8);
        redirect(line);
      end
    join
    effect = longint'(u_axi.last_write_edge) + 2;
    if (longint'(redirect_edge) != effect + 1)
      fail($sformatf("setup: walk start: the redirect was sampled at edge %0d, aimed at %0d, one after the effect of %s",
                     redirect_edge, effect + 1, write_text));
    wait_walk();

    if (port_ops != 0) begin
      fail($sformatf("edge %0d: walk start: the redirect to %011x sampled at edge %0d, one edge after %s took effect, dispatched its first op at edge %0d, before the walk ended; it is %s",
                     edge_count, line, redirect_edge, write_text, port_first_edge,
                     port_first_is(old_op) ? "the old code of the line" :
                     port_first_is(new_op) ? "the new code of the line" : "neither the old nor the new code"));
      redirect(FAULT_ADDRESS);
      cycles(40);
      unwatch_port();
    end
    else begin
      unwatch_port();
      run_to(line + 64'h40, 2000);
      park();
      if (u_l2.requests_for(line[42:5], longint'(effect)) != 1)
        fail($sformatf("edge %0d: walk start: %0d requests for line %011x after the walk, expected one, since the walk leaves its tag invalid",
                       edge_count, u_l2.requests_for(line[42:5], longint'(effect)), line));
    end
    settle();

    // The cache keeps the new code until the next walk, and nothing fetches the line before it.
    restore_code(line, old);
    u_l2.check_name = "";
  endtask

  // An armed tag fault on a refill that is taken and then made stale by a walk, or lost to a core reset,
  // is not spent. PARITY_INJECT reads 0x10 after the walk, and the next refill written takes the fault,
  // which the next fetch of the line then counts and logs.
  task automatic check_fault_kept(input logic [63:0] line, input string how);
    logic [31:0] count;
    longint unsigned since;
    expect_register(REG_PARITY_INJECT, 32'h10, "inject spent", $sformatf("PARITY_INJECT after %s", how));

    // The L2 model applies a fault when the line is taken, so it is armed again for the next refill.
    u_l2.poison_armed = 1;
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    redirect(line);
    run_to(line + 64'h40, 2000);
    park();
    settle();
    if (u_l2.requests_for(line[42:5], since) != 2)
      fail($sformatf("edge %0d: inject spent: %0d requests for line %011x after %s, expected two: its first refill takes the kept tag fault, and the fetch after it asks again",
                     edge_count, u_l2.requests_for(line[42:5], since), line, how));
    expect_register(REG_PARITY_COUNT, count + 1, "inject spent",
                    $sformatf("PARITY_COUNT after the fetch of line %011x that follows %s", line, how));
    expect_register(REG_PARITY_LOG, log_entry(line, 1'b1, 3'd0, int'(u_l2.poisoned_way)), "inject spent",
                    $sformatf("PARITY_LOG after the fetch of line %011x that follows %s", line, how));
    expect_register(REG_PARITY_INJECT, 0, "inject spent",
                    $sformatf("PARITY_INJECT once the kept fault is applied after %s", how));
  endtask

  // A refill written before a core reset has spent its fault, although the walk after the reset
  // empties the line: PARITY_INJECT reads 0, and the next fetch of the line finds no error.
  task automatic check_fault_spent(input logic [63:0] line, input string how);
    logic [31:0] count;
    longint unsigned since;
    expect_register(REG_PARITY_INJECT, 32'h0, "inject spent", $sformatf("PARITY_INJECT after %s", how));
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;
    redirect(line);
    run_to(line + 64'h40, 2000);
    park();
    settle();
    if (u_l2.requests_for(line[42:5], since) != 1)
      fail($sformatf("edge %0d: inject spent: %0d requests for line %011x after %s, expected one, since the fault was spent",
                     edge_count, u_l2.requests_for(line[42:5], since), line, how));
    expect_register(REG_PARITY_COUNT, count, "inject spent",
                    $sformatf("PARITY_COUNT after the fetch of line %011x that follows %s", line, how));
  endtask

  task automatic check_inject_spent(input logic [63:0] first, input logic [63:0] second,
                                    input logic [63:0] third);
    longint start;
    longint taken;
    longint effect;
    u_l2.check_name = "inject spent";

    // refill taken at T and made stale by a walk from T+1 on
    u_l2.hold_new = 1;
    redirect(first);
    wait_request(first);
    park();
    reg_write(REG_PARITY_INJECT, 32'h10);
    u_axi.axi_edge();
    start = longint'(edge_count);
    fork
      reg_write(REG_INVALIDATE, 32'h1);
      begin
        cycles(5);
        #(skew_ns);
        u_l2.release_line(first[42:5]);
      end
    join
    u_l2.hold_new = 0;
    effect = longint'(u_axi.last_write_edge) + 2;
    taken = u_l2.taken_edge(first[42:5], start);
    if (taken != effect - 1)
      fail($sformatf("setup: inject spent: the refill of %011x was taken at edge %0d, aimed at %0d, one before the walk's effect",
                     first, taken, effect - 1));
    wait_walk();
    check_fault_kept(first, "a refill made stale by a walk");

    // refill taken at T, with T+2 an axi_clk edge and the first edge of a core reset
    core_reset();
    u_l2.check_name = "inject spent";
    reg_write(REG_PARITY_INJECT, 32'h10);
    u_l2.hold_new = 1;
    redirect(second);
    wait_request(second);
    park();
    u_l2.hold_new = 0;
    u_axi.axi_edge();
    start = longint'(edge_count);
    #(skew_ns);
    u_l2.release_line(second[42:5]);
    cycles(3);
    #(skew_ns);
    rst_n = 1'b0;
    cycles(3);
    #(skew_ns);
    rst_n = 1'b1;
    @(posedge clk);
    expect_walk();
    taken = u_l2.taken_edge(second[42:5], start);
    if (taken != start + 2 || !axi_edge_at.exists(taken + 2))
      fail($sformatf("setup: inject spent: the refill of %011x was taken at edge %0d, aimed at %0d, two edges before an axi_clk edge",
                     second, taken, start + 2));
    wait_walk();
    check_fault_kept(second, "a refill lost to a core reset");

    // refill taken at T and written at T+3, with T+4 the first edge of a core reset and no
    // axi_clk edge, so the use reaches the register only after the reset
    core_reset();
    u_l2.check_name = "inject spent";
    reg_write(REG_PARITY_INJECT, 32'h10);
    u_l2.hold_new = 1;
    redirect(third);
    wait_request(third);
    park();
    u_l2.hold_new = 0;
    u_axi.axi_edge();
    @(posedge clk);
    start = longint'(edge_count);
    #(skew_ns);
    u_l2.release_line(third[42:5]);
    cycles(5);
    #(skew_ns);
    rst_n = 1'b0;
    cycles(3);
    #(skew_ns);
    rst_n = 1'b1;
    @(posedge clk);
    expect_walk();
    taken = u_l2.taken_edge(third[42:5], start);
    if (taken != start + 2 || axi_edge_at.exists(taken + 4))
      fail($sformatf("setup: inject spent: the refill of %011x was taken at edge %0d, aimed at %0d, four edges before a clk edge that is no axi_clk edge",
                     third, taken, start + 2));
    wait_walk();
    check_fault_spent(third, "a refill written one edge before a core reset");
    u_l2.check_name = "";
  endtask

  // A group that read a line with a bad slot before the line's refetch was written is dropped after the
  // write. It must not request the line again: it is replayed and hits the new line, so the error is
  // counted and logged once. The refetch is taken at T and written at T+3, and the redirect is sampled
  // at T-1, T or T+1 (lead 0 to 2), so the group's drop is handled in one of the two cycles after the
  // write. A redirect at T+1 holds the write-back off by one cycle.
  task automatic check_written_line(input logic [63:0] line, input int lead);
    logic [31:0] count;
    longint unsigned since;
    longint aimed;
    longint taken;
    int way;
    u_l2.check_name = "written line";
    plant_error(line, 1'b0, 3'd2);
    clear_log();
    reg_read(REG_PARITY_COUNT, count);
    since = edge_count;

    u_l2.hold_new = 1;
    redirect(line);
    wait_request(line);
    way = u_l2.requested_way(line[42:5], since);
    park();
    u_l2.hold_new = 0;

    // the younger groups' misses are returned first
    foreach (u_l2.requests[i])
      if (u_l2.requests[i].line != line[42:5])
        u_l2.release_line(u_l2.requests[i].line);
    settle();
    @(posedge clk);
    #(skew_ns);
    u_l2.release_line(line[42:5]);
    cycles(lead);
    redirect(line);
    aimed = longint'(redirect_edge);
    cycles(2);
    taken = u_l2.taken_edge(line[42:5], since);
    if (taken != aimed + 1 - lead)
      fail($sformatf("setup: written line: the refetch of %011x was taken at edge %0d, aimed at %0d", line, taken,
                     aimed + 1 - lead));
    run_to(line + 64'h40, 2000);
    park();
    settle();
    if (u_l2.requests_for(line[42:5], since) != 1)
      fail($sformatf("edge %0d: written line: %0d requests for line %011x, expected one; the group sampled at edge %0d read it before its refetch, taken at edge %0d, was written, so it is replayed and the line is not requested again",
                     edge_count, u_l2.requests_for(line[42:5], since), line, aimed, taken));
    expect_register(REG_PARITY_COUNT, count + 1, "written line",
                    $sformatf("PARITY_COUNT after one slot error of line %011x", line));
    expect_register(REG_PARITY_LOG, log_entry(line, 1'b0, 3'd2, way), "written line",
                    $sformatf("PARITY_LOG after one slot error of line %011x", line));
    u_l2.check_name = "";
  endtask

  task automatic test_meet();
    u_l2.latency_min = 6;
    u_l2.latency_max = 6;
    wait_walk();
    check_entry_wait(64'h1_2400, 64'h1_4400, 64'h1_6800, 64'h1_7200);
    core_reset();
    check_inject_slot(64'h2_0400);
    core_reset();
    check_walk_start(64'h3_9000, 64'h3_A000, 0);
    check_walk_start(64'h3_B000, 64'h3_9000, 1);
    core_reset();
    check_inject_spent(64'h4_1200, 64'h4_5600, 64'h4_9A00);
    core_reset();
    for (int lead = 0; lead < 3; lead++)
      check_written_line(64'h5_0C40 + 64'(lead * 'h400), lead);

    // a countable hit at the end
    warm(64'h9100, 64'h9180);
    redirect(64'h9124);
    run_to(64'h9160, 100);
    park();
  endtask

  //------------------------------------------------------------------

  task automatic finish_run();
    if (u_score.redirects_sampled > 0) begin
      if (u_score.countable_redirects == 0)
        fail("no redirect of this run was a hit with credit, so redirect_cycles was not measured");
      $display("FIGURE redirect_cycles %0d", u_score.max_redirect_cycles);
    end
    $display("redirects: %0d sampled, %0d hits with credit measured, longest of all %0d edges; %0d edges run",
             u_score.redirects_sampled, u_score.countable_redirects, u_score.max_redirect_cycles_any, edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", error_count);
    $finish;
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    trace_on = $test$plusargs("trace");
    $display("run %s seed %0d, period %0.3f ns, BUFFER_ROWS %0d", test, seed, period_ns, BUFFER_ROWS);
    power_on();
    case (test)
      "workload": test_workload();
      "redirect": test_redirect();
      "fill":     test_fill();
      "miss":     test_miss();
      "parity":   test_parity();
      "axi":      test_axi();
      "reset":    test_reset();
      "credit":   test_credit();
      "decode":   test_decode();
      "random":   test_random(400);
      "meet":     test_meet();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
