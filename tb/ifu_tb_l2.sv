// L2 model on the north port: miss requests, refills after a set latency in any order, and a picture of the cache
module ifu_tb_l2
  import ifu_pkg::*;
  import ifu_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned edge_count,
  input  logic            miss_valid,
  input  logic [42:5]     miss_addr,
  input  logic [1:0]      miss_way,
  output logic            miss_ready,
  output logic            refill_valid,
  output logic [255:0]    refill_data,
  output logic [7:0]      refill_set,
  output logic [1:0]      refill_way,
  input  logic            refill_ready
);

  localparam int WORDS = 16384;

  logic [31:0] program_words [0:WORDS-1];

  typedef struct {
    logic [42:5]     line;
    logic [1:0]      way;
    longint unsigned due;
    longint unsigned asked;
    bit              held;
    bit              stale;
    bit              stray;
    logic [7:0]      stray_set;
    logic [42:5]     data_line;
  } request_t;

  typedef struct {
    longint unsigned at;
    logic [42:5]     line;
    logic [1:0]      way;
  } logged_t;

  request_t requests [$];
  logged_t  request_log [$];
  logged_t  shown_log [$];
  logged_t  taken_log [$];
  int       presented;

  // name of the running check, put in front of the request rule failures
  string    check_name;

  // settings
  int       latency_min;
  int       latency_max;
  bit       hold_new;
  bit       random_order;
  int       ready_percent;

  // what the cache holds for sure: filled by matched refills, emptied by a walk or a core reset
  logic [42:5] way_line [256][4];
  bit          way_valid [256][4];
  bit          way_poisoned [256][4];

  // injection armed over AXI, applied to the next refill written
  bit          poison_armed;
  logic [42:5] poisoned_line;
  logic [1:0]  poisoned_way;

  logic [3:0]  way_disable;
  logic [3:0]  way_disable_before;
  longint unsigned way_disable_changed;

  longint unsigned miss_count;
  longint unsigned refills_dropped;
  longint unsigned strays_accepted;

  bit          pending_prev;
  logic [42:5] pending_line;
  logic [1:0]  pending_way;
  bit          reset_prev;

  initial begin
    presented = -1;
    check_name = "";
    latency_min = 4;
    latency_max = 4;
    hold_new = 0;
    random_order = 0;
    ready_percent = 100;
    poison_armed = 0;
    poisoned_line = '0;
    poisoned_way = '0;
    way_disable = '0;
    way_disable_before = '0;
    way_disable_changed = 0;
    miss_count = 0;
    refills_dropped = 0;
    strays_accepted = 0;
    pending_prev = 0;
    pending_line = '0;
    pending_way = '0;
    reset_prev = 0;
    miss_ready = 1'b0;
    refill_valid = 1'b0;
    refill_data = '0;
    refill_set = '0;
    refill_way = '0;
    forget_contents();
    $readmemh("tests/cases/program.hex", program_words);
    for (int i = 0; i < WORDS; i++)
      if ($isunknown(program_words[i])) begin
        fail($sformatf("tests/cases/program.hex: word %0d missing", i));
        break;
      end
  end

  function automatic void forget_contents();
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++) begin
        way_line[s][w] = '0;
        way_valid[s][w] = 0;
        way_poisoned[s][w] = 0;
      end
  endfunction

  // line fill data: the L2 maps every address to word address bits 15:2
  function automatic logic [255:0] line_data(input logic [42:5] line);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = program_words[{line[15:5], 3'(k)}];
    return data;
  endfunction

  function automatic int find_way(input logic [42:5] line);
    for (int w = 0; w < 4; w++)
      if (way_valid[line[12:5]][w] && way_line[line[12:5]][w] == line)
        return w;
    return -1;
  endfunction

  // resident, clean and in an enabled way: a fetch of it must hit
  function automatic bit line_resident(input logic [42:5] line);
    int w;
    w = find_way(line);
    if (w < 0)
      return 0;
    if (way_disable[w] || (way_disable_before[w] && edge_count <= way_disable_changed + 16))
      return 0;
    return !way_poisoned[line[12:5]][w];
  endfunction

  // in the cache with an injected parity error
  function automatic bit line_poisoned(input logic [42:5] line);
    int w;
    w = find_way(line);
    return w >= 0 && way_poisoned[line[12:5]][w];
  endfunction

  function automatic int outstanding();
    int n;
    n = 0;
    foreach (requests[i])
      if (!requests[i].stale && !requests[i].stray)
        n++;
    return n;
  endfunction

  function automatic bit busy();
    return requests.size() > 0;
  endfunction

  function automatic bit has_request(input logic [42:5] line);
    foreach (requests[i])
      if (!requests[i].stray && requests[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic int requests_for(input logic [42:5] line, input longint unsigned since);
    int n;
    n = 0;
    foreach (request_log[i])
      if (request_log[i].line == line && request_log[i].at >= since)
        n++;
    return n;
  endfunction

  // way of the latest request for the line since an edge, or -1
  function automatic int requested_way(input logic [42:5] line, input longint unsigned since);
    int way;
    way = -1;
    foreach (request_log[i])
      if (request_log[i].line == line && request_log[i].at >= since)
        way = int'(request_log[i].way);
    return way;
  endfunction

  // edge of the first request for the line since an edge, or -1
  function automatic longint request_edge(input logic [42:5] line, input longint unsigned since);
    foreach (request_log[i])
      if (request_log[i].line == line && request_log[i].at >= since)
        return longint'(request_log[i].at);
    return -1;
  endfunction

  // edge at which the first request for the line since an edge was first seen on miss_valid, or -1
  function automatic longint shown_edge(input logic [42:5] line, input longint unsigned since);
    foreach (shown_log[i])
      if (shown_log[i].line == line && shown_log[i].at >= since)
        return longint'(shown_log[i].at);
    return -1;
  endfunction

  // edge at which the first refill of the line since an edge was taken, or -1
  function automatic longint taken_edge(input logic [42:5] line, input longint unsigned since);
    foreach (taken_log[i])
      if (taken_log[i].line == line && taken_log[i].at >= since)
        return longint'(taken_log[i].at);
    return -1;
  endfunction

  // new code for a line, as software writes it before an invalidation
  function automatic void set_line_data(input logic [42:5] line, input logic [255:0] data);
    for (int k = 0; k < 8; k++)
      program_words[{line[15:5], 3'(k)}] = data[32*k +: 32];
  endfunction

  function automatic void release_line(input logic [42:5] line);
    foreach (requests[i])
      if (requests[i].line == line && requests[i].held) begin
        requests[i].held = 0;
        requests[i].due = edge_count;
      end
  endfunction

  function automatic void release_all();
    foreach (requests[i])
      if (requests[i].held) begin
        requests[i].held = 0;
        requests[i].due = edge_count;
      end
  endfunction

  // a refill that no request asked for
  function automatic void inject_stray(input logic [7:0] set, input logic [1:0] way, input logic [42:5] data_line);
    request_t r;
    r.line = data_line;
    r.way = way;
    r.due = edge_count;
    r.asked = edge_count;
    r.held = 0;
    r.stale = 0;
    r.stray = 1;
    r.stray_set = set;
    r.data_line = data_line;
    requests.push_back(r);
  endfunction

  // the walk empties the tags and makes every outstanding request stale
  function automatic void walk_started();
    foreach (requests[i])
      requests[i].stale = 1;
    forget_contents();
  endfunction

  function automatic void arm_poison(input logic [31:0] inject);
    poison_armed = inject[0] | inject[4];
  endfunction

  function automatic void set_way_disable(input logic [3:0] value);
    way_disable_before = way_disable;
    way_disable = value;
    way_disable_changed = edge_count;
  endfunction

  function automatic void request_fail(input string message);
    fail($sformatf("edge %0d: %s%s", edge_count, (check_name == "") ? "" : {check_name, ": "}, message));
  endfunction

  function automatic void accept_request();
    logic [42:5] line;
    logic [7:0] set;
    int live;
    int held_way;
    request_t r;
    line = miss_addr;
    set = miss_addr[12:5];
    miss_count++;
    live = 0;
    foreach (requests[i]) begin
      if (requests[i].stale || requests[i].stray)
        continue;
      live++;
      if (requests[i].line == line)
        request_fail($sformatf("miss request for line %011x while the request at edge %0d for it is outstanding; a miss on an outstanding line sends no request",
                               {line, 5'b0}, requests[i].asked));
      else if (requests[i].line[12:5] == set && requests[i].way == miss_way)
        request_fail($sformatf("miss request for line %011x names set %02x way %0d, already promised to line %011x (edge %0d); each (set, way) names at most one request",
                               {line, 5'b0}, set, miss_way, {requests[i].line, 5'b0}, requests[i].asked));
    end
    if (live >= 2)
      request_fail($sformatf("miss request for line %011x makes %0d outstanding; at most two", {line, 5'b0}, live + 1));
    if (way_disable[miss_way] && (way_disable_before[miss_way] || edge_count > way_disable_changed + 16))
      request_fail($sformatf("miss request for line %011x chose way %0d, which CTRL disables (%b)", {line, 5'b0}, miss_way,
                             way_disable));
    held_way = find_way(line);
    if (held_way >= 0) begin
      if (!way_poisoned[set][held_way])
        request_fail($sformatf("miss request for line %011x, which was refilled into way %0d and is still valid",
                               {line, 5'b0}, held_way));
      else if (held_way != int'(miss_way))
        request_fail($sformatf("the parity miss of line %011x chose way %0d; the failing way %0d must be the victim",
                               {line, 5'b0}, miss_way, held_way));
    end
    r.line = line;
    r.way = miss_way;
    r.asked = edge_count;
    r.due = edge_count + longint'(random_range(latency_min, latency_max));
    r.held = hold_new;
    r.stale = 0;
    r.stray = 0;
    r.stray_set = '0;
    r.data_line = line;
    requests.push_back(r);
    request_log.push_back('{at: edge_count, line: line, way: miss_way});
    if (trace_on)
      $display("edge %0d: miss request line %011x way %0d", edge_count, {line, 5'b0}, miss_way);
  endfunction

  function automatic void complete_refill(input request_t r);
    logic [7:0] set;
    if (trace_on) begin
      string note;
      note = "";
      if (r.stray)
        note = " (unmatched)";
      else if (r.stale)
        note = " (stale)";
      $display("edge %0d: refill taken line %011x set %02x way %0d%s", edge_count, {r.line, 5'b0},
               r.stray ? r.stray_set : r.line[12:5], r.way, note);
    end
    if (r.stray) begin
      strays_accepted++;
      return;
    end
    taken_log.push_back('{at: edge_count, line: r.line, way: r.way});
    if (r.stale) begin
      refills_dropped++;
      return;
    end
    set = r.line[12:5];
    way_line[set][r.way] = r.line;
    way_valid[set][r.way] = 1;
    way_poisoned[set][r.way] = 0;
    if (poison_armed) begin
      way_poisoned[set][r.way] = 1;
      poisoned_line = r.line;
      poisoned_way = r.way;
      poison_armed = 0;
    end
  endfunction

  function automatic int pick_refill();
    int candidates [$];
    foreach (requests[i])
      if (!requests[i].held && requests[i].due <= edge_count)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (random_order)
      return candidates[random_range(0, candidates.size() - 1)];
    return candidates[0];
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_prev && (miss_valid !== 1'b0 || refill_ready !== 1'b0))
        fail($sformatf("edge %0d: in core reset miss_valid is %b and refill_ready is %b; both must be low",
                       edge_count, miss_valid, refill_ready));
      // the L2 side resets with the core
      requests.delete();
      presented = -1;
      pending_prev = 0;
      forget_contents();
      refill_valid <= 1'b0;
      miss_ready <= 1'b0;
      reset_prev = 1;
    end
    else begin
      reset_prev = 0;
      if ($isunknown({miss_valid, refill_ready}))
        fail($sformatf("edge %0d: miss_valid %b or refill_ready %b unknown", edge_count, miss_valid, refill_ready));

      // a request first seen at this edge: none was shown at the edge before, or that one transferred there
      if (miss_valid === 1'b1 && !pending_prev)
        shown_log.push_back('{at: edge_count, line: miss_addr, way: miss_way});

      // a request once raised stays until taken
      if (pending_prev && !(miss_valid === 1'b1 && miss_addr == pending_line && miss_way == pending_way))
        fail($sformatf("edge %0d: miss request for line %011x way %0d was withdrawn or changed before miss_ready (now valid %b line %011x way %0d)",
                       edge_count, {pending_line, 5'b0}, pending_way, miss_valid, {miss_addr, 5'b0}, miss_way));
      if (miss_valid === 1'b1 && miss_ready)
        accept_request();
      pending_prev = (miss_valid === 1'b1) && !miss_ready;
      pending_line = miss_addr;
      pending_way = miss_way;

      if (refill_valid && refill_ready === 1'b1) begin
        complete_refill(requests[presented]);
        requests.delete(presented);
        presented = -1;
      end

      if (presented < 0) begin
        presented = pick_refill();
        if (presented >= 0) begin
          refill_valid <= 1'b1;
          refill_data <= line_data(requests[presented].data_line);
          refill_set <= requests[presented].stray ? requests[presented].stray_set : requests[presented].line[12:5];
          refill_way <= requests[presented].way;
        end
        else
          refill_valid <= 1'b0;
      end
      miss_ready <= random_percent(ready_percent);
    end
  end

endmodule
