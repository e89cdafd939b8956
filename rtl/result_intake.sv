// ============================================================================
// result_intake.sv
// West port, hold, slot injection and history
// ============================================================================

module result_intake
  import dcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready,

  input  logic        pause_q,
  input  logic [7:0]  hold_req,
  output logic        hold_q,

  input  logic        slot_req,
  input  slot_t       slot_desc,
  output logic        slot_taken,

  output logic        in_valid,
  output logic [63:0] in_data,
  output slot_t       in_slot,

  output logic [31:0] hist_rdata,
  output logic        fill_bank,
  output logic [31:0] hist_round
);

  // ==========================================================================
  // Hold, slot injection, ready
  // ==========================================================================

  logic hold_next;
  logic slot_next;
  logic slot_go_q;

  assign hold_next = |hold_req;
  assign slot_next = slot_req & !hold_next & !slot_go_q;

  // res_ready comes from the same next state as hold_q and slot_go_q, so a
  // transfer accepted at an edge always finds the IN stage clocking.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q    <= 1'b0;
      slot_go_q <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      hold_q    <= hold_next;
      slot_go_q <= slot_next;
      res_ready <= !pause_q & !hold_next & !slot_next;
    end
  end

  assign slot_taken = slot_go_q;

  // ==========================================================================
  // IN stage
  // ==========================================================================

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Stage state resets on the gated clock. hold_q clears at the first reset
  // edge, so the stage clock runs for the rest of the reset.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_slot  <= '0;
    end else begin
      in_valid <= res_valid & res_ready;
      if (slot_go_q) begin
        in_slot       <= slot_desc;
        in_slot.valid <= 1'b1;
      end else begin
        in_slot <= '0;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    in_data <= res_data;
  end

  // ==========================================================================
  // History write pointer and rounds
  // ==========================================================================

  logic [7:0] write_pointer;
  logic [8:0] round_count;
  logic [8:0] round_written;
  logic       round_done;
  logic       round_bank;
  logic [8:0] round_total;
  logic       round_end;

  assign round_end     = in_valid & in_data[3];
  assign round_written = round_count[8] ? round_count : round_count + 9'd1;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      round_count   <= '0;
      fill_bank     <= 1'b0;
      round_done    <= 1'b0;
      round_bank    <= 1'b0;
      round_total   <= '0;
    end else if (in_valid) begin
      if (round_end) begin
        write_pointer <= '0;
        round_count   <= '0;
        fill_bank     <= !fill_bank;
        round_done    <= 1'b1;
        round_bank    <= fill_bank;
        round_total   <= round_written;
      end else begin
        write_pointer <= write_pointer + 8'd1;
        round_count   <= round_written;
      end
    end
  end

  assign hist_round = {round_done, 14'b0, round_bank, 7'b0, round_total};

  // ==========================================================================
  // History SRAMs
  // ==========================================================================

  logic        hist_slot;
  logic [7:0]  hist_addr;
  logic [1:0]  hist_ce;
  logic        read_bank_q;
  logic [31:0] bank_rdata [2];

  assign hist_slot  = in_slot.valid & (in_slot.kind == SLOT_HISTORY);
  assign hist_addr  = in_valid ? write_pointer : in_slot.index;
  assign hist_ce[0] = (in_valid & !fill_bank) | (hist_slot & !in_slot.half);
  assign hist_ce[1] = (in_valid &  fill_bank) | (hist_slot &  in_slot.half);

  sram_256x32 u_hist0 (
    .clk   (stage_clk),
    .ce    (hist_ce[0]),
    .we    (in_valid),
    .addr  (hist_addr),
    .wdata (in_data[31:0]),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_hist1 (
    .clk   (stage_clk),
    .ce    (hist_ce[1]),
    .we    (in_valid),
    .addr  (hist_addr),
    .wdata (in_data[31:0]),
    .rdata (bank_rdata[1])
  );

  always_ff @(posedge stage_clk) begin
    read_bank_q <= in_slot.half;
  end

  assign hist_rdata = read_bank_q ? bank_rdata[1] : bank_rdata[0];

endmodule
