module ifu_top
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase
);

  // partition buses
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
  logic [319:0] rf_data;
  logic [7:0]   col_valid;
  logic [879:0] col_op;
  logic [7:0]   col_pop;
  logic [15:0]  buf_free;
  logic [7:0]   perr;
  logic         grp_drop;
  logic         flush;
  logic [2:0]   flush_offset;
  logic [2:0]   disp_count;

  // The drop goes back to the slices in the cycle the errors arrive.
  assign grp_drop = |perr;

  // fetch slices

  ifu_slice u_slice0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .slice_id  (2'd0),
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
    .rf_data   (rf_data[79:0]),
    .col_valid (col_valid[1:0]),
    .col_op    (col_op[219:0]),
    .col_pop   (col_pop[1:0]),
    .buf_free  (buf_free[3:0]),
    .perr      (perr[1:0]),
    .grp_drop  (grp_drop),
    .flush     (flush)
  );

  ifu_slice u_slice1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .slice_id  (2'd1),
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
    .rf_data   (rf_data[159:80]),
    .col_valid (col_valid[3:2]),
    .col_op    (col_op[439:220]),
    .col_pop   (col_pop[3:2]),
    .buf_free  (buf_free[7:4]),
    .perr      (perr[3:2]),
    .grp_drop  (grp_drop),
    .flush     (flush)
  );

  ifu_slice u_slice2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .slice_id  (2'd2),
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
    .rf_data   (rf_data[239:160]),
    .col_valid (col_valid[5:4]),
    .col_op    (col_op[659:440]),
    .col_pop   (col_pop[5:4]),
    .buf_free  (buf_free[11:8]),
    .perr      (perr[5:4]),
    .grp_drop  (grp_drop),
    .flush     (flush)
  );

  ifu_slice u_slice3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8]),
    .slice_id  (2'd3),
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
    .rf_data   (rf_data[319:240]),
    .col_valid (col_valid[7:6]),
    .col_op    (col_op[879:660]),
    .col_pop   (col_pop[7:6]),
    .buf_free  (buf_free[15:12]),
    .perr      (perr[7:6]),
    .grp_drop  (grp_drop),
    .flush     (flush)
  );

  // dispatch
  ifu_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .col_valid      (col_valid),
    .col_op         (col_op),
    .col_pop        (col_pop),
    .flush          (flush),
    .flush_offset   (flush_offset),
    .disp_int_valid (disp_int_valid),
    .disp_int_op    (disp_int_op),
    .disp_fp_valid  (disp_fp_valid),
    .disp_fp_op     (disp_fp_op),
    .disp_br_valid  (disp_br_valid),
    .disp_br_op     (disp_br_op),
    .disp_count     (disp_count),
    .credit_int     (credit_int),
    .credit_fp      (credit_fp),
    .credit_br      (credit_br)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[1:0] = 2'b00;

  // fetch control
  // Everything that waits for a walk sees it from the cycle in which it is requested,
  // one core cycle before walk_busy rises.
  logic         walk_busy;
  logic         walk_request;
  logic         walk_active;
  logic         launch;
  logic         read_valid;
  logic         read_odd;
  logic         compare_live;
  logic         compare_fault;
  logic         compare_skip_l;
  logic         compare_needs_next;
  logic [42:5]  compare_line_l;
  logic [42:5]  compare_line_n;
  logic         miss_l;
  logic         miss_n;
  logic         drop_valid;
  logic [42:5]  drop_line;
  logic [1:0]   drop_way;
  logic [2:0]   drop_slot;
  logic         fetch_wake;
  logic         hold_event;
  logic [3:0]   written_count;
  logic         fetch_idle;

  assign walk_active = walk_busy | walk_request;

  ifu_fetch_ctrl u_fetch_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .redir_valid        (redir_valid),
    .redir_addr         (redir_addr),
    .fa_valid           (fa_valid),
    .fa_offset          (fa_offset),
    .fa_row_l           (fa_row_l),
    .fa_row_n           (fa_row_n),
    .flush              (flush),
    .flush_offset       (flush_offset),
    .buf_free           (buf_free),
    .perr               (perr),
    .grp_drop           (grp_drop),
    .walk_busy          (walk_active),
    .refill_launch      (launch),
    .refill_read        (rf_valid),
    .read_valid         (read_valid),
    .read_odd           (read_odd),
    .compare_live       (compare_live),
    .compare_fault      (compare_fault),
    .compare_skip_l     (compare_skip_l),
    .compare_needs_next (compare_needs_next),
    .compare_line_l     (compare_line_l),
    .compare_line_n     (compare_line_n),
    .hit_valid          (hit_valid),
    .hit_way_l          (hit_way_l),
    .hit_way_n          (hit_way_n),
    .miss_l             (miss_l),
    .miss_n             (miss_n),
    .drop_valid         (drop_valid),
    .drop_line          (drop_line),
    .drop_way           (drop_way),
    .drop_slot          (drop_slot),
    .fetch_wake         (fetch_wake),
    .hold_event         (hold_event),
    .written_count      (written_count),
    .fetch_idle         (fetch_idle)
  );

  // tags
  logic         write_valid;
  logic         write_index;
  logic         write_inject;
  logic [29:0]  write_tag;
  logic         write_live;
  logic [123:0] tag_l;
  logic [123:0] tag_n;
  logic [3:0]   tag_error_l;
  logic [3:0]   tag_error_n;

  ifu_tag_array u_tag_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fa_valid    (fa_valid),
    .fa_row_l    (fa_row_l[7:1]),
    .fa_row_n    (fa_row_n[7:1]),
    .read_valid  (read_valid),
    .read_odd    (read_odd),
    .rmw_read    (rf_valid),
    .rmw_write   (write_valid),
    .rmw_set     (rf_set),
    .rmw_way     (rf_way),
    .rmw_tag     (write_tag),
    .rmw_inject  (write_inject),
    .walk_start  (walk_request),
    .walk_busy   (walk_busy),
    .tag_l       (tag_l),
    .tag_n       (tag_n),
    .tag_error_l (tag_error_l),
    .tag_error_n (tag_error_n)
  );

  logic [3:0]   way_disable;
  logic [3:0]   valid_l;
  logic [3:0]   valid_n;
  logic [3:0]   bad_l;
  logic [3:0]   bad_n;

  ifu_tag_compare u_tag_compare (
    .tag_l       (tag_l),
    .tag_n       (tag_n),
    .tag_error_l (tag_error_l),
    .tag_error_n (tag_error_n),
    .live        (compare_live),
    .fault       (compare_fault),
    .skip_l      (compare_skip_l),
    .needs_next  (compare_needs_next),
    .expect_l    (compare_line_l[42:13]),
    .expect_n    (compare_line_n[42:13]),
    .way_disable (way_disable),
    .hit_valid   (hit_valid),
    .hit_way_l   (hit_way_l),
    .hit_way_n   (hit_way_n),
    .miss_l      (miss_l),
    .miss_n      (miss_n),
    .valid_l     (valid_l),
    .valid_n     (valid_n),
    .bad_l       (bad_l),
    .bad_n       (bad_n)
  );

  // misses
  logic         lookup_valid;
  logic [7:0]   lookup_set;
  logic [1:0]   lookup_way;
  logic         lookup_live;
  logic         lookup_index;
  logic [1:0]   outstanding;
  logic         miss_sent;
  logic         log_valid;
  logic [13:0]  log_entry;

  ifu_miss_ctrl u_miss_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .way_disable  (way_disable),
    .miss_l       (miss_l),
    .miss_n       (miss_n),
    .line_l       (compare_line_l),
    .line_n       (compare_line_n),
    .valid_l      (valid_l),
    .valid_n      (valid_n),
    .bad_l        (bad_l),
    .bad_n        (bad_n),
    .drop_valid   (drop_valid),
    .drop_line    (drop_line),
    .drop_way     (drop_way),
    .drop_slot    (drop_slot),
    .walk_start   (walk_request),
    .walk_busy    (walk_busy),
    .lookup_valid (lookup_valid),
    .lookup_set   (lookup_set),
    .lookup_way   (lookup_way),
    .lookup_live  (lookup_live),
    .lookup_index (lookup_index),
    .fill_start   (launch),
    .write_done   (write_valid),
    .write_index  (write_index),
    .write_tag    (write_tag),
    .write_live   (write_live),
    .miss_valid   (miss_valid),
    .miss_addr    (miss_addr),
    .miss_way     (miss_way),
    .miss_ready   (miss_ready),
    .fetch_wake   (fetch_wake),
    .outstanding  (outstanding),
    .miss_sent    (miss_sent),
    .log_valid    (log_valid),
    .log_entry    (log_entry)
  );

  // refill
  logic         axi_clk;
  logic         axi_phase_q;
  logic         inject_instr;
  logic [2:0]   inject_slot;
  logic         inject_tag;
  logic         inject_instr_used;
  logic         inject_tag_used;

  ifu_refill u_refill (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .refill_valid      (refill_valid),
    .refill_data       (refill_data),
    .refill_set        (refill_set),
    .refill_way        (refill_way),
    .refill_ready      (refill_ready),
    .redirect          (redir_valid),
    .flush             (flush),
    .walk_busy         (walk_active),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_way        (lookup_way),
    .lookup_live       (lookup_live),
    .lookup_index      (lookup_index),
    .launch            (launch),
    .rf_valid          (rf_valid),
    .rf_set            (rf_set),
    .rf_way            (rf_way),
    .rf_data           (rf_data),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_inject      (write_inject),
    .write_live        (write_live),
    .axi_phase         (axi_phase_q),
    .inject_instr      (inject_instr),
    .inject_slot       (inject_slot),
    .inject_tag        (inject_tag),
    .inject_instr_used (inject_instr_used),
    .inject_tag_used   (inject_tag_used)
  );

  // counters
  logic [6:0]   clear;
  logic [31:0]  parity_count;
  logic [31:0]  groups;
  logic [31:0]  dispatched;
  logic [31:0]  misses;
  logic [31:0]  redirects;
  logic [31:0]  hold_cycles;
  logic [31:0]  written;
  logic         log_hold_valid;
  logic         log_hold_more;
  logic [13:0]  log_hold_entry;

  ifu_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_phase      (axi_phase_q),
    .group_issued   (fa_valid),
    .disp_count     (disp_count),
    .miss_sent      (miss_sent),
    .redirect       (redir_valid),
    .hold_event     (hold_event),
    .written_count  (written_count),
    .log_valid      (log_valid),
    .log_entry      (log_entry),
    .clear          (clear),
    .parity_count   (parity_count),
    .groups         (groups),
    .dispatched     (dispatched),
    .misses         (misses),
    .redirects      (redirects),
    .hold_cycles    (hold_cycles),
    .written        (written),
    .log_hold_valid (log_hold_valid),
    .log_hold_more  (log_hold_more),
    .log_hold_entry (log_hold_entry)
  );

  // AXI clock and registers
  ifu_axi_clock u_axi_clock (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase_q)
  );

  assign axi_phase = axi_phase_q;

  ifu_axi_regs u_axi_regs (
    .axi_clk           (axi_clk),
    .s_axi_aresetn     (s_axi_aresetn),
    .axi_phase         (axi_phase_q),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .way_disable       (way_disable),
    .inject_instr      (inject_instr),
    .inject_slot       (inject_slot),
    .inject_tag        (inject_tag),
    .inject_instr_used (inject_instr_used),
    .inject_tag_used   (inject_tag_used),
    .walk_request      (walk_request),
    .clear             (clear),
    .walk_busy         (walk_busy),
    .outstanding       (outstanding),
    .fetch_idle        (fetch_idle),
    .log_hold_valid    (log_hold_valid),
    .log_hold_more     (log_hold_more),
    .log_hold_entry    (log_hold_entry),
    .parity_count      (parity_count),
    .groups            (groups),
    .dispatched        (dispatched),
    .misses            (misses),
    .redirects         (redirects),
    .hold_cycles       (hold_cycles),
    .written           (written)
  );

endmodule
