// Scan shift of the linked netlists: a random pattern through every chain at 100 MHz
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 16;
  localparam int MIN_COMPARED = 16;

  logic        clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  bit   pattern  [CHAINS][SHIFT_CYCLES];
  logic captured [CHAINS][SHIFT_CYCLES];

  always #5 clk = ~clk;

  ifu_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .redir_valid    (1'b0),
    .redir_addr     (64'd0),
    .refill_valid   (1'b0),
    .refill_data    (256'd0),
    .refill_set     (8'd0),
    .refill_way     (2'd0),
    .refill_ready   (),
    .miss_valid     (),
    .miss_addr      (),
    .miss_way       (),
    .miss_ready     (1'b0),
    .disp_int_valid (),
    .disp_int_op    (),
    .disp_fp_valid  (),
    .disp_fp_op     (),
    .disp_br_valid  (),
    .disp_br_op     (),
    .credit_int     (3'd0),
    .credit_fp      (3'd0),
    .credit_br      (2'd0),
    .s_axi_aresetn  (1'b1),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .axi_phase      ()
  );

  // A bit shifted in before edge n leaves the chain after edge n + length - 1.
  function automatic bit shifts_through(int chain, int length, bit invert);
    for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++)
      if (captured[chain][cycle] !== (pattern[chain][cycle + 1 - length] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failures;

    failures = 0;

    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = 1'($urandom());

    // shift
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain][cycle] = scan_out[chain];
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit found_invert;

      if (shifts_through(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain])) begin
        $display("chain %2d: %4d flops, %s, pass", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
        continue;
      end
      failures++;
      found = 0;
      for (int length = 1; length <= SHIFT_CYCLES - MIN_COMPARED && found == 0; length++)
        for (int invert = 0; invert < 2 && found == 0; invert++)
          if (shifts_through(chain, length, 1'(invert))) begin
            found = length;
            found_invert = 1'(invert);
          end
      if (found != 0)
        $error("chain %0d: shifts through %0d flops (%s), the netlist has %0d (%s)", chain, found,
               found_invert ? "inverting" : "not inverting", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      else
        $error("chain %0d: the pattern does not come out of scan_out[%0d] (%0d flops expected)", chain, chain,
               CHAIN_LENGTH[chain]);
    end

    if (failures == 0)
      $display("scan shift: all %0d chains pass after %0d cycles", CHAINS, SHIFT_CYCLES);
    else
      $display("scan shift: %0d of %0d chains fail", failures, CHAINS);
    $finish;
  end

endmodule
