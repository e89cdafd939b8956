// ============================================================================
// branch_store.sv
// Branch SRAMs of all channels and slot return
// ============================================================================

module branch_store
  import dcs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,
  input  logic                        hold_q,

  input  logic                        dc_valid,
  input  logic [63:0]                 dc_addr,
  input  logic [31:0]                 dc_time,
  input  slot_t                       dc_slot,
  input  logic [31:0]                 dc_rdata,

  input  logic [31:0]                 wdata_q,
  input  logic [31:0]                 stage_q,

  output logic                        br_valid,
  output logic [31:0]                 br_time,
  output logic [CHANNELS-1:0][63:0]   br_word,

  output logic                        slot_done,
  output logic [31:0]                 slot_rdata
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Branch SRAMs
  // ==========================================================================

  logic dc_branch_slot;

  assign dc_branch_slot = dc_slot.valid & (dc_slot.kind == SLOT_BRANCH);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_ram
    logic       slot_here;
    logic       ram_ce;
    logic       ram_we;
    logic [7:0] ram_addr;

    assign slot_here = dc_branch_slot & (dc_slot.channel == 3'(c));
    assign ram_ce    = dc_valid | slot_here;
    assign ram_we    = slot_here & dc_slot.write & !dc_slot.half;
    assign ram_addr  = slot_here ? dc_slot.index : dc_addr[8*c +: 8];

    sram_256x64 u_sram (
      .clk   (stage_clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata ({stage_q, wdata_q}),
      .rdata (br_word[c])
    );
  end

  // ==========================================================================
  // BR stage
  // ==========================================================================

  slot_t       br_slot;
  logic [31:0] br_rdata;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_slot  <= '0;
    end else begin
      br_valid <= dc_valid;
      br_slot  <= dc_slot;
    end
  end

  always_ff @(posedge stage_clk) begin
    br_time  <= dc_time;
    br_rdata <= dc_rdata;
  end

  // ==========================================================================
  // EV stage slot
  // ==========================================================================

  logic [63:0] slot_word;
  logic [31:0] slot_read;
  logic        ev_slot_valid;

  assign slot_word = br_word[br_slot.channel];

  always_comb begin
    slot_read = br_rdata;
    if (br_slot.kind == SLOT_BRANCH) begin
      slot_read = br_slot.half ? slot_word[63:32] : slot_word[31:0];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ev_slot_valid <= 1'b0;
    end else begin
      ev_slot_valid <= br_slot.valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    slot_rdata <= slot_read;
  end

  assign slot_done = ev_slot_valid & !hold_q;

endmodule
