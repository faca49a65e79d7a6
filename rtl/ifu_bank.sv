// One bank of the fetch slice holds one instruction slot of every line, in four ways of 256 rows.
// A group's row is captured by the macros at edge 1, read into the clock-gated read registers at
// edge 2, and the hit-way broadcast picks one way into the slot register at edge 3. A refill reads
// its row in the rf_valid cycle and writes it back in the next cycle with one way replaced.
module ifu_bank
  import ifu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           bank_id,

  // fetch address
  input  logic                 fa_valid,
  input  logic [2:0]           fa_offset,
  input  logic [7:0]           fa_row_l,
  input  logic [7:0]           fa_row_n,

  // group stages
  input  logic                 read_valid,
  input  logic                 select_valid,
  input  logic [2:0]           select_offset,

  // hit-way broadcast
  input  logic                 hit_valid,
  input  logic [3:0]           hit_way_l,
  input  logic [3:0]           hit_way_n,
  input  logic                 grp_drop,
  input  logic                 flush,

  // refill
  input  logic                 rf_valid,
  input  logic [7:0]           rf_set,
  input  logic [1:0]           rf_way,
  input  logic [SLOT_BITS-1:0] rf_word,

  // slot register
  output logic                 slot_valid,
  output logic                 slot_empty,
  output logic                 slot_fault,
  output logic                 slot_error,
  output slot_word_t           slot_word,
  output logic [7:0]           slot_row
);

  // refill write registers
  logic       write_pending;
  logic [7:0] write_set;
  logic [3:0] write_way_select;
  slot_word_t write_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= rf_valid;
  end

  always_ff @(posedge clk) begin
    write_set        <= rf_set;
    write_way_select <= 4'b0001 << rf_way;
    write_word       <= rf_word;
  end

  // address mux
  logic       fa_use_l;
  logic [7:0] fa_row;
  logic [7:0] sram_row;
  logic       sram_enable;

  assign fa_use_l = bank_id >= fa_offset;
  assign fa_row = fa_use_l ? fa_row_l : fa_row_n;

  always_comb begin
    if (rf_valid)
      sram_row = rf_set;
    else if (write_pending)
      sram_row = write_set;
    else
      sram_row = fa_row;
  end

  assign sram_enable = fa_valid | rf_valid | write_pending;

  // macros and merged write data
  logic [63:0] way01_rdata;
  logic [63:0] way23_rdata;
  logic [31:0] predecode_rdata;
  logic [63:0] way01_wdata;
  logic [63:0] way23_wdata;
  logic [31:0] predecode_wdata;

  always_comb begin
    way01_wdata = way01_rdata;
    way23_wdata = way23_rdata;
    predecode_wdata = predecode_rdata;
    if (write_way_select[0])
      way01_wdata[31:0] = write_word.instr;
    if (write_way_select[1])
      way01_wdata[63:32] = write_word.instr;
    if (write_way_select[2])
      way23_wdata[31:0] = write_word.instr;
    if (write_way_select[3])
      way23_wdata[63:32] = write_word.instr;
    for (int w = 0; w < 4; w++)
      if (write_way_select[w])
        predecode_wdata[8*w +: 8] = {write_word.parity, write_word.pd_opcode, write_word.pd_class};
  end

  ifu_sram_256x64 u_sram_way01 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write_pending),
    .addr  (sram_row),
    .wdata (way01_wdata),
    .rdata (way01_rdata)
  );

  ifu_sram_256x64 u_sram_way23 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write_pending),
    .addr  (sram_row),
    .wdata (way23_wdata),
    .rdata (way23_rdata)
  );

  ifu_sram_256x32 u_sram_predecode (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write_pending),
    .addr  (sram_row),
    .wdata (predecode_wdata),
    .rdata (predecode_rdata)
  );

  // row tracking for the pc
  logic [7:0] read_row;
  logic [7:0] select_row;

  always_ff @(posedge clk) begin
    read_row   <= fa_row;
    select_row <= read_row;
    slot_row   <= select_row;
  end

  // read registers
  logic       read_clk;
  slot_word_t read_word [4];

  ifu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word[0] <= {predecode_rdata[7:0], way01_rdata[31:0]};
    read_word[1] <= {predecode_rdata[15:8], way01_rdata[63:32]};
    read_word[2] <= {predecode_rdata[23:16], way23_rdata[31:0]};
    read_word[3] <= {predecode_rdata[31:24], way23_rdata[63:32]};
  end

  // Everything that does not need the broadcast is settled here from the read registers, so that
  // hit_way_l and hit_way_n, which arrive late, only pass a one-hot AND-OR into the slot register.
  logic                 select_use_l;
  logic                 select_at_offset;
  logic [SLOT_BITS-1:0] candidate_l [4];
  logic [SLOT_BITS-1:0] candidate_n [4];
  logic [3:0]           error_l;
  logic [3:0]           error_n;

  assign select_use_l = bank_id >= select_offset;
  assign select_at_offset = bank_id == select_offset;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      candidate_l[w] = select_use_l ? read_word[w] : '0;
      candidate_n[w] = select_use_l ? '0 : read_word[w];
      error_l[w] = select_use_l & (^read_word[w]);
      error_n[w] = !select_use_l & (^read_word[w]);
    end
  end

  // way select
  logic [SLOT_BITS-1:0] picked_word;
  logic                 picked_error;
  logic                 picked_any;
  logic                 line_hit;
  logic                 next_hit;
  logic                 fault_group;
  logic                 delivered;

  always_comb begin
    picked_word = '0;
    for (int w = 0; w < 4; w++)
      picked_word = picked_word
                  | ({SLOT_BITS{hit_way_l[w]}} & candidate_l[w])
                  | ({SLOT_BITS{hit_way_n[w]}} & candidate_n[w]);
  end

  assign picked_error = |((hit_way_l & error_l) | (hit_way_n & error_n));
  assign line_hit = |hit_way_l;
  assign next_hit = |hit_way_n;
  assign picked_any = select_use_l ? line_hit : next_hit;
  assign fault_group = !line_hit & !next_hit;
  assign delivered = select_valid & hit_valid & !grp_drop & !flush;

  // slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      slot_valid <= delivered;
      slot_error <= delivered & picked_error;
    end
  end

  // A slot whose line is not delivered is empty. A delivered group with neither line is an access
  // fault, and only the slot at the offset carries it. L alone missing is the replay of a partial group.
  always_ff @(posedge clk) begin
    slot_word  <= picked_word;
    slot_fault <= fault_group & select_at_offset;
    slot_empty <= !picked_any & !(fault_group & select_at_offset);
  end

endmodule
