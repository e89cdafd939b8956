// ============================================================================
// scan_shift_tb.sv
// Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL       = 256;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  logic              res_ready;
  logic [7:0]        evt_valid;
  logic [511:0]      evt_data;
  logic              host_ack;
  logic [31:0]       host_rdata;

  // Shift mode: both test muxes pass scan_clk, every scan flop takes SI and
  // the resets drive the domains directly. The PLL clocks stay still.
  dcs_top dut (
    .pll_a_clk   (1'b0),
    .pll_b_clk   (1'b0),
    .reg_clk     (1'b0),
    .scan_clk    (scan_clk),
    .rate_sel    (1'b0),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
    .scan_mode   (1'b1),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .res_valid   (1'b0),
    .res_data    (64'd0),
    .res_ready   (res_ready),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .host_req    (1'b0),
    .host_we     (1'b0),
    .host_addr   (32'd0),
    .host_wdata  (32'd0),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;

  initial begin
    int given_length;
    int given_inversions;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), given_inversions) ||
          given_length < 1 || given_length > MAX_LENGTH) begin
        $display("CHECK FAIL chain %0d: no expected length and inversions", chain);
        $finish;
      end
      length[chain]     = given_length;
      inversions[chain] = given_inversions;
      if (given_length > longest)
        longest = given_length;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // pattern[c][t] is applied before rising edge t, and sampled[c][t] is
  // scan_out after that edge. A chain of L flops gives
  // sampled[t] = pattern[t - L + 1] ^ (inversions odd) from t = L - 1 on.
  logic pattern [CHAINS][MAX_LENGTH + TAIL];
  logic sampled [CHAINS][MAX_LENGTH + TAIL];
  int   cycles;

  // One bit in eight is set. A sparse pattern still fixes the lag, and the
  // logic behind the flops toggles less, which halves the run time.
  initial begin
    #1;
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < cycles; t++)
        pattern[chain][t] = $urandom_range(7) == 0;

    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][t];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][t] = scan_out[chain];
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Judge
  // ==========================================================================

  // True when scan_out follows scan_in with this lag and inversion over every
  // cycle after the chain is filled
  function automatic bit follows(int chain, int lag, bit invert);
    for (int t = lag - 1; t < cycles; t++)
      if (sampled[chain][t] !== (pattern[chain][t - lag + 1] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit invert;
      int found_lag;
      bit found_invert;
      invert = inversions[chain] % 2;
      $display("FIGURE scan_chain_length_%0d %0d", chain, length[chain]);
      if (follows(chain, length[chain], invert)) begin
        $display("CHECK PASS chain %0d: pattern out after %0d shifts, %0s",
                 chain, length[chain], invert ? "inverted" : "not inverted");
      end else begin
        failures++;
        found_lag = 0;
        for (int lag = 1; lag <= cycles - TAIL / 2 && found_lag == 0; lag++)
          for (int polarity = 0; polarity < 2 && found_lag == 0; polarity++)
            if (follows(chain, lag, polarity[0])) begin
              found_lag    = lag;
              found_invert = polarity[0];
            end
        if (found_lag != 0)
          $display("CHECK FAIL chain %0d: expected %0d shifts %0s, pattern out after %0d shifts %0s",
                   chain, length[chain], invert ? "inverted" : "not inverted",
                   found_lag, found_invert ? "inverted" : "not inverted");
        else
          $display("CHECK FAIL chain %0d: expected %0d shifts %0s, the pattern never comes out",
                   chain, length[chain], invert ? "inverted" : "not inverted");
      end
    end
    if (failures == 0)
      $display("CHECK PASS all %0d chains", CHAINS);
    else
      $display("CHECK FAIL %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
