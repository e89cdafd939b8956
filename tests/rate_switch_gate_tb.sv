// ============================================================================
// rate_switch_gate_tb.sv
// Rate switch of the routed netlist with SDF delays, under Icarus Verilog
// ============================================================================

// The sequence, clocks, branch words and results are those of
// rate_switch_tb.sv (the RTL test under Verilator), which Icarus cannot
// build (it has no unpacked array of queues). Two things differ:
//   - The ports follow the clock as a neighbour does, not at the falling edge
//     of the root alone: outputs are read at the rising edge of the core
//     clock root, before the sinks' edge reaches them, and inputs change at
//     its falling edge. So no port is read while it settles behind the tree.
//   - Every high and low phase at the root is kept per switch window (from
//     the rate_sel change to the end of the pause) and per source between
//     switches, and a switch is judged against the steady phases of the same
//     run: a select that switches cleanly makes no phase shorter than those.
// The root is the output pin of the core clock mux cell, given as RSG_ROOT
// (a hierarchical name into the netlist); without it the RTL's core_clk.
// The netlist carries its SDF delays (tests/rate_switch_gate_prep.sh).

`timescale 1ps/1fs

module rate_switch_gate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int SWITCH_PAIRS = 2;

  localparam realtime PLL_A_HALF      = 588.235;
  localparam realtime PLL_B_HALF      = 800.0;
  localparam realtime PLL_B_START     = 313.7;
  localparam realtime REG_HALF        = 5000.0;
  localparam realtime REG_START       = 3700.0;
  localparam realtime PHASE_FLOOR     = 588.0;
  localparam realtime SETTLE_WAIT     = 20000.0;
  localparam realtime TOKEN_RELEASE   = 4000.0;
  localparam realtime TIME_LIMIT      = 60000000.0;
  localparam realtime PROGRESS_STEP   = 200000.0;
  // A phase in a switch window this much shorter than every steady phase of
  // the run is the switch's own doing, not the cells' duty loss
  localparam realtime SWITCH_TOLERANCE = 0.01;

  localparam int      LOAD_CYCLES  = 150;
  localparam int      OFFSET       = 10;
  localparam int      TIME_BASE    = 1000;
  localparam int      SWITCHES     = 2 * SWITCH_PAIRS;

  localparam bit [31:0] ADDR_CONTROL = 32'h0000_0001;
  localparam bit [31:0] ADDR_STATUS  = 32'h0000_0002;
  localparam bit [31:0] ADDR_TIME    = 32'h0000_0004;
  localparam bit [31:0] ADDR_STAGE   = 32'h0000_0006;
  localparam bit [31:0] ADDR_DECODE  = 32'h0000_1000;
  localparam bit [31:0] ADDR_BRANCH  = 32'h0000_2000;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(PLL_A_HALF) pll_a_clk = ~pll_a_clk;

  realtime rise_a = 0.0;
  realtime rise_b = 0.0;

  always @(posedge pll_a_clk)
    rise_a = $realtime;

  always @(posedge pll_b_clk)
    rise_b = $realtime;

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
      if (errors <= 30)
        $display("ERROR %0.3f ps: %0s", $realtime, text);
    end
  endtask

  // ==========================================================================
  // Core clock phases at the root
  // ==========================================================================

  // Window 0 holds the steady phases of pll_a, window 1 those of pll_b, and
  // window 2 + k the phases that end within switch k.
  localparam int WINDOWS = 2 + 2 * SWITCH_PAIRS;

  bit      measuring    = 1'b0;
  bit      seen_edge    = 1'b0;
  integer  window       = 0;
  realtime last_edge    = 0.0;
  realtime last_rise    = 0.0;
  realtime last_fall    = 0.0;
  realtime last_period  = 0.0;
  realtime width;
  realtime min_high [0:WINDOWS-1];
  realtime min_low  [0:WINDOWS-1];
  realtime at_high  [0:WINDOWS-1];
  realtime at_low   [0:WINDOWS-1];
  integer  phases   [0:WINDOWS-1];
  integer  short_high [0:WINDOWS-1];
  integer  short_low  [0:WINDOWS-1];
  integer  periods_a = 0;
  integer  periods_b = 0;
  integer  x_edges   = 0;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      min_high[w]   = 1.0e9;
      min_low[w]    = 1.0e9;
      at_high[w]    = 0.0;
      at_low[w]     = 0.0;
      phases[w]     = 0;
      short_high[w] = 0;
      short_low[w]  = 0;
    end
  end

  function automatic string window_name(input integer w);
    if (w == 0)
      return "steady pll_a";
    if (w == 1)
      return "steady pll_b";
    return $sformatf("switch %0d", w - 2);
  endfunction

  always @(core_clk) begin
    if (measuring && core_clk !== 1'b0 && core_clk !== 1'b1) begin
      x_edges = x_edges + 1;
      if (x_edges <= 3)
        error("core clock root is X or Z");
    end
    if (measuring && seen_edge) begin
      width = $realtime - last_edge;
      phases[window] = phases[window] + 1;
      if (core_clk == 1'b0) begin
        if (width < min_high[window]) begin
          min_high[window] = width;
          at_high[window]  = $realtime;
        end
        if (width < PHASE_FLOOR)
          short_high[window] = short_high[window] + 1;
      end else begin
        if (width < min_low[window]) begin
          min_low[window] = width;
          at_low[window]  = $realtime;
        end
        if (width < PHASE_FLOOR)
          short_low[window] = short_low[window] + 1;
      end
    end
    if (measuring && core_clk == 1'b1) begin
      if (seen_edge) begin
        last_period = $realtime - last_rise;
        if (last_period > 1176.0 && last_period < 1177.0)
          periods_a = periods_a + 1;
        if (last_period > 1599.9 && last_period < 1600.1)
          periods_b = periods_b + 1;
      end
      last_rise = $realtime;
    end
    if (core_clk == 1'b0)
      last_fall = $realtime;
    last_edge = $realtime;
    seen_edge = measuring;
  end

  // ==========================================================================
  // Branch words and expected events
  // ==========================================================================

  function automatic [63:0] branch_word(input integer c);
    reg [63:0] word;
    begin
      word          = 64'h0;
      word[15:0]    = OFFSET;
      word[27:16]   = 12'h100 + c;
      word[43:28]   = 16'h1234 + c * 16'h1111;
      word[55:44]   = 12'h300 + c * 3;
      word[59:56]   = c;
      word[60]      = 1'b1;
      branch_word   = word;
    end
  endfunction

  function automatic [63:0] expected_event(input integer c, input [31:0] event_time);
    reg [63:0] word;
    begin
      word           = branch_word(c);
      word[15:0]     = event_time[15:0];
      word[63:60]    = 4'h0;
      expected_event = word;
    end
  endfunction

  function automatic [63:0] make_result(input integer k);
    reg [63:0] result;
    begin
      result        = 64'h0;
      result[63:32] = TIME_BASE + k;
      result[31:24] = k;
      result[23:8]  = k * 7;
      make_result   = result;
    end
  endfunction

  // ==========================================================================
  // West and east ports
  // ==========================================================================

  // Every result offers one event per channel, and each channel issues its
  // events in the order of the results, so the n-th event of a channel must
  // carry the time of the n-th accepted result.
  bit          offering    = 1'b0;
  bit          loading     = 1'b0;
  integer      load_cycles = 0;
  integer      load_taken  = 0;
  bit          taken       = 1'b0;
  bit          in_pause    = 1'b0;
  integer      sent        = 0;
  integer      issued [0:7];
  reg [63:0]   got;
  reg [63:0]   want;

  initial begin
    for (int c = 0; c < 8; c++)
      issued[c] = 0;
  end

  // Read at the rising edge of the root: the outputs still hold what the
  // previous edge made, and the sinks take the inputs at this edge.
  always @(posedge core_clk) begin
    if (measuring) begin
      taken = res_valid && res_ready;
      if (loading && res_valid) begin
        load_cycles = load_cycles + 1;
        if (res_ready)
          load_taken = load_taken + 1;
      end
      if (taken) begin
        if (in_pause)
          error("result accepted while paused");
        sent = sent + 1;
      end

      if ((^evt_valid) === 1'bx)
        error($sformatf("evt_valid is unknown (%b)", evt_valid));
      else if (in_pause && evt_valid != 8'h00)
        error($sformatf("events issued while paused (evt_valid %02h)", evt_valid));

      for (int c = 0; c < 8; c++) begin
        if (evt_valid[c] === 1'b1) begin
          got     = evt_data[64*c +: 64];
          got[60] = 1'b0;
          want    = expected_event(c, TIME_BASE + OFFSET + issued[c]);
          if (issued[c] >= sent - (taken ? 1 : 0))
            error($sformatf("channel %0d issued an event with none expected (%016h)", c, got));
          else if (got !== want)
            error($sformatf("channel %0d event %016h, expected %016h", c, got, want));
          issued[c] = issued[c] + 1;
        end
      end
    end
  end

  // Inputs change at the falling edge of the root
  always @(negedge core_clk) begin
    if (measuring) begin
      if (taken || !res_valid)
        res_data = make_result(sent);
      res_valid = offering;
    end
  end

  // Port outputs must settle within the cycle of the edge that made them
  realtime settle;
  realtime settle_max = 0.0;
  realtime settle_min = 1.0e9;

  always @(res_ready or evt_valid or evt_data) begin
    if (measuring && loading) begin
      settle = $realtime - last_rise;
      if (settle > settle_max)
        settle_max = settle;
      if (settle < settle_min)
        settle_min = settle;
`ifdef RSG_ROOT
      if (settle <= 0.0)
        error($sformatf("port output changed %0.3f ps after the root edge", settle));
`endif
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  task automatic host_access(input bit write, input [31:0] addr, input [31:0] wdata,
                             output [31:0] rdata);
    integer waited;
    begin
      @(negedge reg_clk);
      host_req   = 1'b1;
      host_we    = write;
      host_addr  = addr;
      host_wdata = wdata;
      waited     = 0;
      do begin
        @(negedge reg_clk);
        waited = waited + 1;
        if (waited > 1000) begin
          $display("ERROR: host access to %08h not acknowledged", addr);
          $display("CHECK FAIL");
          $finish_and_return(1);
        end
      end while (host_ack !== 1'b1);
      rdata = host_rdata;
      @(negedge reg_clk);
      host_req = 1'b0;
    end
  endtask

  task automatic host_write(input [31:0] addr, input [31:0] wdata);
    reg [31:0] unused;
    host_access(1'b1, addr, wdata, unused);
  endtask

  task automatic host_read(input [31:0] addr, output [31:0] rdata);
    host_access(1'b0, addr, 32'h0, rdata);
  endtask

  // ==========================================================================
  // Switch sequence
  // ==========================================================================

  task automatic wait_paused();
    reg [31:0] status;
    integer    polls;
    begin
      polls = 0;
      do begin
        host_read(ADDR_STATUS, status);
        polls = polls + 1;
        if (polls > 50) begin
          $display("ERROR: STATUS.PAUSED never set");
          $display("CHECK FAIL");
          $finish_and_return(1);
        end
      end while (status[0] !== 1'b1);
    end
  endtask

  realtime switch_at    [0:WINDOWS-1];
  realtime switch_after_a [0:WINDOWS-1];
  realtime switch_after_b [0:WINDOWS-1];

  // The select changes at a chosen delay after a pll_a edge, as in the RTL
  // test. The window of switch k runs from that change to the end of the
  // pause, which is well past the 6 slower cycles the switch takes.
  task automatic switch_rate(input integer k, input bit to_b, input realtime delay);
    realtime expected;
    begin
      expected = rate_sel ? 2.0 * PLL_B_HALF : 2.0 * PLL_A_HALF;
      if (last_period < expected - 0.1 || last_period > expected + 0.1)
        error($sformatf("core period %0.3f ps before switch %0d, expected %0.3f ps",
                        last_period, k, expected));

      host_write(ADDR_CONTROL, 32'h1);
      wait_paused();
      in_pause = 1'b1;

      @(posedge pll_a_clk);
      #(delay);
      rate_sel          = to_b;
      window            = 2 + k;
      switch_at[k]      = $realtime;
      switch_after_a[k] = $realtime - rise_a;
      switch_after_b[k] = $realtime - rise_b;
      #(SETTLE_WAIT);
      window   = to_b ? 1 : 0;
      in_pause = 1'b0;
      host_write(ADDR_CONTROL, 32'h0);
    end
  endtask

  task automatic run_load(input integer cycles);
    begin
      loading = 1'b1;
      repeat (cycles)
        @(negedge core_clk);
      loading = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime delay;
  realtime steady_high;
  realtime steady_low;
  realtime started;
  realtime per_high;
  realtime per_low;
  integer  window_index;

  initial begin : sequence_block
    reg [63:0] word;
    started = $realtime;

    // Resets over 10 reg_clk cycles with every clock running
    #100000.0;
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    measuring  = 1'b1;

    host_write(ADDR_STAGE, 32'h0);
    host_write(ADDR_DECODE, 32'h0);
    for (int c = 0; c < 8; c++) begin
      word = branch_word(c);
      host_write(ADDR_STAGE, word[63:32]);
      host_write(ADDR_BRANCH + c * 32'h200, word[31:0]);
    end

    host_write(ADDR_CONTROL, 32'h1);
    wait_paused();
    host_write(ADDR_TIME, TIME_BASE - 2);
    offering = 1'b1;
    host_write(ADDR_CONTROL, 32'h0);
    $display("INFO %0.3f ps: configured, load starts", $realtime);

    for (int k = 0; k < SWITCH_PAIRS; k++) begin
      run_load(LOAD_CYCLES);
      delay = (k * 97.3 + 13.0);
      while (delay >= 2.0 * PLL_A_HALF)
        delay = delay - 2.0 * PLL_A_HALF;
      switch_rate(2 * k, 1'b1, delay);
      run_load(LOAD_CYCLES);
      delay = (k * 131.9 + 41.0);
      while (delay >= 2.0 * PLL_A_HALF)
        delay = delay - 2.0 * PLL_A_HALF;
      switch_rate(2 * k + 1, 1'b0, delay);
      $display("INFO %0.3f ps: switch pair %0d done", $realtime, k);
    end
    run_load(LOAD_CYCLES);

    offering = 1'b0;
    repeat (200)
      @(negedge core_clk);
    measuring = 1'b0;

    // ========================================================================
    // Results
    // ========================================================================

    for (int c = 0; c < 8; c++) begin
      if (issued[c] != sent)
        error($sformatf("channel %0d issued %0d events for %0d results (%0d lost)",
                        c, issued[c], sent, sent - issued[c]));
    end
    if (sent < SWITCHES * LOAD_CYCLES / 2)
      error($sformatf("only %0d results accepted", sent));
    if (load_taken != load_cycles)
      error($sformatf("%0d of %0d load cycles without a result taken",
                      load_cycles - load_taken, load_cycles));
    if (periods_a == 0 || periods_b == 0)
      error("the core clock never ran from both sources");
    if (settle_max >= 2.0 * PLL_A_HALF)
      error($sformatf("port outputs settle %0.3f ps after the root edge, past the next edge",
                      settle_max));

    // Steady phases of both sources, and each switch against them
    steady_high = min_high[0] < min_high[1] ? min_high[0] : min_high[1];
    steady_low  = min_low[0]  < min_low[1]  ? min_low[0]  : min_low[1];
    $display("FIGURE rate_switch_gate_steady_a_min_high_ps %0.3f", min_high[0]);
    $display("FIGURE rate_switch_gate_steady_a_min_low_ps %0.3f", min_low[0]);
    $display("FIGURE rate_switch_gate_steady_b_min_high_ps %0.3f", min_high[1]);
    $display("FIGURE rate_switch_gate_steady_b_min_low_ps %0.3f", min_low[1]);
    per_high = steady_high;
    per_low  = steady_low;
    for (int k = 0; k < SWITCHES; k++) begin
      window_index = 2 + k;
      $display("SWITCH %0d to pll_%s at %0.3f ps, %0.3f ps after a pll_a rise and %0.3f ps after a pll_b rise: min high %0.3f ps, min low %0.3f ps, %0d phases",
               k, (k % 2 == 0) ? "b" : "a", switch_at[k], switch_after_a[k], switch_after_b[k],
               min_high[window_index], min_low[window_index], phases[window_index]);
      $display("FIGURE rate_switch_gate_switch%0d_min_high_ps %0.3f", k, min_high[window_index]);
      $display("FIGURE rate_switch_gate_switch%0d_min_low_ps %0.3f", k, min_low[window_index]);
      if (min_high[window_index] < steady_high - SWITCH_TOLERANCE)
        error($sformatf("switch %0d: high phase of %0.3f ps at %0.3f ps, shorter than the steady phases (%0.3f ps)",
                        k, min_high[window_index], at_high[window_index], steady_high));
      if (min_low[window_index] < steady_low - SWITCH_TOLERANCE)
        error($sformatf("switch %0d: low phase of %0.3f ps at %0.3f ps, shorter than the steady phases (%0.3f ps)",
                        k, min_low[window_index], at_low[window_index], steady_low));
      if (min_high[window_index] < per_high)
        per_high = min_high[window_index];
      if (min_low[window_index] < per_low)
        per_low = min_low[window_index];
    end

    // The floor of the specification, over every phase
    for (int w = 0; w < WINDOWS; w++) begin
      if (short_high[w] != 0)
        error($sformatf("short high phase: %0d phases in %0s under %0.3f ps, shortest %0.3f ps at %0.3f ps",
                        short_high[w], window_name(w), PHASE_FLOOR, min_high[w], at_high[w]));
      if (short_low[w] != 0)
        error($sformatf("short low phase: %0d phases in %0s under %0.3f ps, shortest %0.3f ps at %0.3f ps",
                        short_low[w], window_name(w), PHASE_FLOOR, min_low[w], at_low[w]));
    end

    $display("FIGURE rate_switch_gate_min_high_ps %0.3f", per_high);
    $display("FIGURE rate_switch_gate_min_low_ps %0.3f", per_low);
    $display("FIGURE rate_switch_gate_switches %0d", SWITCHES);
    $display("FIGURE rate_switch_gate_results %0d", sent);
    $display("FIGURE rate_switch_gate_events %0d", issued[0] + issued[1] + issued[2] + issued[3] +
                                                   issued[4] + issued[5] + issued[6] + issued[7]);
    $display("FIGURE rate_switch_gate_load_cycles %0d", load_cycles);
    $display("FIGURE rate_switch_gate_load_results %0d", load_taken);
    $display("FIGURE rate_switch_gate_periods_a %0d", periods_a);
    $display("FIGURE rate_switch_gate_periods_b %0d", periods_b);
    $display("FIGURE rate_switch_gate_port_settle_ps %0.3f to %0.3f", settle_min, settle_max);
    $display("FIGURE rate_switch_gate_simulated_ns %0.1f", ($realtime - started) / 1000.0);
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
        $display("PROGRESS %0.1f ns, %0d results, core clock %b", $realtime / 1000.0, sent, core_clk);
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
