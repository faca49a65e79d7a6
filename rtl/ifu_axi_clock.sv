// axi_clk: every second core clock pulse, with the phase register behind axi_phase
module ifu_axi_clock
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_phase
);

  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = phase_q;

endmodule
