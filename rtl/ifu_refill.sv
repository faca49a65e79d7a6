// Refill input register, predecode and the refill bus register.
//
// A line from L2 is taken into the input register when it is empty and looked up in the
// miss table. A line that matches no live entry is dropped there. A matching line is
// predecoded, eight slot words with their parity, into the refill bus register, whose
// rf_valid cycle starts the read-modify-write of banks and tags. The start yields to a
// redirect and never follows another start directly, because the cycle after rf_valid is
// the write cycle.
module ifu_refill
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // refill port
  input  logic         refill_valid,
  input  logic [255:0] refill_data,
  input  logic [7:0]   refill_set,
  input  logic [1:0]   refill_way,
  output logic         refill_ready,

  // start conditions
  input  logic         redirect,
  input  logic         flush,
  input  logic         walk_busy,

  // miss table lookup
  output logic         lookup_valid,
  output logic [7:0]   lookup_set,
  output logic [1:0]   lookup_way,
  input  logic         lookup_live,
  input  logic         lookup_index,
  output logic         launch,

  // refill bus to the slices
  output logic         rf_valid,
  output logic [7:0]   rf_set,
  output logic [1:0]   rf_way,
  output logic [319:0] rf_data,

  // tag write in the cycle after rf_valid
  output logic         write_valid,
  output logic         write_index,
  output logic         write_inject,
  input  logic         write_live,

  // parity injection
  input  logic         axi_phase,
  input  logic         inject_instr,
  input  logic [2:0]   inject_slot,
  input  logic         inject_tag,
  output logic         inject_instr_used,
  output logic         inject_tag_used
);

  // input register
  logic         input_valid_q;
  logic [255:0] input_data_q;
  logic [7:0]   input_set_q;
  logic [1:0]   input_way_q;
  logic         input_clk;
  logic         consume;
  logic         rf_valid_q;
  logic         write_valid_q;

  // start
  // No line starts at the redirect edge, because the redirect's group is issued there and
  // reads the macros in the next cycle. The group waits instead only when a refill started
  // just before the redirect writes in the flush cycle. It then reads in the cycle after, so
  // no line starts in that flush cycle either, and the group loses one cycle at most.
  assign refill_ready = ~input_valid_q & rst_n;
  assign launch = input_valid_q & lookup_live & ~rf_valid_q & ~walk_busy & ~redirect & ~(flush & write_valid_q);
  assign consume = input_valid_q & (~lookup_live | launch);

  ifu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (refill_valid & ~input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= refill_data;
    input_set_q <= refill_set;
    input_way_q <= refill_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else if (input_valid_q) begin
      input_valid_q <= ~consume;
    end else begin
      input_valid_q <= refill_valid;
    end
  end

  assign lookup_valid = input_valid_q;
  assign lookup_set = input_set_q;
  assign lookup_way = input_way_q;

  // predecode
  // A fault is spent only when the line that carries it is written live, since a line that
  // a walk makes stale or a core reset catches is lost. From its write cycle on, the next
  // line no longer takes the fault, until the register that armed it has seen the use at its
  // next clock edge.
  logic         instr_used_q;
  logic         tag_used_q;
  logic         rf_instr_q;
  logic         rf_inject_q;
  logic         instr_armed;
  logic         tag_armed;
  logic [319:0] words;

  assign instr_armed = inject_instr & ~instr_used_q & ~(write_valid_q & rf_instr_q);
  assign tag_armed = inject_tag & ~tag_used_q & ~(write_valid_q & rf_inject_q);

  function automatic pd_class_e predecode_class(input logic [6:0] opcode);
    case (opcode)
      7'b1100011,
      7'b1101111,
      7'b1100111: return PD_BR;
      7'b1000011,
      7'b1000111,
      7'b1001011,
      7'b1001111,
      7'b1010011: return PD_FP;
      7'b0000011,
      7'b0000111,
      7'b0001111,
      7'b0010011,
      7'b0010111,
      7'b0011011,
      7'b0100011,
      7'b0100111,
      7'b0101111,
      7'b0110011,
      7'b0110111,
      7'b0111011,
      7'b1110011: return PD_INT;
      default: return PD_ILLEGAL;
    endcase
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_word_t word;
      word.instr = input_data_q[32*k +: 32];
      word.pd_class = predecode_class(word.instr[6:0]);
      word.pd_opcode = word.instr[6:2];
      word.parity = (^{word.pd_opcode, word.pd_class, word.instr}) ^ (instr_armed & (inject_slot == 3'(k)));
      words[40*k +: 40] = word;
    end
  end

  // refill bus register
  // It loads while a line waits and holds through the write cycle that follows rf_valid.
  logic [319:0] rf_data_q;
  logic [7:0]   rf_set_q;
  logic [1:0]   rf_way_q;
  logic         rf_index_q;
  logic         bus_clk;

  ifu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (input_valid_q & ~rf_valid_q),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rf_data_q <= words;
    rf_set_q <= input_set_q;
    rf_way_q <= input_way_q;
    rf_index_q <= lookup_index;
    rf_instr_q <= instr_armed;
    rf_inject_q <= tag_armed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      rf_valid_q <= launch;
      write_valid_q <= rf_valid_q;
    end
  end

  // The use is held until an axi_clk edge has seen it, and no reset clears it. The AXI
  // registers keep their values through a core reset, in which axi_phase stays low, so a line
  // written just before the reset spends its fault whatever the phase of axi_clk. The AXI
  // inputs may not reach this clock's registers, so the AXI reset cannot clear it either: the
  // first cycle with axi_phase high after power-on empties it, before the AXI reset ends.
  always_ff @(posedge clk) begin
    instr_used_q <= (write_valid_q & rf_instr_q & write_live) | (instr_used_q & ~axi_phase);
    tag_used_q <= (write_valid_q & rf_inject_q & write_live) | (tag_used_q & ~axi_phase);
  end

  assign rf_valid = rf_valid_q;
  assign rf_set = rf_set_q;
  assign rf_way = rf_way_q;
  assign rf_data = rf_data_q;
  assign write_valid = write_valid_q;
  assign write_index = rf_index_q;
  assign write_inject = rf_inject_q;
  assign inject_instr_used = instr_used_q;
  assign inject_tag_used = tag_used_q;

endmodule
