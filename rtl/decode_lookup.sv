// ============================================================================
// decode_lookup.sv
// Syndrome to branch address lookup
// ============================================================================

module decode_lookup
  import dcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        hold_q,

  input  logic        ex_valid,
  input  logic [7:0]  ex_syndrome,
  input  logic [31:0] ex_time,
  input  slot_t       ex_slot,
  input  logic [31:0] ex_rdata,
  input  logic [31:0] wdata_q,
  input  logic [31:0] stage_q,

  output logic        dc_valid,
  output logic [63:0] dc_addr,
  output logic [31:0] dc_time,
  output slot_t       dc_slot,
  output logic [31:0] dc_rdata
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Decode tables
  // ==========================================================================

  logic        decode_slot;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata [2];

  assign decode_slot = ex_slot.valid & (ex_slot.kind == SLOT_DECODE);
  assign table_ce    = ex_valid | decode_slot;
  assign table_we    = decode_slot & ex_slot.write & !ex_slot.half;
  assign table_addr  = ex_valid ? ex_syndrome : ex_slot.index;

  sram_256x32 u_table0 (
    .clk   (stage_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (wdata_q),
    .rdata (table_rdata[0])
  );

  sram_256x32 u_table1 (
    .clk   (stage_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (stage_q),
    .rdata (table_rdata[1])
  );

  // ==========================================================================
  // LK stage
  // ==========================================================================

  logic        lk_valid;
  logic [31:0] lk_time;
  slot_t       lk_slot;
  logic [31:0] lk_rdata;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lk_slot  <= '0;
    end else begin
      lk_valid <= ex_valid;
      lk_slot  <= ex_slot;
    end
  end

  always_ff @(posedge stage_clk) begin
    lk_time  <= ex_time;
    lk_rdata <= ex_rdata;
  end

  // ==========================================================================
  // DC stage
  // ==========================================================================

  logic        lk_read;
  logic [31:0] read_word;

  assign lk_read   = lk_slot.valid & !lk_slot.write & (lk_slot.kind == SLOT_DECODE);
  assign read_word = lk_slot.half ? table_rdata[1] : table_rdata[0];

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
      dc_slot  <= '0;
    end else begin
      dc_valid <= lk_valid;
      dc_slot  <= lk_slot;
    end
  end

  always_ff @(posedge stage_clk) begin
    dc_addr  <= {table_rdata[1], table_rdata[0]};
    dc_time  <= lk_time;
    dc_rdata <= lk_read ? read_word : lk_rdata;
  end

endmodule
