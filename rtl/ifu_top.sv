module ifu_top
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // west: redirect
  input  logic         redir_valid,
  input  logic [63:0]  redir_addr,

  // north: refill from L2
  input  logic         refill_valid,
  input  logic [255:0] refill_data,
  input  logic [7:0]   refill_set,
  input  logic [1:0]   refill_way,
  output logic         refill_ready,

  // north: miss request
  output logic         miss_valid,
  output logic [42:5]  miss_addr,
  output logic [1:0]   miss_way,
  input  logic         miss_ready,

  // south: dispatch slots
  output logic [3:0]   disp_int_valid,
  output logic [439:0] disp_int_op,
  output logic [3:0]   disp_fp_valid,
  output logic [439:0] disp_fp_op,
  output logic [1:0]   disp_br_valid,
  output logic [219:0] disp_br_op,

  // south: returned credits
  input  logic [2:0]   credit_int,
  input  logic [2:0]   credit_fp,
  input  logic [1:0]   credit_br,

  // east: AXI4-Lite on axi_clk
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase
);

endmodule
