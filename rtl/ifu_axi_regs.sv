// AXI4-Lite slave and the control, status and parity registers, on axi_clk.
//
// A channel raises its ready one edge after it sees valid, and write address and write data
// are each held in a register until both are there. The write then takes one edge and raises
// bvalid. A read is answered at the edge that takes its address. Requests to the core clock
// domain (walk, counter clears) are registers of this domain, passed on only in the first
// core cycle after the axi_clk edge that set them, so each acts exactly once.
module ifu_axi_regs
  import ifu_pkg::*;
(
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,
  input  logic         axi_phase,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // control
  output logic [3:0]   way_disable,
  output logic         inject_instr,
  output logic [2:0]   inject_slot,
  output logic         inject_tag,
  input  logic         inject_instr_used,
  input  logic         inject_tag_used,
  output logic         walk_request,
  output logic [6:0]   clear,

  // status and log from the core clock domain
  input  logic         walk_busy,
  input  logic [1:0]   outstanding,
  input  logic         fetch_idle,
  input  logic         log_hold_valid,
  input  logic         log_hold_more,
  input  logic [13:0]  log_hold_entry,

  // counters
  input  logic [31:0]  parity_count,
  input  logic [31:0]  groups,
  input  logic [31:0]  dispatched,
  input  logic [31:0]  misses,
  input  logic [31:0]  redirects,
  input  logic [31:0]  hold_cycles,
  input  logic [31:0]  written
);

  // channel state
  // Every output comes from a register of this block, which only the AXI reset clears. In a
  // core reset axi_clk stops and the outputs hold, and an idle port holds its readies low
  // because they rise only in answer to a valid.
  logic         aw_ready_q;
  logic         aw_held_q;
  logic [11:2]  aw_addr_q;
  logic         w_ready_q;
  logic         w_held_q;
  logic [4:0]   w_data_q;
  logic         b_valid_q;
  logic         b_error_q;
  logic         ar_ready_q;
  logic         r_valid_q;
  logic [31:0]  r_data_q;
  logic         r_error_q;

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready = w_ready_q;
  assign s_axi_bvalid = b_valid_q;
  assign s_axi_bresp = {b_error_q, 1'b0};
  assign s_axi_arready = ar_ready_q;
  assign s_axi_rvalid = r_valid_q;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = {r_error_q, 1'b0};

  // registers
  logic [3:0]   way_disable_q;
  logic         inject_instr_q;
  logic [2:0]   inject_slot_q;
  logic         inject_tag_q;
  logic [15:0]  log_q;
  logic         walk_q;
  logic [6:0]   clear_q;

  // write decode
  logic         write_now;
  logic         write_error;
  logic         write_ctrl;
  logic         write_walk;
  logic         write_inject;
  logic         write_log;
  logic [6:0]   write_clear;

  assign write_now = aw_held_q & w_held_q;

  always_comb begin
    write_error = 1'b0;
    write_ctrl = 1'b0;
    write_walk = 1'b0;
    write_inject = 1'b0;
    write_log = 1'b0;
    write_clear = 7'd0;
    // writes to the read-only registers are taken and ignored
    case (aw_addr_q)
      REG_ID[11:2],
      REG_STATUS[11:2]: write_error = 1'b0;
      REG_PARITY_LOG[11:2]: write_log = 1'b1;
      REG_CTRL[11:2]: begin
        write_error = w_data_q[3:0] == 4'hf;
        write_ctrl = ~write_error;
        write_walk = ~write_error;
      end
      REG_INVALIDATE[11:2]: write_walk = w_data_q[0];
      REG_PARITY_INJECT[11:2]: write_inject = 1'b1;
      REG_PARITY_COUNT[11:2]: write_clear[0] = 1'b1;
      REG_GROUPS[11:2]: write_clear[1] = 1'b1;
      REG_DISPATCHED[11:2]: write_clear[2] = 1'b1;
      REG_MISSES[11:2]: write_clear[3] = 1'b1;
      REG_REDIRECTS[11:2]: write_clear[4] = 1'b1;
      REG_HOLD_CYCLES[11:2]: write_clear[5] = 1'b1;
      REG_WRITTEN[11:2]: write_clear[6] = 1'b1;
      default: write_error = 1'b1;
    endcase
  end

  // metal revision, one tie pair per bit
  logic [3:0]   metal_revision;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    ifu_revision_bit #(
      .VALUE (IFU_METAL_REVISION[i])
    ) u_revision (
      .value (metal_revision[i])
    );
  end

  // read decode
  logic [31:0]  read_data;
  logic         read_error;

  always_comb begin
    read_error = 1'b0;
    case (s_axi_araddr[11:2])
      REG_ID[11:2]: read_data = {IFU_ID_NAME, IFU_BASE_RELEASE, metal_revision};
      REG_CTRL[11:2]: read_data = {28'd0, way_disable_q};
      REG_INVALIDATE[11:2]: read_data = 32'd0;
      REG_STATUS[11:2]: read_data = {28'd0, fetch_idle, outstanding, walk_busy};
      REG_PARITY_INJECT[11:2]: read_data = {27'd0, inject_tag_q, inject_slot_q, inject_instr_q};
      REG_PARITY_LOG[11:2]: read_data = {16'd0, log_q};
      REG_PARITY_COUNT[11:2]: read_data = parity_count;
      REG_GROUPS[11:2]: read_data = groups;
      REG_DISPATCHED[11:2]: read_data = dispatched;
      REG_MISSES[11:2]: read_data = misses;
      REG_REDIRECTS[11:2]: read_data = redirects;
      REG_HOLD_CYCLES[11:2]: read_data = hold_cycles;
      REG_WRITTEN[11:2]: read_data = written;
      default: begin
        read_data = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // channel registers
  logic         aw_take;
  logic         w_take;
  logic         ar_take;
  logic         aw_held_next;
  logic         w_held_next;
  logic         b_valid_next;
  logic         r_valid_next;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_comb begin
    aw_held_next = (aw_held_q | aw_take) & ~write_now;
    w_held_next = (w_held_q | w_take) & ~write_now;
    b_valid_next = write_now | (b_valid_q & ~s_axi_bready);
    r_valid_next = ar_take | (r_valid_q & ~s_axi_rready);
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata[4:0];
    end
    if (ar_take) begin
      r_data_q <= read_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      aw_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_ready_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
    end else begin
      aw_ready_q <= s_axi_awvalid & ~aw_held_next & ~b_valid_next;
      aw_held_q <= aw_held_next;
      w_ready_q <= s_axi_wvalid & ~w_held_next & ~b_valid_next;
      w_held_q <= w_held_next;
      b_valid_q <= b_valid_next;
      ar_ready_q <= s_axi_arvalid & ~r_valid_next;
      r_valid_q <= r_valid_next;
      if (write_now) begin
        b_error_q <= write_error;
      end
      if (ar_take) begin
        r_error_q <= read_error;
      end
    end
  end

  // parity log: the clear first, then the errors of the hand-over in their order
  logic [15:0]  log_base;
  logic [15:0]  log_next;

  assign log_base = (write_now && write_log) ? 16'd0 : log_q;

  always_comb begin
    log_next = log_base;
    if (log_hold_valid) begin
      if (log_base[0]) begin
        log_next[15] = 1'b1;
      end else begin
        log_next = {log_hold_more, log_hold_entry, 1'b1};
      end
    end
  end

  // control registers
  // A write to PARITY_INJECT wins over the clear by a use in the same edge. The slot is
  // cleared with the last armed fault, so a spent register reads 0.
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      way_disable_q <= 4'd0;
      inject_instr_q <= 1'b0;
      inject_slot_q <= 3'd0;
      inject_tag_q <= 1'b0;
      log_q <= 16'd0;
      walk_q <= 1'b0;
      clear_q <= 7'd0;
    end else begin
      if (write_now && write_ctrl) begin
        way_disable_q <= w_data_q[3:0];
      end
      if (write_now && write_inject) begin
        inject_instr_q <= w_data_q[0];
        inject_slot_q <= w_data_q[3:1];
        inject_tag_q <= w_data_q[4];
      end else begin
        if (inject_instr_used) begin
          inject_instr_q <= 1'b0;
          inject_slot_q <= 3'd0;
        end
        if (inject_tag_used) begin
          inject_tag_q <= 1'b0;
        end
        if (inject_tag_used && !inject_instr_q) begin
          inject_slot_q <= 3'd0;
        end
      end
      log_q <= log_next;
      walk_q <= write_now & write_walk;
      clear_q <= write_now ? write_clear : 7'd0;
    end
  end

  assign way_disable = way_disable_q;
  assign inject_instr = inject_instr_q;
  assign inject_slot = inject_slot_q;
  assign inject_tag = inject_tag_q;
  assign walk_request = walk_q & ~axi_phase;
  assign clear = clear_q & {7{~axi_phase}};

endmodule
