// ============================================================================
// xreset_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ps/1fs

module xreset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime PLL_A_HALF  = 588.235;
  localparam realtime PLL_B_HALF  = 800.0;
  localparam realtime PLL_B_START = 313.7;
  localparam realtime REG_HALF    = 5000.0;
  localparam realtime REG_START   = 3700.0;
  localparam realtime TIME_LIMIT  = 20000000.0;

  // The select flops settle within three edges of each PLL and the reset then
  // acts at the third core edge, so the core outputs are judged from the
  // twelfth pll_a edge. The reg domain resets at its third edge.
  localparam int      CORE_ARM    = 12;
  localparam int      REG_ARM     = 3;
  localparam int      RESET_EDGES = 5;
  localparam int      RESULTS     = 16;

  localparam bit [31:0] ADDR_ID     = 32'h0000_0000;
  localparam bit [31:0] ADDR_STATUS = 32'h0000_0002;
  localparam bit [31:0] ADDR_TIME   = 32'h0000_0004;
  localparam bit [31:0] ADDR_STAGE  = 32'h0000_0006;
  localparam bit [31:0] ADDR_RULE   = 32'h0000_0100;
  localparam bit [31:0] ADDR_DECODE = 32'h0000_1000;
  localparam bit [31:0] ADDR_BRANCH = 32'h0000_2000;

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
  logic [63:0]  res_data    = 64'h0;
  logic         res_ready;
  logic [7:0]   evt_valid;
  logic [511:0] evt_data;
  logic         host_req    = 1'b0;
  logic         host_we     = 1'b0;
  logic [31:0]  host_addr   = 32'h0;
  logic [31:0]  host_wdata  = 32'h0;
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
  // Select power-up
  // ==========================================================================

  // The token flops have no reset and would keep the X of the unfilled
  // select synchronizers, so they are held at 0 until pll_b has clocked three
  // times.
  initial begin
    force dut.u_clock_control.pass_a = 1'b0;
    force dut.u_clock_control.pass_b = 1'b0;
    repeat (3)
      @(posedge pll_b_clk);
    @(negedge pll_b_clk);
    release dut.u_clock_control.pass_a;
    release dut.u_clock_control.pass_b;
  end

  // ==========================================================================
  // Failure record
  // ==========================================================================

  integer errors = 0;

  task automatic error(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0.3f ps: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Core side outputs
  // ==========================================================================

  // rate_sel stays 0, so the core clock is the gated pll_a. Outputs are
  // sampled at its falling edges, halfway between core edges.
  integer a_edges     = 0;
  bit     core_armed  = 1'b0;
  integer core_cycles = 0;
  bit     any_event   = 1'b0;
  integer events      = 0;
  integer taken       = 0;
  bit     offering    = 1'b0;
  bit     offer_taken = 1'b0;

  always @(posedge pll_a_clk) begin
    a_edges = a_edges + 1;
    if (a_edges == CORE_ARM)
      core_armed = 1'b1;
  end

  // Core clock root
  wire core_clk = dut.u_clock_control.core_clk;

  always @(core_clk) begin
    if (core_armed && $isunknown(core_clk))
      error("X or Z on the core clock");
  end

  always @(negedge pll_a_clk) begin
    if (core_armed) begin
      core_cycles = core_cycles + 1;
      if (evt_valid != 8'h00 && !$isunknown(evt_valid)) begin
        any_event = 1'b1;
        for (int c = 0; c < 8; c++)
          if (evt_valid[c])
            events = events + 1;
      end
      if ($isunknown(res_ready))
        error("X or Z on res_ready");
      if ($isunknown(evt_valid))
        error($sformatf("X or Z on evt_valid (%b)", evt_valid));
      if ($isunknown(scan_out))
        error($sformatf("X or Z on scan_out (%b)", scan_out));
      if ($isunknown(evt_data))
        error("X or Z on evt_data");
      else if (!any_event && evt_data != '0)
        error("evt_data not zero before the first event");
      if (!core_rst_n && (res_ready !== 1'b0 || evt_valid !== 8'h00))
        error("res_ready or evt_valid high in core reset");

      // West port: the next result follows each one taken
      if (offer_taken) begin
        taken = taken + 1;
        res_data[63:32] = 32'(taken);
        res_data[23:8]  = 16'(taken * 5);
      end
      res_valid   = offering && taken < RESULTS;
      offer_taken = res_valid && res_ready === 1'b1;
    end
  end

  // ==========================================================================
  // Register side outputs
  // ==========================================================================

  integer r_edges    = 0;
  bit     reg_armed  = 1'b0;
  integer reg_cycles = 0;
  bit     any_read   = 1'b0;

  always @(posedge reg_clk) begin
    r_edges = r_edges + 1;
    if (r_edges == REG_ARM)
      reg_armed = 1'b1;
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_cycles = reg_cycles + 1;
      if ($isunknown(host_ack))
        error("X or Z on host_ack");
      if ($isunknown(scan_out))
        error($sformatf("X or Z on scan_out (%b)", scan_out));
      if ($isunknown(host_rdata))
        error("X or Z on host_rdata");
      else if (!any_read && host_rdata != 32'h0)
        error("host_rdata not zero before the first read");
      if (!reg_rst_n && host_ack !== 1'b0)
        error("host_ack high in reg reset");
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  task automatic host_access(input bit write, input bit [31:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata);
    integer waited;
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
        $finish(1);
      end
    end while (host_ack !== 1'b1);
    rdata = host_rdata;
    if (!write)
      any_read = 1'b1;
    @(negedge reg_clk);
    host_req = 1'b0;
  endtask

  task automatic host_write(input bit [31:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    host_access(1'b1, addr, wdata, unused);
  endtask

  task automatic host_read(input bit [31:0] addr, input bit [31:0] expected);
    bit [31:0] value;
    host_access(1'b0, addr, 32'h0, value);
    if (value !== expected)
      error($sformatf("read of %08h gave %08h, expected %08h", addr, value, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [63:0] word;
    bit [31:0] value;

    // Both resets for the minimum of 4 reg_clk cycles with the clocks running
    repeat (RESET_EDGES)
      @(posedge reg_clk);
    #1000.0;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // Tables: every rule is NOP after reset, so every result selects decode
    // entry 0, which points each channel at branch word 0.
    host_read(ADDR_ID, 32'h4443_5301);
    word        = 64'h0;
    word[15:0]  = 16'd10;
    word[27:16] = 12'h5a5;
    word[43:28] = 16'h1234;
    word[55:44] = 12'h678;
    word[59:56] = 4'h3;
    word[60]    = 1'b1;
    host_write(ADDR_STAGE, 32'h0);
    host_write(ADDR_DECODE, 32'h0);
    host_write(ADDR_STAGE, word[63:32]);
    for (int c = 0; c < 8; c++)
      host_write(ADDR_BRANCH + 32'(c * 'h200), word[31:0]);
    host_read(ADDR_RULE, 32'h0);
    host_read(ADDR_STATUS, 32'h0);

    // A few results pass while the host reads the time
    @(negedge pll_a_clk);
    offering = 1'b1;
    host_access(1'b0, ADDR_TIME, 32'h0, value);
    host_access(1'b0, ADDR_TIME, 32'h0, value);
    repeat (200)
      @(negedge pll_a_clk);

    // ========================================================================
    // Results
    // ========================================================================

    if (taken != RESULTS)
      error($sformatf("%0d of %0d results taken", taken, RESULTS));
    if (events != 8 * RESULTS)
      error($sformatf("%0d events for %0d results", events, taken));
    $display("FIGURE xreset_core_cycles %0d", core_cycles);
    $display("FIGURE xreset_reg_cycles %0d", reg_cycles);
    $display("FIGURE xreset_results %0d", taken);
    $display("FIGURE xreset_events %0d", events);
    if (errors != 0) begin
      $display("CHECK FAIL (%0d errors)", errors);
      $finish(1);
    end
    $display("CHECK PASS");
    $finish(0);
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    $display("ERROR: time limit reached");
    $display("CHECK FAIL");
    $finish(1);
  end

endmodule
