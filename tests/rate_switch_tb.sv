// ============================================================================
// rate_switch_tb.sv
// Core clock phases and event integrity across rate switches
// ============================================================================

`timescale 1ps/1fs

module rate_switch_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime PLL_A_HALF   = 588.235;
  localparam realtime PLL_B_HALF   = 800.0;
  localparam realtime PLL_B_START  = 313.7;
  localparam realtime REG_HALF     = 5000.0;
  localparam realtime REG_START    = 3700.0;
  localparam realtime PHASE_FLOOR  = 588.0;
  localparam realtime SETTLE_WAIT  = 20000.0;
  localparam realtime TIME_LIMIT   = 400000000.0;

  // Changes undone within the synchronizer latency
  localparam realtime UNDO_FIRST   = 2000.0;
  localparam realtime UNDO_LAST    = 5000.0;
  localparam realtime UNDO_STEP    = 200.0;
  localparam realtime PHASE_STEP   = 25.0;
  localparam realtime UNDO_SETTLE  = 40000.0;

  localparam int      SWITCH_PAIRS = 12;
  localparam int      LOAD_CYCLES  = 150;
  localparam int      OFFSET       = 10;
  localparam int      TIME_BASE    = 1000;

  localparam bit [31:0] ADDR_CONTROL = 32'h0000_0001;
  localparam bit [31:0] ADDR_STATUS  = 32'h0000_0002;
  localparam bit [31:0] ADDR_TIME    = 32'h0000_0004;
  localparam bit [31:0] ADDR_STAGE   = 32'h0000_0006;
  localparam bit [31:0] ADDR_DECODE  = 32'h0000_1000;
  localparam bit [31:0] ADDR_BRANCH  = 32'h0000_2000;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         pll_a_clk   = 1'b0;
  logic         pll_b_clk   = 1'b0;
  logic         reg_clk     = 1'b0;
  logic         scan_clk    = 1'b0;
  logic         rate_sel    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic         scan_mode   = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in     = 8'h00;
  logic [7:0]   scan_out;
  logic         res_valid   = 1'b0;
  logic [63:0]  res_data    = '0;
  logic         res_ready;
  logic [7:0]   evt_valid;
  logic [511:0] evt_data;
  logic         host_req    = 1'b0;
  logic         host_we     = 1'b0;
  logic [31:0]  host_addr   = '0;
  logic [31:0]  host_wdata  = '0;
  logic         host_ack;
  logic [31:0]  host_rdata;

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

  // The core clock is not a port, so this test watches the mux output.
  wire core_clk = dut.u_clock_control.core_clk;
  wire enable_a = dut.u_clock_control.enable_a;
  wire enable_b = dut.u_clock_control.enable_b;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A hold set during a high phase lengthens the low phase that follows
  realtime hold_a = 0.0;
  realtime hold_b = 0.0;

  initial forever begin
    #(PLL_A_HALF);
    pll_a_clk = ~pll_a_clk;
    if (!pll_a_clk && hold_a > 0.0) begin
      #(hold_a);
      hold_a = 0.0;
    end
  end

  // Last rising edge of each PLL, for the phase of each switch
  realtime rise_a = 0.0;
  realtime rise_b = 0.0;

  always @(posedge pll_a_clk)
    rise_a = $realtime;

  always @(posedge pll_b_clk)
    rise_b = $realtime;

  initial begin
    #(PLL_B_START);
    forever begin
      #(PLL_B_HALF);
      pll_b_clk = ~pll_b_clk;
      if (!pll_b_clk && hold_b > 0.0) begin
        #(hold_b);
        hold_b = 0.0;
      end
    end
  end

  initial begin
    #(REG_START);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Failure record
  // ==========================================================================

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ps: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Core clock phases
  // ==========================================================================

  // Every high and low phase after the first reset release is measured. The
  // period check shows that the switch really moved the clock.
  bit      measuring   = 1'b0;
  bit      seen_edge   = 1'b0;
  realtime last_edge   = 0.0;
  realtime last_rise   = 0.0;
  realtime last_period = 0.0;
  realtime min_high    = 1.0e9;
  realtime min_low     = 1.0e9;
  realtime width;
  int      short_phases = 0;
  int      periods_a    = 0;
  int      periods_b    = 0;
  bit      sweeping     = 1'b0;
  realtime sweep_min    = 1.0e9;
  string   where        = "";

  always @(core_clk) begin
    if (measuring && seen_edge) begin
      width = $realtime - last_edge;
      if (core_clk == 1'b0) begin
        if (width < min_high)
          min_high = width;
      end else begin
        if (width < min_low)
          min_low = width;
      end
      if (sweeping && width < sweep_min)
        sweep_min = width;
      if (width < PHASE_FLOOR) begin
        short_phases++;
        if (core_clk)
          error($sformatf("short low phase of %0.3f ps%s", width, where));
        else
          error($sformatf("short high phase of %0.3f ps%s", width, where));
      end
    end
    if (measuring && core_clk == 1'b1) begin
      if (seen_edge) begin
        last_period = $realtime - last_rise;
        if (last_period > 1176.0 && last_period < 1177.0)
          periods_a++;
        if (last_period > 1599.9 && last_period < 1600.1)
          periods_b++;
      end
      last_rise = $realtime;
    end
    last_edge = $realtime;
    seen_edge = measuring;
  end

  // ==========================================================================
  // PLL gate overlap
  // ==========================================================================

  int both_open = 0;

  always @(enable_a or enable_b) begin
    if (enable_a && enable_b) begin
      both_open++;
      error($sformatf("both PLL gates enabled%s", where));
    end
  end

  // ==========================================================================
  // Branch words and expected events
  // ==========================================================================

  function automatic bit [63:0] branch_word(int c);
    bit [63:0] word;
    word          = '0;
    word[15:0]    = 16'(OFFSET);
    word[27:16]   = 12'h100 + 12'(c);
    word[43:28]   = 16'h1234 + 16'(c * 16'h1111);
    word[55:44]   = 12'h300 + 12'(c * 3);
    word[59:56]   = 4'(c);
    word[60]      = 1'b1;
    return word;
  endfunction

  function automatic bit [63:0] expected_event(int c, bit [31:0] event_time);
    bit [63:0] word;
    word         = branch_word(c);
    word[15:0]   = event_time[15:0];
    word[63:60]  = 4'h0;
    return word;
  endfunction

  function automatic bit [63:0] make_result(int k);
    bit [63:0] result;
    result        = '0;
    result[63:32] = 32'(TIME_BASE + k);
    result[31:24] = 8'(k);
    result[23:8]  = 16'(k * 7);
    return result;
  endfunction

  // ==========================================================================
  // West and east ports
  // ==========================================================================

  // Inputs change and outputs are read at the falling core edge. An offer
  // seen with res_ready high is taken at the next rising edge.
  bit          offering    = 1'b0;
  bit          loading     = 1'b0;
  int          load_cycles = 0;
  int          load_taken  = 0;
  bit          offer_taken = 1'b0;
  bit          in_pause    = 1'b0;
  int          sent        = 0;
  int          issued [8];
  bit [31:0]   pending [8][$];
  bit [63:0]   got;
  bit [63:0]   want;

  initial begin
    for (int c = 0; c < 8; c++)
      issued[c] = 0;
  end

  always @(negedge core_clk) begin
    if (offer_taken || !res_valid)
      res_data = make_result(sent);
    res_valid   = offering;
    offer_taken = res_valid && res_ready;
    if (loading && res_valid) begin
      load_cycles++;
      if (res_ready)
        load_taken++;
    end
    if (offer_taken) begin
      if (in_pause)
        error("result accepted while paused");
      for (int c = 0; c < 8; c++)
        pending[c].push_back(32'(TIME_BASE + sent + OFFSET));
      sent++;
    end

    if (in_pause && evt_valid != 8'h00)
      error($sformatf("events issued while paused (evt_valid %02h)", evt_valid));

    for (int c = 0; c < 8; c++) begin
      if (evt_valid[c]) begin
        issued[c]++;
        got    = evt_data[64*c +: 64];
        got[60] = 1'b0;
        if (pending[c].size() == 0) begin
          error($sformatf("channel %0d issued an event with none expected (%016h)", c, got));
        end else begin
          want = expected_event(c, pending[c].pop_front());
          if (got != want)
            error($sformatf("channel %0d event %016h, expected %016h", c, got, want));
        end
      end
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  task automatic host_access(input bit write, input bit [31:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    host_req   = 1'b1;
    host_we    = write;
    host_addr  = addr;
    host_wdata = wdata;
    waited     = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 1000) begin
        $display("ERROR: host access to %08h not acknowledged", addr);
        $display("CHECK FAIL");
        $fatal(1);
      end
    end while (!host_ack);
    rdata = host_rdata;
    @(negedge reg_clk);
    host_req = 1'b0;
  endtask

  task automatic host_write(bit [31:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    host_access(1'b1, addr, wdata, unused);
  endtask

  task automatic host_read(bit [31:0] addr, output bit [31:0] rdata);
    host_access(1'b0, addr, '0, rdata);
  endtask

  // ==========================================================================
  // Switch sequence
  // ==========================================================================

  task automatic wait_paused();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      host_read(ADDR_STATUS, status);
      polls++;
      if (polls > 50) begin
        $display("ERROR: STATUS.PAUSED never set");
        $display("CHECK FAIL");
        $fatal(1);
      end
    end while (!status[0]);
  endtask

  int switches = 0;

  // The select changes at a chosen delay after a pll_a edge, and pll_b runs
  // at an unrelated phase, so the sweep meets both clocks at many phases.
  task automatic switch_rate(bit to_b, realtime delay);
    realtime expected;
    expected = rate_sel ? 2.0 * PLL_B_HALF : 2.0 * PLL_A_HALF;
    if (last_period < expected - 0.1 || last_period > expected + 0.1)
      error($sformatf("core period %0.3f ps before the switch, expected %0.3f ps",
                      last_period, expected));

    host_write(ADDR_CONTROL, 32'h1);
    wait_paused();
    in_pause = 1'b1;

    @(posedge pll_a_clk);
    #(delay);
    rate_sel = to_b;
    switches++;
    $display("SWITCH to pll_%s at %0.3f ps after a pll_a rise and %0.3f ps after a pll_b rise",
             to_b ? "b" : "a", $realtime - rise_a, $realtime - rise_b);
    #(SETTLE_WAIT);

    in_pause = 1'b0;
    host_write(ADDR_CONTROL, 32'h0);
  endtask

  // Between switches the west port must take a result in every cycle
  task automatic run_load(int cycles);
    loading = 1'b1;
    repeat (cycles)
      @(negedge core_clk);
    loading = 1'b0;
  endtask

  // ==========================================================================
  // Undone switches
  // ==========================================================================

  int undo_cases     = 0;
  int undo_failed [2] = '{0, 0};

  // Checked at a falling edge of the selected PLL, half a period after the
  // last rising edge of both it and the core clock
  task automatic check_source(bit on_b);
    realtime period;
    realtime source_rise;
    if (on_b) begin
      @(negedge pll_b_clk);
      period      = 2.0 * PLL_B_HALF;
      source_rise = rise_b;
    end else begin
      @(negedge pll_a_clk);
      period      = 2.0 * PLL_A_HALF;
      source_rise = rise_a;
    end
    if (last_period < period - 0.1 || last_period > period + 0.1 ||
        last_rise < source_rise - 0.1 || last_rise > source_rise + 0.1)
      error($sformatf("core clock not running from pll_%s (period %0.3f ps, last rise %0.3f ps)%s",
                      on_b ? "b" : "a", last_period, last_rise, where));
    if (enable_a != !on_b || enable_b != on_b)
      error($sformatf("gate enables a %0b b %0b on pll_%s%s",
                      enable_a, enable_b, on_b ? "b" : "a", where));
  endtask

  function automatic realtime wrap_b(realtime value);
    return value - 2.0 * PLL_B_HALF * $floor(value / (2.0 * PLL_B_HALF));
  endfunction

  // The pll_b phase is its time since its last rise, seen at a pll_a rise.
  // The PLLs run at 34:25, so their phase hardly drifts. Each case sets it
  // by lengthening one low phase of the PLL whose gate is closed, and
  // returns at the pll_a rise that has the phase.
  task automatic set_phase(bit home, realtime phase);
    realtime start;
    realtime next_b;
    realtime seen;
    if (!home) begin
      @(posedge pll_b_clk);
      #1.0;
      start = rise_a + 2.0 * PLL_A_HALF *
              $ceil((rise_b + 6.0 * PLL_B_HALF - rise_a) / (2.0 * PLL_A_HALF));
      hold_b = wrap_b(start - phase - rise_b);
    end else begin
      @(posedge pll_a_clk);
      #1.0;
      next_b = rise_b + 2.0 * PLL_B_HALF;
      while (next_b + phase < rise_a + 2.0 * PLL_A_HALF)
        next_b += 2.0 * PLL_B_HALF;
      start  = next_b + phase;
      hold_a = start - rise_a - 2.0 * PLL_A_HALF;
    end

    do
      @(posedge pll_a_clk);
    while ($realtime < start - 1.0);
    seen = wrap_b($realtime - rise_b - phase + 1.0) - 1.0;
    if ($realtime > start + 0.01 || seen < -0.01 || seen > 0.01)
      error($sformatf("pll_b phase %0.3f ps at a pll_a rise, expected %0.3f ps",
                      wrap_b($realtime - rise_b), phase));
  endtask

  // rate_sel leaves the running source 1 ps after a pll_a rise and returns
  // after the undo time, so the core clock must stay on or come back to
  // that source.
  task automatic undo_case(realtime phase, realtime undo);
    bit home;
    int earlier;
    home    = rate_sel;
    earlier = errors;
    where   = $sformatf(" (from pll_%s, pll_b phase %0.0f ps, undone after %0.0f ps)",
                        home ? "b" : "a", phase, undo);
    set_phase(home, phase);
    #1.0;
    rate_sel = !home;
    #(undo);
    rate_sel = home;
    #(UNDO_SETTLE);
    check_source(home);
    undo_cases++;
    if (errors != earlier)
      undo_failed[home]++;
    where = "";
  endtask

  // The interface lets rate_sel change only while paused, and the block
  // stays paused through the sweep.
  task automatic undo_sweep();
    check_source(rate_sel);
    host_write(ADDR_CONTROL, 32'h1);
    wait_paused();
    in_pause = 1'b1;

    sweeping = 1'b1;
    for (int p = 0; p * PHASE_STEP < 2.0 * PLL_B_HALF; p++)
      for (int u = 0; UNDO_FIRST + u * UNDO_STEP <= UNDO_LAST; u++)
        undo_case(p * PHASE_STEP, UNDO_FIRST + u * UNDO_STEP);
    sweeping = 1'b0;

    wait_paused();
    in_pause = 1'b0;
    host_write(ADDR_CONTROL, 32'h0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime delay;

  initial begin
    bit [63:0] word;

    // Resets over 10 reg_clk cycles with every clock running
    #100000.0;
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    measuring  = 1'b1;

    // Decode entry 0 (every rule is NOP after reset, so every syndrome is 0)
    // points every channel at branch word 0.
    host_write(ADDR_STAGE, 32'h0);
    host_write(ADDR_DECODE, 32'h0);
    for (int c = 0; c < 8; c++) begin
      word = branch_word(c);
      host_write(ADDR_STAGE, word[63:32]);
      host_write(ADDR_BRANCH + 32'(c * 'h200), word[31:0]);
    end

    // Start the time base just below the first timestamp, paused
    host_write(ADDR_CONTROL, 32'h1);
    wait_paused();
    host_write(ADDR_TIME, 32'(TIME_BASE - 2));
    offering = 1'b1;
    host_write(ADDR_CONTROL, 32'h0);

    for (int k = 0; k < SWITCH_PAIRS; k++) begin
      run_load(LOAD_CYCLES);
      delay = (k * 97.3 + 13.0);
      while (delay >= 2.0 * PLL_A_HALF)
        delay = delay - 2.0 * PLL_A_HALF;
      switch_rate(1'b1, delay);
      run_load(LOAD_CYCLES);
      delay = (k * 131.9 + 41.0);
      while (delay >= 2.0 * PLL_A_HALF)
        delay = delay - 2.0 * PLL_A_HALF;
      switch_rate(1'b0, delay);
    end
    run_load(LOAD_CYCLES);

    // Undone switches from each source
    undo_sweep();
    run_load(LOAD_CYCLES);
    switch_rate(1'b1, 500.0);
    run_load(LOAD_CYCLES);
    undo_sweep();
    run_load(LOAD_CYCLES);
    switch_rate(1'b0, 700.0);
    run_load(LOAD_CYCLES);

    // Drain
    offering = 1'b0;
    repeat (200)
      @(negedge core_clk);
    measuring = 1'b0;

    // ========================================================================
    // Results
    // ========================================================================

    for (int c = 0; c < 8; c++) begin
      if (pending[c].size() != 0)
        error($sformatf("channel %0d lost %0d events", c, pending[c].size()));
      if (issued[c] != sent)
        error($sformatf("channel %0d issued %0d events for %0d results", c, issued[c], sent));
    end
    if (sent < SWITCH_PAIRS * 2 * LOAD_CYCLES / 2)
      error($sformatf("only %0d results accepted", sent));
    if (load_taken != load_cycles)
      error($sformatf("%0d of %0d load cycles without a result taken", load_cycles - load_taken, load_cycles));
    if (periods_a == 0 || periods_b == 0)
      error("the core clock never ran from both sources");

    $display("FIGURE rate_switch_min_high_ps %0.3f", min_high);
    $display("FIGURE rate_switch_min_low_ps %0.3f", min_low);
    $display("FIGURE rate_switch_switches %0d", switches);
    $display("FIGURE rate_switch_results %0d", sent);
    $display("FIGURE rate_switch_events %0d", 8 * sent);
    $display("FIGURE rate_switch_load_cycles %0d", load_cycles);
    $display("FIGURE rate_switch_load_results %0d", load_taken);
    $display("FIGURE rate_switch_periods_a %0d", periods_a);
    $display("FIGURE rate_switch_periods_b %0d", periods_b);
    $display("FIGURE rate_switch_short_phases %0d", short_phases);
    $display("FIGURE rate_switch_undo_cases %0d", undo_cases);
    $display("FIGURE rate_switch_undo_failed_from_a %0d", undo_failed[0]);
    $display("FIGURE rate_switch_undo_failed_from_b %0d", undo_failed[1]);
    $display("FIGURE rate_switch_undo_min_phase_ps %0.3f", sweep_min);
    $display("FIGURE rate_switch_undo_both_open %0d", both_open);
    if (errors != 0) begin
      $display("CHECK FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("CHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    $display("ERROR: time limit reached");
    $display("CHECK FAIL");
    $fatal(1);
  end

endmodule
