// ============================================================================
// scan_mode_gate_tb.sv
// Entry into and exit from scan_mode on the routed netlist with SDF delays
// ============================================================================

// The interface allows scan_mode to change only while core_rst_n and
// reg_rst_n are asserted and scan_clk is low. This bench drives such changes
// on the routed netlist
// (its SDF delays written into it by tests/rate_switch_gate_prep.sh) and
// measures every high and low phase at the root of the core clock tree, the
// output pin of the core clock select.
//
// Each round runs the core from one PLL, asserts both resets, raises
// scan_mode with scan_clk low at a given time after a PLL rising edge at the
// pin, releases the resets, runs scan_clk for SCAN_CYCLES cycles, asserts the
// resets again, lowers scan_mode with scan_clk low at a given time after a
// PLL rising edge, and releases the resets under the PLL. reg_clk runs
// throughout, at its own phase. rate_sel changes in
// scan_mode, where the PLL legs are cut, so that the next round runs from the
// other PLL. The four rounds change scan_mode in both phases of the PLL and a
// few ps before its rising edge at the pin.
//
// Judged at the core root:
//   - every phase that ends between a change and the second full period of
//     the clock that follows it is no shorter than the steady phases of the
//     clocks before and after the change, less SWITCH_TOLERANCE (the test
//     measures the change, not the cells' duty loss);
//   - every PLL phase is at least PHASE_FLOOR, the specification's floor;
//   - in scan_mode the root makes one rising edge for each scan_clk rising
//     edge, and out of it one for each rising edge of the selected PLL, with
//     that PLL's period;
//   - the root is never X or Z once the select synchronizers have settled.
// At the root of the register clock tree, whose test mux is not glitch
// free, a change while reg_clk is high cuts a phase short. The rule puts
// that phase in the register port's reset: a phase shorter than reg_clk's
// that ends while reg_rst_n is high fails the bench, and one inside the reset
// is printed on a NOTE line. Short means 50 ps under reg_clk's half period,
// so that the mux's own duty distortion does not count.
//
// +case=exit_scan_clk_high is the bad case: in the first round scan_mode is
// lowered while scan_clk is still high, EXIT_EARLY ps before a PLL A rising
// edge at the pin. The root then gives a short high and a short low phase,
// the runt that the rule prevents, and the bench must fail on them.
// +case=reg_out_of_reset is the second: reg_rst_n is never asserted after the
// start, so the short phases at the register tree root fall out of reset and
// the bench must fail on them.
//
// RSG_ROOT and RSG_REG_ROOT name the output pins of the two tree roots in the
// netlist.

`timescale 1ps/1fs

module scan_mode_gate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime PLL_A_HALF       = 588.235;
  localparam realtime PLL_B_HALF       = 800.0;
  localparam realtime PLL_B_START      = 313.7;
  localparam realtime REG_HALF         = 5000.0;
  localparam realtime REG_START        = 3700.0;
  localparam realtime SCAN_HALF        = 5000.0;
  localparam realtime PHASE_FLOOR      = 588.0;
  localparam realtime SETTLE_WAIT      = 20000.0;
  localparam realtime TOKEN_RELEASE    = 4000.0;
  localparam realtime SWITCH_TOLERANCE = 0.01;
  localparam realtime EXIT_EARLY       = 150.0;
  localparam realtime SCAN_HIGH_EARLY  = 300.0;
  // The register tree's test mux moves its phases by a few ps (7 ps at SS)
  localparam realtime REG_RUNT         = REG_HALF - 50.0;
  localparam realtime TIME_LIMIT       = 5000000.0;
  localparam realtime PROGRESS_STEP    = 50000.0;

  localparam int      ROUNDS       = 4;
  localparam int      SCAN_CYCLES  = 6;
  localparam int      STEADY_RISES = 24;
  localparam int      RESET_CYCLES = 4;

  // Time of each change after a rising edge of the running PLL at its pin,
  // in ps, for the entry and the exit of each round. Round 0 and the entry of
  // round 1 run from pll_a (half period 588.235 ps); rate_sel changes in the
  // scan_mode of round 1, so its exit and rounds 2 and 3 run from pll_b
  // (800 ps).
  realtime entry_after [0:ROUNDS-1];
  realtime exit_after  [0:ROUNDS-1];

  initial begin
    entry_after[0] = 200.0;     // PLL A high
    exit_after[0]  = 800.0;     // PLL A low
    entry_after[1] = 1171.235;  // 5 ps before a PLL A rise
    exit_after[1]  = 1597.0;    // 3 ps before a PLL B rise
    entry_after[2] = 1000.0;    // PLL B low
    exit_after[2]  = 300.0;     // PLL B high
    entry_after[3] = 1598.0;    // 2 ps before a PLL B rise
    exit_after[3]  = 1.0;       // 1 ps after a PLL B rise
  end

  string case_name = "legal";
  bit    bad_exit  = 1'b0;
  bit    bad_reg   = 1'b0;

  // ==========================================================================
  // Device
  // ==========================================================================

  reg           pll_a_clk   = 1'b0;
  reg           pll_b_clk   = 1'b0;
  reg           reg_clk     = 1'b0;
  reg           scan_clk    = 1'b0;
  reg           rate_sel    = 1'b0;
  reg           core_rst_n  = 1'b0;
  reg           reg_rst_n   = 1'b0;
  reg           scan_mode   = 1'b0;
  reg           scan_enable = 1'b0;
  reg   [7:0]   scan_in     = 8'h00;
  wire  [7:0]   scan_out;
  reg           res_valid   = 1'b0;
  reg   [63:0]  res_data    = 64'h0;
  wire          res_ready;
  wire  [7:0]   evt_valid;
  wire  [511:0] evt_data;
  reg           host_req    = 1'b0;
  reg           host_we     = 1'b0;
  reg   [31:0]  host_addr   = 32'h0;
  reg   [31:0]  host_wdata  = 32'h0;
  wire          host_ack;
  wire  [31:0]  host_rdata;

  dcs_top dut (
    .pll_a_clk   (pll_a_clk),
    .pll_b_clk   (pll_b_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
    .rate_sel    (rate_sel),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

`ifdef RSG_ROOT
  wire core_clk = `RSG_ROOT;
`else
  wire core_clk = dut.u_clock_control.core_clk;
`endif
`ifdef RSG_REG_ROOT
  wire reg_root = `RSG_REG_ROOT;
`else
  wire reg_root = dut.u_clock_control.reg_clk_g;
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(PLL_A_HALF) pll_a_clk = ~pll_a_clk;

  initial begin
    #(PLL_B_START);
    forever #(PLL_B_HALF) pll_b_clk = ~pll_b_clk;
  end

  initial begin
    #(REG_START);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Select token at power-up
  // ==========================================================================

  // The token flops of the PLL select have no reset, so a four-state run
  // would keep them unknown. Their D inputs are held low over the first PLL
  // edges, as power-up leaves them at some value.
`ifdef RSG_TOKEN_A
  initial begin
    force `RSG_TOKEN_A.delayed_D = 1'b0;
    force `RSG_TOKEN_B.delayed_D = 1'b0;
    #(TOKEN_RELEASE);
    release `RSG_TOKEN_A.delayed_D;
    release `RSG_TOKEN_B.delayed_D;
  end
`endif

  // ==========================================================================
  // Failure record
  // ==========================================================================

  integer errors = 0;

  task automatic error(input string text);
    begin
      errors = errors + 1;
      if (errors <= 200)
        $display("ERROR %0.3f ps: %0s", $realtime, text);
    end
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  // A phase belongs to the window in force when it ends. Windows 0 to 2 hold
  // the steady phases of pll_a, pll_b and scan_clk; window 3 + 2r holds the
  // phases around the entry of round r and 4 + 2r those around its exit.
  // Window -1 (between) is not judged: it covers the reset's release and
  // the wait before a change.
  localparam int W_A       = 0;
  localparam int W_B       = 1;
  localparam int W_SCAN    = 2;
  localparam int WINDOWS   = 3 + 2 * ROUNDS;

  integer  window = -1;

  // The clocks before and after each change window (W_A, W_B or W_SCAN)
  integer  clock_before [0:WINDOWS-1];
  integer  clock_after  [0:WINDOWS-1];
  realtime change_at [0:WINDOWS-1];

  function automatic string window_name(input integer w);
    if (w == W_A)
      return "steady pll_a";
    if (w == W_B)
      return "steady pll_b";
    if (w == W_SCAN)
      return "steady scan_clk";
    return $sformatf("round %0d %0s", (w - 3) / 2, ((w - 3) % 2 == 0) ? "entry" : "exit");
  endfunction

  function automatic string clock_name(input integer w);
    if (w == W_A)
      return "pll_a";
    if (w == W_B)
      return "pll_b";
    return "scan_clk";
  endfunction

  // ==========================================================================
  // Phases at the core root and at the register tree root
  // ==========================================================================

  bit      measuring = 1'b0;
  bit      seen_edge = 1'b0;
  bit      seen_rise = 1'b0;
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime width;
  realtime min_high [0:WINDOWS-1];
  realtime min_low  [0:WINDOWS-1];
  realtime at_high  [0:WINDOWS-1];
  realtime at_low   [0:WINDOWS-1];
  integer  phases   [0:WINDOWS-1];
  integer  short_floor = 0;
  realtime short_floor_width = 0.0;
  realtime short_floor_at = 0.0;
  integer  x_edges = 0;

  // Rising edges at the root and of scan_clk, counted per scan window
  integer  root_rises = 0;
  integer  scan_rises = 0;
  // Root periods out of scan_mode that are not the selected PLL's
  integer  wrong_periods = 0;
  integer  expect_pll = -1;
  realtime first_wrong = 0.0;

  bit      reg_seen  = 1'b0;
  realtime reg_last  = 0.0;
  realtime reg_min   [0:WINDOWS-1];
  realtime reg_min_at[0:WINDOWS-1];

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      min_high[w]   = 1.0e9;
      min_low[w]    = 1.0e9;
      at_high[w]    = 0.0;
      at_low[w]     = 0.0;
      phases[w]     = 0;
      clock_before[w]     = -1;
      clock_after[w]      = -1;
      change_at[w]  = 0.0;
      reg_min[w]    = 1.0e9;
      reg_min_at[w] = 0.0;
    end
  end

  always @(core_clk) begin
    if (measuring && core_clk !== 1'b0 && core_clk !== 1'b1) begin
      x_edges = x_edges + 1;
      if (x_edges <= 3)
        error("core clock root is X or Z");
    end
    if (measuring && seen_edge && window >= 0) begin
      width = $realtime - last_edge;
      phases[window] = phases[window] + 1;
      if (core_clk == 1'b0) begin
        if (width < min_high[window]) begin
          min_high[window] = width;
          at_high[window]  = $realtime;
        end
      end else begin
        if (width < min_low[window]) begin
          min_low[window] = width;
          at_low[window]  = $realtime;
        end
      end
      // The floor applies to the PLL phases, whichever window they end in
      if (!scan_mode && width < PHASE_FLOOR) begin
        short_floor = short_floor + 1;
        if (short_floor == 1 || width < short_floor_width) begin
          short_floor_width = width;
          short_floor_at    = $realtime;
        end
      end
    end
    if (measuring && core_clk == 1'b1) begin
      root_rises = root_rises + 1;
      if (seen_rise && expect_pll >= 0) begin
        if ((expect_pll == 0 && ($realtime - last_rise < 1176.0 || $realtime - last_rise > 1177.0)) ||
            (expect_pll == 1 && ($realtime - last_rise < 1599.9 || $realtime - last_rise > 1600.1))) begin
          wrong_periods = wrong_periods + 1;
          if (wrong_periods == 1)
            first_wrong = $realtime;
        end
      end
      last_rise = $realtime;
      seen_rise = 1'b1;
    end
    last_edge = $realtime;
    seen_edge = measuring;
  end

  always @(posedge scan_clk)
    scan_rises = scan_rises + 1;

  always @(reg_root) begin
    if (measuring && reg_seen && $realtime - reg_last < REG_RUNT && reg_rst_n !== 1'b0)
      error($sformatf("runt at the register tree root out of reset: a phase of %0.3f ps",
                      $realtime - reg_last));
    if (measuring && reg_seen && window >= 0) begin
      if ($realtime - reg_last < reg_min[window]) begin
        reg_min[window]    = $realtime - reg_last;
        reg_min_at[window] = $realtime;
      end
    end
    reg_last = $realtime;
    reg_seen = measuring;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer  round;
  integer  source;
  integer  exit_source;
  integer  w_entry;
  integer  w_exit;
  realtime ref_high;
  realtime ref_low;
  realtime started;
  realtime shortest_change_high;
  realtime shortest_change_low;
  realtime shortest_reg;
  string   reg_text;

  // Waits for a rising edge of the given PLL at its pin, then for the delay
  task automatic after_pll_rise(input integer pll, input realtime delay);
    begin
      if (pll == 0)
        @(posedge pll_a_clk);
      else
        @(posedge pll_b_clk);
      #(delay);
    end
  endtask

  // Lets the running clock make count rising edges at the root
  task automatic root_rises_wait(input integer count);
    begin
      repeat (count)
        @(posedge core_clk);
    end
  endtask

  // One scan_clk cycle, high phase first, ending low
  task automatic scan_cycle;
    begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  endtask

  initial begin : sequence_block
    if ($value$plusargs("case=%s", case_name)) begin
      if (case_name == "exit_scan_clk_high")
        bad_exit = 1'b1;
      else if (case_name == "reg_out_of_reset")
        bad_reg = 1'b1;
      else if (case_name != "legal") begin
        $display("ERROR: unknown case '%0s'", case_name);
        $display("CHECK FAIL");
        $finish_and_return(1);
      end
    end
    $display("CASE %0s", case_name);

    // Both PLLs run and the select synchronizers settle on pll_a
    #(SETTLE_WAIT);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    started    = $realtime;
    measuring  = 1'b1;
    expect_pll = 0;
    root_rises_wait(4);
    window = W_A;
    root_rises_wait(STEADY_RISES);

    for (round = 0; round < ROUNDS; round = round + 1) begin
      source      = (round < 2) ? 0 : 1;
      exit_source = (round < 1) ? 0 : 1;
      w_entry = 3 + 2 * round;
      w_exit  = 4 + 2 * round;

      // ----------------------------------------------------------------------
      // Entry: core reset asserted, scan_clk low
      // ----------------------------------------------------------------------
      window = -1;
      core_rst_n = 1'b0;
      reg_rst_n  = bad_reg;
      root_rises_wait(RESET_CYCLES);
      after_pll_rise(source, entry_after[round]);
      window = w_entry;
      clock_before[w_entry] = source;
      clock_after[w_entry]  = W_SCAN;
      change_at[w_entry] = $realtime;
      expect_pll = -1;
      scan_mode  = 1'b1;
      #(SCAN_HALF);
      core_rst_n = 1'b1;
      reg_rst_n  = 1'b1;
      root_rises = 0;
      scan_rises = 0;
      // Two scan periods judged as the change, the rest as steady scan
      scan_cycle;
      scan_cycle;
      window = W_SCAN;
      repeat (SCAN_CYCLES - 3)
        scan_cycle;
      // The next PLL for the next round
      if (round == 1)
        rate_sel = 1'b1;

      // ----------------------------------------------------------------------
      // Exit: core reset asserted, scan_clk low
      // ----------------------------------------------------------------------
      core_rst_n = 1'b0;
      reg_rst_n  = bad_reg;
      if (bad_exit && round == 0) begin
        // scan_clk rises SCAN_HIGH_EARLY before the exit, which comes
        // EXIT_EARLY before a PLL A rising edge at the pin
        after_pll_rise(0, 2.0 * PLL_A_HALF - EXIT_EARLY - SCAN_HIGH_EARLY);
        scan_clk = 1'b1;
        #(SCAN_HIGH_EARLY);
      end else begin
        #(SCAN_HALF);
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
        after_pll_rise(exit_source, exit_after[round]);
      end
      if (root_rises != scan_rises)
        error($sformatf("round %0d: %0d rising edges at the root for %0d of scan_clk in scan_mode",
                        round, root_rises, scan_rises));
      window = w_exit;
      clock_before[w_exit] = W_SCAN;
      clock_after[w_exit]  = exit_source;
      change_at[w_exit] = $realtime;
      scan_mode = 1'b0;
      if (bad_exit && round == 0) begin
        #(SCAN_HALF);
        scan_clk = 1'b0;
      end
      root_rises_wait(2);
      expect_pll = exit_source;
      root_rises_wait(1);
      window = -1;
      core_rst_n = 1'b1;
      reg_rst_n  = 1'b1;
      root_rises_wait(2);
      window = exit_source;
      root_rises_wait(STEADY_RISES);
    end
    measuring = 1'b0;

    // ========================================================================
    // Results
    // ========================================================================

    for (int w = 0; w < 3; w++) begin
      $display("FIGURE scan_mode_gate_steady_%0s_min_high_ps %0.3f", clock_name(w), min_high[w]);
      $display("FIGURE scan_mode_gate_steady_%0s_min_low_ps %0.3f", clock_name(w), min_low[w]);
      if (phases[w] < 8)
        error($sformatf("%0s: only %0d phases measured", window_name(w), phases[w]));
    end

    shortest_change_high = 1.0e9;
    shortest_change_low  = 1.0e9;
    shortest_reg         = 1.0e9;
    for (int w = 3; w < WINDOWS; w++) begin
      ref_high = min_high[clock_before[w]] < min_high[clock_after[w]] ? min_high[clock_before[w]] : min_high[clock_after[w]];
      ref_low  = min_low[clock_before[w]]  < min_low[clock_after[w]]  ? min_low[clock_before[w]]  : min_low[clock_after[w]];
      reg_text = "none";
      if (reg_min[w] < 1.0e8)
        reg_text = $sformatf("%0.3f ps", reg_min[w]);
      $display("CHANGE %0s, %0s to %0s at %0.3f ps: min high %0.3f ps, min low %0.3f ps (steady %0.3f and %0.3f ps), %0d phases; register tree min phase %0s",
               window_name(w), clock_name(clock_before[w]), clock_name(clock_after[w]), change_at[w],
               min_high[w], min_low[w], ref_high, ref_low, phases[w], reg_text);
      if (phases[w] < 2)
        error($sformatf("%0s: only %0d phases measured", window_name(w), phases[w]));
      if (min_high[w] < ref_high - SWITCH_TOLERANCE)
        error($sformatf("runt at the root in %0s: high phase of %0.3f ps at %0.3f ps, shorter than the steady phases of %0s and %0s (%0.3f ps)",
                        window_name(w), min_high[w], at_high[w], clock_name(clock_before[w]),
                        clock_name(clock_after[w]), ref_high));
      if (min_low[w] < ref_low - SWITCH_TOLERANCE)
        error($sformatf("runt at the root in %0s: low phase of %0.3f ps at %0.3f ps, shorter than the steady phases of %0s and %0s (%0.3f ps)",
                        window_name(w), min_low[w], at_low[w], clock_name(clock_before[w]),
                        clock_name(clock_after[w]), ref_low));
      if (reg_min[w] < REG_RUNT)
        $display("NOTE register tree root: a phase of %0.3f ps at %0.3f ps in %0s, in the register port's reset (reg_clk and scan_clk have %0.1f ps)",
                 reg_min[w], reg_min_at[w], window_name(w), REG_HALF);
      if (min_high[w] < shortest_change_high)
        shortest_change_high = min_high[w];
      if (min_low[w] < shortest_change_low)
        shortest_change_low = min_low[w];
      if (reg_min[w] < shortest_reg)
        shortest_reg = reg_min[w];
    end

    if (short_floor != 0)
      error($sformatf("runt at the root: %0d PLL phases under %0.3f ps, shortest %0.3f ps at %0.3f ps",
                      short_floor, PHASE_FLOOR, short_floor_width, short_floor_at));
    if (wrong_periods != 0)
      error($sformatf("%0d root periods out of scan_mode are not the selected PLL's, the first ending at %0.3f ps",
                      wrong_periods, first_wrong));

    $display("FIGURE scan_mode_gate_changes %0d", 2 * ROUNDS);
    $display("FIGURE scan_mode_gate_change_min_high_ps %0.3f", shortest_change_high);
    $display("FIGURE scan_mode_gate_change_min_low_ps %0.3f", shortest_change_low);
    $display("FIGURE scan_mode_gate_register_tree_change_min_phase_ps %0.3f", shortest_reg);
    $display("FIGURE scan_mode_gate_simulated_ns %0.1f", ($realtime - started) / 1000.0);
    if (errors != 0) begin
      $display("CHECK FAIL (%0d errors)", errors);
      $finish_and_return(1);
    end
    $display("CHECK PASS");
    $finish;
  end

  // Progress, for a run that takes minutes
  initial begin
    if ($test$plusargs("progress"))
      forever begin
        #(PROGRESS_STEP);
        $display("PROGRESS %0.1f ns, window %0d, core clock %b", $realtime / 1000.0, window, core_clk);
        $fflush;
      end
  end

  initial begin
    #(TIME_LIMIT);
    $display("ERROR: time limit reached");
    $display("CHECK FAIL");
    $finish_and_return(1);
  end

endmodule
