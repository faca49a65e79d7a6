// AXI4-Lite master on axi_clk, driven after each clk edge that ends a cycle with axi_phase high
module ifu_tb_axi
  import ifu_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            aresetn,
  input  logic            axi_phase,
  input  longint unsigned edge_count,
  output logic            awvalid,
  input  logic            awready,
  output logic [11:0]     awaddr,
  output logic [2:0]      awprot,
  output logic            wvalid,
  input  logic            wready,
  output logic [31:0]     wdata,
  output logic [3:0]      wstrb,
  input  logic            bvalid,
  output logic            bready,
  input  logic [1:0]      bresp,
  output logic            arvalid,
  input  logic            arready,
  output logic [11:0]     araddr,
  output logic [2:0]      arprot,
  input  logic            rvalid,
  output logic            rready,
  input  logic [31:0]     rdata,
  input  logic [1:0]      rresp
);

  localparam int TIMEOUT = 400;

  // inputs change this long after the edge that samples the outputs
  real             skew_ns;
  int              bready_delay;
  int              rready_delay;

  // edges that took the last read address and the later half of the last write
  longint unsigned last_ar_edge;
  longint unsigned last_write_edge;
  bit              write_open;
  bit              read_open;

  initial begin
    skew_ns = 0.1;
    bready_delay = 0;
    rready_delay = 0;
    last_ar_edge = 0;
    last_write_edge = 0;
    write_open = 0;
    read_open = 0;
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  // the next rising edge of axi_clk
  task automatic axi_edge();
    do
      @(posedge clk);
    while (axi_phase !== 1'b1);
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    bit aw_sent;
    bit w_sent;
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    int wait_b;
    int edges;
    response = 2'bxx;
    write_open = 1;
    axi_edge();
    #(skew_ns);
    aw_sent = (order != 2);
    w_sent = (order != 1);
    aw_done = 0;
    w_done = 0;
    if (aw_sent) begin
      awvalid = 1'b1;
      awaddr = address;
    end
    if (w_sent) begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end
    wait_b = bready_delay;
    bready = (wait_b == 0);
    edges = 0;
    forever begin
      axi_edge();
      edges++;
      if (bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("edge %0d: bvalid before both write address and data of the write to %03x were taken",
                       edge_count, address));
      b_taken = (bvalid === 1'b1) && bready;
      aw_taken = aw_sent && !aw_done && awvalid && awready === 1'b1;
      w_taken = w_sent && !w_done && wvalid && wready === 1'b1;
      if ((aw_taken || w_taken) && (aw_taken || aw_done) && (w_taken || w_done))
        last_write_edge = edge_count;
      if (b_taken)
        response = bresp;
      #(skew_ns);
      if (b_taken) begin
        bready = 1'b0;
        break;
      end
      if (aw_taken) begin
        aw_done = 1;
        awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1;
        wvalid = 1'b0;
      end
      if (!w_sent && aw_done) begin
        w_sent = 1;
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      if (!aw_sent && w_done) begin
        aw_sent = 1;
        awvalid = 1'b1;
        awaddr = address;
      end
      if (aw_done && w_done && wait_b > 0) begin
        wait_b--;
        if (wait_b == 0)
          bready = 1'b1;
      end
      if (edges > TIMEOUT) begin
        fail($sformatf("edge %0d: the write to %03x got no response (awready %b wready %b bvalid %b)", edge_count,
                       address, awready, wready, bvalid));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        break;
      end
    end
    write_open = 0;
  endtask

  // immediate: raise arvalid now instead of after the next axi_clk edge
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input bit immediate = 0);
    bit ar_done;
    bit ar_taken;
    bit r_taken;
    int wait_r;
    int edges;
    data = 'x;
    response = 2'bxx;
    read_open = 1;
    if (!immediate) begin
      axi_edge();
      #(skew_ns);
    end
    arvalid = 1'b1;
    araddr = address;
    ar_done = 0;
    wait_r = rready_delay;
    rready = (wait_r == 0);
    edges = 0;
    forever begin
      axi_edge();
      edges++;
      if (rvalid === 1'b1 && !ar_done)
        fail($sformatf("edge %0d: rvalid before the read address %03x was taken", edge_count, address));
      r_taken = (rvalid === 1'b1) && rready;
      ar_taken = !ar_done && arvalid && arready === 1'b1;
      if (r_taken) begin
        data = rdata;
        response = rresp;
      end
      if (ar_taken)
        last_ar_edge = edge_count;
      #(skew_ns);
      if (r_taken) begin
        rready = 1'b0;
        break;
      end
      if (ar_taken) begin
        ar_done = 1;
        arvalid = 1'b0;
      end
      if (ar_done && wait_r > 0) begin
        wait_r--;
        if (wait_r == 0)
          rready = 1'b1;
      end
      if (edges > TIMEOUT) begin
        fail($sformatf("edge %0d: the read of %03x got no data (arready %b rvalid %b)", edge_count, address, arready,
                       rvalid));
        arvalid = 1'b0;
        rready = 1'b0;
        break;
      end
    end
    read_open = 0;
  endtask

  // slave-side rules seen from the master
  bit              b_wait;
  bit              r_wait;
  logic [1:0]      b_held;
  logic [31:0]     r_held;
  logic [1:0]      rr_held;
  int              axi_reset_edges;
  int              core_reset_edges;
  bit              axi_reset_done;

  initial begin
    b_wait = 0;
    r_wait = 0;
    b_held = '0;
    r_held = '0;
    rr_held = '0;
    axi_reset_edges = 0;
    core_reset_edges = 0;
    axi_reset_done = 0;
  end

  // A core reset stops axi_clk, so no AXI transfer can complete while it lasts; the AXI block itself is not
  // in reset and its outputs hold, unknown at power-on. Readies must be low only under the AXI reset.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && axi_phase !== 1'b0)
        fail($sformatf("edge %0d: core reset: axi_phase is %b, so axi_clk still runs", edge_count, axi_phase));
    end
    else
      core_reset_edges = 0;

    if (axi_phase === 1'b1 && rst_n === 1'b1) begin
      if (aresetn !== 1'b1) begin
        axi_reset_edges++;
        axi_reset_done = 1;
        if (axi_reset_edges >= 2 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0
                                     || bvalid !== 1'b0 || rvalid !== 1'b0))
          fail($sformatf("edge %0d: AXI reset: aw %b w %b ar %b ready and b %b r %b valid must be low", edge_count,
                         awready, wready, arready, bvalid, rvalid));
        b_wait = 0;
        r_wait = 0;
      end
      else begin
        axi_reset_edges = 0;
        if (axi_reset_done && $isunknown({awready, wready, arready, bvalid, rvalid}))
          fail($sformatf("edge %0d: AXI handshake outputs unknown (aw %b w %b ar %b b %b r %b)", edge_count, awready,
                         wready, arready, bvalid, rvalid));
        if (b_wait && (bvalid !== 1'b1 || bresp !== b_held))
          fail($sformatf("edge %0d: bvalid or bresp changed before bready", edge_count));
        if (r_wait && (rvalid !== 1'b1 || rdata !== r_held || rresp !== rr_held))
          fail($sformatf("edge %0d: rvalid, rdata or rresp changed before rready", edge_count));
        if (bvalid === 1'b1 && !write_open)
          fail($sformatf("edge %0d: bvalid with no write open", edge_count));
        if (rvalid === 1'b1 && !read_open)
          fail($sformatf("edge %0d: rvalid with no read open", edge_count));
        b_wait = (bvalid === 1'b1) && !bready;
        r_wait = (rvalid === 1'b1) && !rready;
        b_held = bresp;
        r_held = rdata;
        rr_held = rresp;
      end
    end
  end

endmodule
