// Four-state reset check: no control signal of the top is unknown once its reset is over
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REDIRECT_CYCLES = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         redir_valid = 1'b0;
  logic [63:0]  redir_addr = '0;

  logic         refill_ready;
  logic         miss_valid;
  logic [3:0]   disp_int_valid;
  logic [3:0]   disp_fp_valid;
  logic [1:0]   disp_br_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic         axi_phase;

  bit           core_checks = 1'b0;
  bit           axi_checks = 1'b0;
  int           cycle = 0;
  int           failures = 0;
  bit           reported [string];

  always #0.588 clk = ~clk;

  ifu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (),
    .redir_valid    (redir_valid),
    .redir_addr     (redir_addr),
    .refill_valid   (1'b0),
    .refill_data    (256'd0),
    .refill_set     (8'd0),
    .refill_way     (2'd0),
    .refill_ready   (refill_ready),
    .miss_valid     (miss_valid),
    .miss_addr      (),
    .miss_way       (),
    .miss_ready     (1'b1),
    .disp_int_valid (disp_int_valid),
    .disp_int_op    (),
    .disp_fp_valid  (disp_fp_valid),
    .disp_fp_op     (),
    .disp_br_valid  (disp_br_valid),
    .disp_br_op     (),
    .credit_int     (3'd0),
    .credit_fp      (3'd0),
    .credit_br      (2'd0),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .axi_phase      (axi_phase)
  );

  function automatic void expect_known(string name, logic [63:0] value);
    if (!$isunknown(value) || reported.exists(name))
      return;
    reported[name] = 1'b1;
    failures++;
    $error("cycle %0d after rst_n rose: %s is %0b", cycle, name, value);
  endfunction

  // checks at each falling edge, once the signal's own reset is over
  always @(negedge clk) begin
    if (core_checks) begin
      cycle++;
      expect_known("disp_int_valid", disp_int_valid);
      expect_known("disp_fp_valid", disp_fp_valid);
      expect_known("disp_br_valid", disp_br_valid);
      expect_known("miss_valid", miss_valid);
      expect_known("refill_ready", refill_ready);
      expect_known("axi_phase", axi_phase);
      expect_known("fa_valid", dut.fa_valid);
      expect_known("hit_valid", dut.hit_valid);
      expect_known("rf_valid", dut.rf_valid);
      expect_known("col_valid", dut.col_valid);
      expect_known("col_pop", dut.col_pop);
      expect_known("buf_free", dut.buf_free);
      expect_known("perr", dut.perr);
      expect_known("grp_drop", dut.grp_drop);
      expect_known("flush", dut.flush);
      expect_known("disp_count", dut.disp_count);
    end
    if (axi_checks) begin
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
    end
  end

  initial begin
    // core reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_checks = 1'b1;

    // AXI reset until two axi_clk edges after rst_n rose
    repeat (2) begin
      do @(negedge clk); while (axi_phase !== 1'b1);
      @(posedge clk);
    end
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_checks = 1'b1;

    // idle through the invalidation walk, then one redirect
    repeat (IDLE_CYCLES) @(negedge clk);
    redir_valid = 1'b1;
    redir_addr = 64'h1004;
    @(negedge clk);
    redir_valid = 1'b0;
    repeat (REDIRECT_CYCLES) @(negedge clk);

    if (failures == 0)
      $display("reset x-check: every control signal known for %0d cycles after rst_n rose", cycle);
    else
      $display("reset x-check: unknown control signals: %0d", failures);
    $finish;
  end

endmodule
