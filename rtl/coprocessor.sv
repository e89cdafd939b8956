// ============================================================================
// coprocessor.sv
// Rule table, four lanes and register file
// ============================================================================

module coprocessor
  import dcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        hold_q,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  slot_t       in_slot,
  input  logic [31:0] hist_rdata,
  input  logic [31:0] wdata_q,

  output logic        ex_valid,
  output logic [7:0]  ex_syndrome,
  output logic [31:0] ex_time,
  output slot_t       ex_slot,
  output logic [31:0] ex_rdata
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Rule table
  // ==========================================================================

  logic [31:0] rule_table [RULES];
  logic [3:0]  rule_select;
  logic [31:0] rule_word;
  logic        rule_slot;
  logic        reg_slot;

  assign rule_slot   = in_slot.valid & (in_slot.kind == SLOT_RULE);
  assign reg_slot    = in_slot.valid & (in_slot.kind == SLOT_REG);
  assign rule_select = in_valid ? in_data[7:4] : in_slot.index[3:0];
  assign rule_word   = rule_table[rule_select];

  // Table, stage registers and register file all sit on the gated clock, so
  // none of them changes while the pipeline holds.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RULES; i++) begin
        rule_table[i] <= '0;
      end
    end else if (rule_slot & in_slot.write) begin
      rule_table[in_slot.index[3:0]] <= wdata_q;
    end
  end

  // ==========================================================================
  // Rule decode
  // ==========================================================================

  // Register selects and write winners are decoded here and registered one-hot,
  // which keeps the EX stage down to read, execute and write back.
  logic [3:0]  rule_reg   [LANES];
  logic [15:0] read_next  [LANES];
  logic        lane_next  [LANES];
  logic [4:0]  write_next [REGISTERS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rule_reg[l]  = rule_word[8*l +: 4];
      read_next[l] = 16'b1 << rule_reg[l];
      lane_next[l] = in_valid & op_writes(rule_word[8*l+4 +: 4]);
    end

    // A register slot borrows the lane 0 read port.
    if (reg_slot) begin
      read_next[0] = 16'b1 << in_slot.index[3:0];
    end

    // Bits 0 to 3 select a lane and bit 4 the slot write data. Lanes are
    // scanned upwards, so the highest lane that writes a register wins.
    for (int r = 0; r < REGISTERS; r++) begin
      write_next[r]    = 5'b0;
      write_next[r][4] = reg_slot & in_slot.write & (in_slot.index[3:0] == 4'(r));
      for (int l = 0; l < LANES; l++) begin
        if (lane_next[l] & (rule_reg[l] == 4'(r))) begin
          write_next[r] = 5'(1 << l);
        end
      end
    end
  end

  // ==========================================================================
  // OP stage
  // ==========================================================================

  logic        op_valid;
  slot_t       op_slot;
  logic [31:0] op_rule;
  logic [15:0] op_read   [LANES];
  logic [4:0]  op_write  [REGISTERS];
  logic [31:0] op_time;
  logic [15:0] op_outcome;
  logic [4:0]  op_qubit;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_slot  <= '0;
      for (int r = 0; r < REGISTERS; r++) begin
        op_write[r] <= '0;
      end
    end else begin
      op_valid <= in_valid;
      op_slot  <= in_slot;
      for (int r = 0; r < REGISTERS; r++) begin
        op_write[r] <= write_next[r];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    op_rule    <= rule_word;
    for (int l = 0; l < LANES; l++) begin
      op_read[l] <= read_next[l];
    end
    op_time    <= in_data[63:32];
    op_outcome <= in_data[23:8];
    op_qubit   <= in_data[28:24];
  end

  // ==========================================================================
  // EX stage lanes
  // ==========================================================================

  logic [31:0] reg_file   [REGISTERS];
  logic [31:0] lane_value [LANES];
  logic [31:0] lane_y     [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      lane_value[l] = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        lane_value[l] = lane_value[l] | (reg_file[r] & {32{op_read[l][r]}});
      end
    end

    // Write flags are decoded from the rule word a stage earlier.
    coproc_lane u_lane (
      .op        (op_rule[8*l+4 +: 4]),
      .reg_value (lane_value[l]),
      .outcome   (op_outcome),
      .qubit     (op_qubit),
      .y         (lane_y[l]),
      .write     ()
    );
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  for (genvar r = 0; r < REGISTERS; r++) begin : g_reg
    logic [31:0] write_data;

    always_comb begin
      write_data = wdata_q & {32{op_write[r][4]}};
      for (int l = 0; l < LANES; l++) begin
        write_data = write_data | (lane_y[l] & {32{op_write[r][l]}});
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        reg_file[r] <= '0;
      end else if (|op_write[r]) begin
        reg_file[r] <= write_data;
      end
    end
  end

  // ==========================================================================
  // EX stage registers
  // ==========================================================================

  logic [31:0] slot_rdata;

  always_comb begin
    slot_rdata = '0;
    if (op_slot.valid & !op_slot.write) begin
      case (op_slot.kind)
        SLOT_RULE:    slot_rdata = op_rule;
        SLOT_REG:     slot_rdata = lane_value[0];
        SLOT_HISTORY: slot_rdata = hist_rdata;
        default:      slot_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_slot  <= '0;
    end else begin
      ex_valid <= op_valid;
      ex_slot  <= op_slot;
    end
  end

  always_ff @(posedge stage_clk) begin
    ex_syndrome <= {lane_y[3][1:0], lane_y[2][1:0], lane_y[1][1:0], lane_y[0][1:0]};
    ex_time     <= op_time;
    ex_rdata    <= slot_rdata;
  end

endmodule
