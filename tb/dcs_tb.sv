// ============================================================================
// dcs_tb.sv
// Self-checking top-level testbench of dcs_top
// ============================================================================
`timescale 1ns/1ps

module dcs_tb;

  import dcs_model_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         pll_a_clk   = 0;
  logic         pll_b_clk   = 0;
  logic         reg_clk     = 0;
  logic         scan_clk    = 0;
  logic         rate_sel    = 0;
  logic         core_rst_n  = 0;
  logic         reg_rst_n   = 0;
  logic         scan_mode   = 0;
  logic         scan_enable = 0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;
  logic         res_valid   = 0;
  logic [63:0]  res_data    = '0;
  logic         res_ready;
  logic [7:0]   evt_valid;
  logic [511:0] evt_data;
  logic         host_req    = 0;
  logic         host_we     = 0;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_a = 1.17647;
  real period_b = 1.6;
  real period_r = 10.0;

  // last rising edge of each clock and the count of rising edges
  real    rise_a  = 0.0;
  real    rise_b  = 0.0;
  real    rise_r  = 0.0;
  longint rises_a = 0;
  longint rises_b = 0;
  longint rises_r = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 1.17647;
    forever begin
      #(period_a / 2.0);
      if (!pll_a_clk) begin
        rise_a = $realtime;
        rises_a++;
      end
      pll_a_clk = ~pll_a_clk;
    end
  end

  // pll_b and reg_clk start on odd phases, so no edge of theirs lines up with pll_a
  initial begin
    #0.377;
    forever begin
      #(period_b / 2.0);
      if (!pll_b_clk) begin
        rise_b = $realtime;
        rises_b++;
      end
      pll_b_clk = ~pll_b_clk;
    end
  end

  initial begin
    #0.713;
    forever begin
      #(period_r / 2.0);
      if (!reg_clk) begin
        rise_r = $realtime;
        rises_r++;
      end
      reg_clk = ~reg_clk;
    end
  end

  function automatic real core_period();
    return core_sel ? period_b : period_a;
  endfunction

  function automatic real core_rise();
    return core_sel ? rise_b : rise_a;
  endfunction

  function automatic longint core_rises();
    return core_sel ? rises_b : rises_a;
  endfunction

  // ==========================================================================
  // Output timing
  // ==========================================================================
  // Every output is registered on its own clock, so it may change only just
  // after a rising edge of that clock and holds through the second half of
  // the cycle. The select synchronizers settle within the first 30 ns.
  bit timing_on = 0;

  initial begin
    #30;
    timing_on = 1;
  end

  always @(res_ready or evt_valid or evt_data)
    if (timing_on)
      check_output_edge("res_ready/evt_valid/evt_data", core_sel ? "pll_b_clk" : "pll_a_clk", core_rise(), core_period());

  always @(host_ack or host_rdata)
    if (timing_on)
      check_output_edge("host_ack/host_rdata", "reg_clk", rise_r, period_r);

  task automatic check_output_edge(string what, string clock, real rise, real period);
    real after;
    after = $realtime - rise;
    if (after > 0.45 * period)
      bench_fail($sformatf("%s changed %0.3f ns after the rising edge of %s (period %0.3f ns)", what, after, clock,
                           period));
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================
  dcs_model  model;
  string     test_name;
  string     case_name = "";
  bit        core_sel = 0;
  bit        model_run = 0;
  longint    core_cycles = 0;
  int        failures = 0;
  bit        debug = 0;

  // result driver
  typedef struct {
    bit [63:0] data;
    bit        rel;
  } rtpl_t;

  rtpl_t     res_q [$];
  bit        ready_prev = 0;
  int        stream_mode = 0;
  bit [7:0]  offsets [8];
  bit [31:0] far_next = 0;

  // measurement
  longint    acc_cycle [bit [15:0]];
  longint    win_start = 0;
  longint    win_end = 0;
  longint    win_results = 0;
  longint    win_events = 0;
  longint    total_events = 0;
  longint    late_events = 0;
  int        latency_min = 0;
  int        latency_max = 0;
  bit        measuring = 0;
  longint    hold_cycles = 0;

  // channel 0 events by tag
  int        tag_issues [16];
  int        tag_late [16];

  // host engine
  typedef struct {
    bit        we;
    bit [31:0] addr;
    bit [31:0] wdata;
    bit        withdraw;
  } hop_t;

  hop_t      hq [$];
  int        hstate = 0;
  bit        h_withdraw = 0;
  int        htimer = 0;
  bit        hack_prev = 0;
  bit [31:0] hrdata_exp = 0;
  bit [31:0] h_last = 0;
  longint    h_done = 0;
  longint    h_reads = 0;
  bit        reg_rst_active = 1;
  bit        reg_checks = 0;
  longint    reg_rst_mark = 0;
  bit        core_rst_seen = 0;
  longint    core_rst_reg_mark = 0;
  longint    core_rst_mark = 0;
  bit [31:0] stage_shadow = 0;
  bit        stage_valid = 0;

  // ==========================================================================
  // Failure and finish
  // ==========================================================================
  task automatic bench_fail(string why);
    failures++;
    $display("BENCH FAIL [%s%s] core cycle %0d, %0t: %s", test_name, (case_name == "") ? "" : {", ", case_name},
             core_cycles, $time, why);
    $finish;
  endtask

  initial begin
    #3ms;
    bench_fail("watchdog expired");
  end

  // ==========================================================================
  // Core clock side: model step, comparison, result driver
  // ==========================================================================
  always @(negedge pll_a_clk)
    if (model_run && !core_sel)
      core_tick();

  always @(negedge pll_b_clk)
    if (model_run && core_sel)
      core_tick();

  function automatic bit [63:0] make_result(bit [31:0] ts, bit [7:0] q, bit [15:0] o, bit [3:0] rule, bit eor);
    return {ts, q, o, rule, eor, 3'b000};
  endfunction

  // popcount-select rule: the syndrome follows the outcome bits
  function automatic bit [15:0] sel_outcome(bit [7:0] syn, bit [15:0] noise);
    bit [15:0] o;
    o = noise & 16'h8888;
    for (int l = 0; l < 4; l++)
      o[4*l +: 3] = 3'((1 << syn[2*l +: 2]) - 1);
    return o;
  endfunction

  task automatic core_tick();
    bit [63:0] d;
    core_cycles++;
    model.observe(core_rise(), int'(core_rises() - core_rst_mark), res_valid, res_data, res_ready, evt_valid, evt_data);
    if (model.errors != 0)
      bench_fail(model.last_msg);

    // acceptance at the edge just passed
    if (res_valid && ready_prev) begin
      acc_cycle[res_data[47:32]] = core_cycles - 1;
      if (measuring)
        win_results++;
      res_valid = 0;
    end

    // events seen on the east pins
    for (int c = 0; c < 8; c++)
      if (evt_valid[c]) begin
        total_events++;
        if (evt_data[64*c + 60])
          late_events++;
        if (measuring)
          win_events++;
        if (c == 0) begin
          tag_issues[evt_data[59:56]]++;
          tag_late[evt_data[59:56]] += int'(evt_data[60]);
        end
        if (measuring && c == 0 && !evt_data[60] && acc_cycle.exists(evt_data[15:0])) begin
          int lat;
          lat = int'(core_cycles - acc_cycle[evt_data[15:0]]);
          if (lat < latency_min)
            latency_min = lat;
          if (lat > latency_max)
            latency_max = lat;
        end
      end
    if (model.s.hold_q)
      hold_cycles++;

    ready_prev = res_ready;

    // on-time stream: a waiting result takes a fresh timestamp
    if (res_valid && stream_mode == 1)
      res_data[63:32] = model.s.counter + 8;
    if (!res_valid) begin
      if (res_q.size() > 0) begin
        rtpl_t t;
        t = res_q.pop_front();
        d = t.data;
        if (t.rel)
          d[63:32] = model.s.counter + t.data[63:32];
        res_data = d;
        res_valid = 1;
      end
      else if (stream_mode != 0) begin
        res_data = gen_result();
        res_valid = 1;
      end
    end
  endtask

  // stream traffic
  function automatic bit [63:0] gen_result();
    bit [31:0] ts;
    bit [3:0]  rule;
    bit        eor;
    eor = ($urandom_range(0, 63) == 0);
    case (stream_mode)
      // on-time: every event lands with slack equal to its channel offset
      1: begin
        ts = model.s.counter + 8;
        rule = 4'($urandom_range(0, 15));
        return make_result(ts, 8'($urandom()), 16'($urandom()), rule, eor);
      end
      // mixed: some late, some far, rewrites present in the tables
      2: begin
        ts = model.s.counter + 32'($urandom_range(0, 40)) - 6;
        rule = 4'($urandom_range(0, 15));
        return make_result(ts, 8'($urandom()), 16'($urandom()), rule, eor);
      end
      // no events: syndrome 0 through the select rule
      3: begin
        ts = model.s.counter;
        return make_result(ts, 8'($urandom()), sel_outcome(8'h00, 16'($urandom())), 4'd1, 1'b0);
      end
      // select rule with random syndromes
      4: begin
        ts = model.s.counter + 10;
        return make_result(ts, 8'($urandom()), sel_outcome(8'($urandom()), 16'($urandom())), 4'd1, eor);
      end
      // far entries on channel 5 only
      5: begin
        ts = sd_ge0(far_next, model.s.counter + 20) ? far_next : model.s.counter + 20;
        far_next = ts + 20;
        return make_result(ts, 8'($urandom()), sel_outcome(8'h40, 16'($urandom())), 4'd1, 1'b0);
      end
      default: return '0;
    endcase
  endfunction

  // ==========================================================================
  // Reg clock side: host engine and port checks
  // ==========================================================================
  always @(negedge reg_clk)
    host_tick();

  task automatic host_tick();
    int    reg_edges;
    int    core_edges;
    reg_edges = int'(rises_r - reg_rst_mark);
    core_edges = int'(rises_r - core_rst_reg_mark);

    // reg reset: the port takes its reset values at the third edge after the pin falls
    if (!reg_rst_n && reg_edges >= 3) begin
      reg_checks = 1;
      if (host_ack)
        bench_fail($sformatf("host_ack high at edge %0d after reg_rst_n fell", reg_edges));
      if (host_rdata != 0)
        bench_fail($sformatf("host_rdata %08h at edge %0d after reg_rst_n fell", host_rdata, reg_edges));
      hrdata_exp = 0;
    end
    if (!reg_checks) begin
      hack_prev = 0;
      return;
    end

    // before that edge the port still runs and may acknowledge the dropped access
    if (!reg_rst_n && reg_edges < 3) begin
      if (host_ack)
        hrdata_exp = host_rdata;
      else if (host_rdata != hrdata_exp)
        bench_fail($sformatf("host_rdata changed to %08h at edge %0d after reg_rst_n fell (held %08h)", host_rdata,
                             reg_edges, hrdata_exp));
      hack_prev = host_ack;
      return;
    end

    if (core_rst_seen && core_edges >= 4 && host_ack)
      bench_fail("host_ack high while the core is in reset");
    if (host_ack && !host_req && hstate != 3)
      bench_fail("host_ack without host_req");
    if (host_ack && hack_prev)
      bench_fail("host_ack high for more than one cycle");

    case (hstate)
      // waiting: the read value stands on host_rdata in the host_ack cycle
      1: begin
        htimer++;
        if (host_ack) begin
          if (debug)
            $display("%0t host done rdata %08h (core cycle %0d, pause %0d, applied %0d)", $time, host_rdata, core_cycles,
                     model.s.pause_q, model.op_applied);
          host_done();
        end
        // withdrawn: host_req falls once the port has taken the access
        else if (h_withdraw) begin
          host_req = 0;
          hstate = 3;
          htimer = 0;
        end
        else if (htimer > 4000)
          bench_fail($sformatf("host access %08h not acknowledged", host_addr));
      end
      // withdrawn access: still carried out and acknowledged
      3: begin
        htimer++;
        if (host_ack) begin
          host_done();
        end
        else if (htimer > 60)
          bench_fail($sformatf("%0s %08h withdrawn after the port took it, not acknowledged within 60 reg_clk edges",
                               host_we ? "write" : "read", host_addr));
      end
      // the access completed at the edge just passed
      2: begin
        hstate = 0;
        host_req = 0;
      end
      default: ;
    endcase

    if (host_rdata != hrdata_exp)
      bench_fail($sformatf("host_rdata changed to %08h %0s (held %08h)", host_rdata,
                           host_ack ? "in the host_ack cycle of a write" : "outside a read's host_ack cycle",
                           hrdata_exp));

    // start the next access, keeping host_req high after a completion
    if (hstate == 0 && hq.size() > 0 && !reg_rst_active) begin
      hop_t h;
      h = hq.pop_front();
      host_req = 1;
      host_we = h.we;
      host_addr = h.addr;
      host_wdata = h.wdata;
      h_withdraw = h.withdraw;
      model.op_start(h.we, h.addr, h.wdata, rise_r + period_r);
      if (debug)
        $display("%0t host start we %0d addr %08h wdata %08h (core cycle %0d, pause %0d, C %08h)", $time, h.we, h.addr,
                 h.wdata, core_cycles, model.s.pause_q, model.s.counter);
      hstate = 1;
      htimer = 0;
    end
    hack_prev = host_ack;
  endtask

  // An acknowledged access: checked against the model, a read also sets the
  // value that host_rdata must hold
  task automatic host_done();
    string why;
    why = model.op_complete(host_rdata, rise_r - 2.0 * period_r);
    if (why != "")
      bench_fail(why);
    if (!host_we) begin
      hrdata_exp = host_rdata;
      h_reads++;
    end
    h_last = host_rdata;
    h_done++;
    hstate = 2;
  endtask

  // ==========================================================================
  // Host helpers
  // ==========================================================================
  task automatic hw(bit [31:0] addr, bit [31:0] data, bit withdraw = 0);
    hop_t h;
    h.we = 1;
    h.addr = addr;
    h.wdata = data;
    h.withdraw = withdraw;
    hq.push_back(h);
    if (addr == 32'h6) begin
      stage_shadow = data;
      stage_valid = 1;
    end
  endtask

  task automatic hr(bit [31:0] addr);
    hop_t h;
    h.we = 0;
    h.addr = addr;
    h.wdata = $urandom();
    h.withdraw = 0;
    hq.push_back(h);
  endtask

  task automatic hwait();
    while (hq.size() > 0 || hstate != 0)
      @(negedge reg_clk);
    @(negedge reg_clk);
  endtask

  task automatic hread(bit [31:0] addr, output bit [31:0] v);
    hr(addr);
    hwait();
    v = h_last;
  endtask

  task automatic set_stage(bit [31:0] v);
    if (!stage_valid || stage_shadow != v)
      hw(32'h6, v);
  endtask

  task automatic set_decode(int i, bit [31:0] t0, bit [31:0] t1);
    set_stage(t1);
    hw(32'h1000 + 2 * i, t0);
  endtask

  task automatic set_branch(int c, int i, bit [63:0] w);
    set_stage(w[63:32]);
    hw(32'h2000 + 32'h200 * c + 2 * i, w[31:0]);
  endtask

  function automatic bit [63:0] bword(bit [15:0] offset, bit [11:0] wave, bit [15:0] phase, bit [11:0] amp,
                                      bit [3:0] tag, bit valid, bit rewrite);
    return {2'($urandom()), rewrite, valid, tag, amp, phase, wave, offset};
  endfunction

  // ==========================================================================
  // Core helpers
  // ==========================================================================
  task automatic core_wait(int n);
    repeat (n) begin
      if (core_sel)
        @(negedge pll_b_clk);
      else
        @(negedge pll_a_clk);
    end
  endtask

  task automatic send(bit [63:0] d, bit rel = 1);
    rtpl_t t;
    t.data = d;
    t.rel = rel;
    res_q.push_back(t);
  endtask

  task automatic drain(int extra = 40);
    while (res_q.size() > 0 || res_valid)
      core_wait(1);
    core_wait(extra);
  endtask

  // result relative to the counter at presentation: ts = C + rel
  function automatic bit [63:0] rsel(int rel, bit [7:0] syn, bit eor = 0);
    return make_result(32'(rel), 8'($urandom()), sel_outcome(syn, 16'($urandom())), 4'd1, eor);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // core_rst_n may be taken one edge later when it changes close before an edge
  task automatic core_pin(bit level);
    real to_next;
    to_next = core_rise() + core_period() - $realtime;
    core_rst_n = level;
    core_rst_mark = core_rises();
    model.set_core_reset(!level, to_next < 0.1 * core_period());
  endtask

  task automatic core_reset(int cycles, real frac);
    core_wait(1);
    #(frac * core_period());
    core_pin(0);
    core_rst_seen = 1;
    core_rst_reg_mark = rises_r;
    stage_valid = 0;
    core_wait(cycles);
    #(frac * core_period());
    core_pin(1);
    core_rst_seen = 0;
  endtask

  task automatic reg_reset(int cycles, real frac);
    @(negedge reg_clk);
    #(frac * period_r);
    reg_rst_n = 0;
    reg_rst_mark = rises_r;
    reg_rst_active = 1;
    if (hstate != 0) begin
      model.host_reset();
      hstate = 0;
    end
    host_req = 0;
    repeat (cycles) @(negedge reg_clk);
    #(frac * period_r);
    reg_rst_n = 1;
    reg_rst_mark = rises_r;
    model.host_orphan_expire();
    reg_rst_active = 0;
  endtask

  // ==========================================================================
  // Table setup
  // ==========================================================================
  // decode entry S: channel c (0..3) address S[2c+1:2c], channels 4..7 from S[7:4]
  function automatic bit [31:0] dec_t0(int s);
    return {6'b0, 2'(s >> 6), 6'b0, 2'(s >> 4), 6'b0, 2'(s >> 2), 6'b0, 2'(s)};
  endfunction

  function automatic bit [31:0] dec_t1(int s);
    return {6'b0, 2'(s >> 6), 6'b0, 2'(s >> 4), 6'b0, 2'(s >> 6), 6'b0, 2'(s >> 4)};
  endfunction

  task automatic setup_select_regs();
    // select rule 1 and its masks in RF 8..11
    hw(32'h101, 32'h2B2A_2928);
    for (int l = 0; l < 4; l++)
      hw(32'h208 + l, 32'h7 << (4 * l));
  endtask

  task automatic setup_decode_full();
    for (int s = 0; s < 256; s++)
      set_decode(s, dec_t0(s), dec_t1(s));
  endtask

  // branch words 0..3 of every channel
  task automatic setup_branch_set(int kind);
    bit [63:0] w;
    for (int c = 0; c < 8; c++)
      for (int a = 0; a < 4; a++) begin
        case (kind)
          1: w = bword(16'(offsets[c]), 12'($urandom()), 16'($urandom()), 12'($urandom()), 4'($urandom()), 1, 0);
          2: w = bword(16'($urandom_range(0, 12)), 12'($urandom()), 16'($urandom()), 12'($urandom()),
                       4'($urandom_range(0, 3)), (a != 0), (a == 3));
          3: w = bword(16'($urandom_range(0, 12)), 12'($urandom()), 16'($urandom()), 12'($urandom()),
                       4'($urandom_range(0, 3)), 1, (a == 3));
          default: w = bword(16'(a), 12'(c * 16 + a), 16'($urandom()), 12'($urandom()), 4'(a), (a != 0), 0);
        endcase
        set_branch(c, a, w);
      end
  endtask

  task automatic setup_rules_random();
    for (int i = 0; i < 16; i++)
      if (i != 1)
        hw(32'h100 + i, $urandom());
    for (int i = 0; i < 16; i++)
      if (i < 8 || i > 11)
        hw(32'h200 + i, $urandom());
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    model.set_core_reset(1, 0);
    model_run = 1;
    reg_rst_active = 1;
    #60;
    @(negedge reg_clk);
    reg_rst_n = 1;
    reg_rst_mark = rises_r;
    reg_rst_active = 0;
    core_wait(3);
    #0.3;
    core_pin(1);
    core_wait(20);
    if (model.s.in_reset)
      bench_fail("core did not come out of reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Common setup: select rule, full decode, branch words 0..3, random rules
  // --------------------------------------------------------------------------
  task automatic setup_standard(int branch_kind, bit rules);
    setup_select_regs();
    setup_decode_full();
    setup_branch_set(branch_kind);
    if (rules)
      setup_rules_random();
    hwait();
  endtask

  task automatic read_misses();
    for (int c = 0; c < 8; c++)
      hr(32'h10 + c);
    hr(32'h2);
    hwait();
  endtask

  task automatic pause_core(bit on);
    bit [31:0] v;
    hw(32'h1, {31'b0, on});
    hwait();
    do
      hread(32'h2, v);
    while (v[0] != on);
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained on-time traffic and figures
  // --------------------------------------------------------------------------
  task automatic t_workload();
    setup_standard(1, 1);
    stream_mode = 1;
    core_wait(300);
    measuring = 1;
    win_start = core_cycles;
    core_wait(4000);
    measuring = 0;
    win_end = core_cycles;
    hr(32'h2);
    hr(32'h4);
    hr(32'h5);
    for (int c = 0; c < 8; c++)
      hr(32'h10 + c);
    hr(32'h4000 + $urandom_range(0, 255));
    hwait();
    core_wait(1200);
    stream_mode = 0;
    drain();
    read_misses();
    $display("FIGURE results_per_cycle %0.3f", real'(win_results) / real'(win_end - win_start));
    $display("FIGURE events_per_cycle %0.3f", real'(win_events) / real'(win_end - win_start));
    $display("FIGURE loop_latency_cycles %0d", latency_min);
    if (latency_min != latency_max)
      bench_fail($sformatf("loop latency varies from %0d to %0d", latency_min, latency_max));
    if (model.misses != 0)
      bench_fail("workload produced misses");
  endtask

  // --------------------------------------------------------------------------
  // func_lo: mixed traffic and host accesses on pll_b
  // --------------------------------------------------------------------------
  task automatic host_mix(int n);
    for (int i = 0; i < n; i++) begin
      case ($urandom_range(0, 9))
        0: hw(32'h200 + $urandom_range(12, 15), $urandom());
        1: hr(32'h200 + $urandom_range(0, 15));
        2: hr(32'h100 + $urandom_range(0, 15));
        3: hr(32'h2000 + 32'h200 * $urandom_range(0, 7) + $urandom_range(0, 7));
        4: hr(32'h1000 + $urandom_range(0, 511));
        5: hr(32'h4);
        6: hr(32'h2);
        7: hr(32'h10 + $urandom_range(0, 7));
        8: hw(32'h100 + $urandom_range(2, 15), $urandom());
        default: hr(32'h5);
      endcase
      hwait();
      core_wait($urandom_range(0, 60));
    end
  endtask

  task automatic t_func_lo();
    setup_standard(2, 1);
    stream_mode = 2;
    host_mix(40);
    core_wait(500);
    stream_mode = 0;
    drain(400);
    read_misses();
    hw(32'h3, 32'hFF);
    hwait();
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // window: far-future holds, rewrite into a full window, fill to the hold
  // --------------------------------------------------------------------------
  task automatic t_window();
    longint hold_mark;
    setup_select_regs();
    setup_decode_full();
    for (int c = 0; c < 8; c++) begin
      set_branch(c, 0, bword(16'd0, 12'h000, 16'h0, 12'h0, 4'h0, 0, 0));
      if (c == 5) begin
        set_branch(c, 1, bword(16'd512, 12'hA51, 16'hBEEF, 12'h5A5, 4'h9, 1, 0));
        set_branch(c, 2, bword(16'd40, 12'h0C5, 16'h1234, 12'h3C3, 4'h9, 1, 1));
        set_branch(c, 3, bword(16'd3, 12'h777, 16'h4321, 12'h0F0, 4'h1, 1, 0));
      end
      else begin
        set_branch(c, 1, bword(16'd2, 12'(c), 16'($urandom()), 12'($urandom()), 4'(c), 1, 0));
        set_branch(c, 2, bword(16'd0, 12'h0, 16'h0, 12'h0, 4'h0, 0, 0));
        set_branch(c, 3, bword(16'd6, 12'($urandom()), 16'($urandom()), 12'($urandom()), 4'h2, 1, 0));
      end
    end
    hwait();

    // a full window of far entries on channel 5, near events elsewhere
    for (int i = 0; i < N; i++)
      send(rsel(8, 8'h55));
    // rewrite of the earliest tag 9 while the window is full
    send(rsel(8, 8'h95));
    // more far entries: the pipeline holds; near events queue behind
    for (int i = 0; i < 4; i++) begin
      send(rsel(8, 8'h55));
      send(rsel(8, 8'h15));
      send(rsel(8, 8'h3F));
    end
    core_wait(120);
    hr(32'h2);
    hwait();
    drain(700);
    read_misses();
    if (model.n_rw_move != 1 || hold_cycles < 400)
      bench_fail("far-future hold scenario not reached");

    // fill channel 0 to the hold with near entries
    hold_mark = hold_cycles;
    for (int i = 0; i < N + 4; i++)
      send(rsel(40, 8'h03));
    core_wait(30);
    hr(32'h2);
    drain(120);
    if (hold_cycles == hold_mark)
      bench_fail("window did not fill to the hold");
    read_misses();
    hw(32'h3, 32'hFF);
    hwait();
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // rewrite: races with dispatch, moves past neighbours, delayed on-time
  // --------------------------------------------------------------------------
  task automatic t_rewrite();
    setup_select_regs();
    setup_decode_full();
    for (int c = 0; c < 8; c++) begin
      set_branch(c, 0, bword(16'd0, 12'h0, 16'h0, 12'h0, 4'h0, 0, 0));
      set_branch(c, 1, bword(16'd0, 12'h100 + 12'(c), 16'($urandom()), 12'($urandom()), 4'h5, 1, 0));
      set_branch(c, 2, bword(16'd0, 12'h200 + 12'(c), 16'($urandom()), 12'($urandom()), 4'h5, 1, 1));
      set_branch(c, 3, bword(16'd0, 12'h300 + 12'(c), 16'($urandom()), 12'($urandom()), 4'h6, 1, 0));
    end
    hwait();

    // R2: rewrite meets its target issuing, then one after it has left
    send(rsel(10, 8'h55));
    send(rsel(0, 8'h00));
    send(rsel(0, 8'h00));
    send(rsel(20, 8'hAA));
    drain(60);
    send(rsel(12, 8'hAA));
    drain(60);
    // rewrite one cycle before and after the issue cycle, per channel pair
    send(rsel(9, 8'h55));
    send(rsel(0, 8'h00));
    send(rsel(0, 8'h00));
    send(rsel(20, 8'h22));
    send(rsel(0, 8'h88));
    drain(60);

    // R3 and M1: two entries per tag, rewrites move later and earlier
    send(rsel(40, 8'hFF));
    send(rsel(50, 8'h55));
    send(rsel(60, 8'hFF));
    send(rsel(70, 8'h55));
    send(rsel(65, 8'hAA));
    send(rsel(0, 8'h00));
    send(rsel(30, 8'hAA));
    drain(100);

    // on-time entry delayed behind a late one
    send(rsel(9, 8'hFF));
    send(rsel(-5, 8'h55));
    drain(40);
    send(rsel(9, 8'h0F));
    send(rsel(-5, 8'hF0));
    send(rsel(9, 8'hF0));
    send(rsel(-5, 8'h0F));
    drain(40);
    read_misses();

    if (model.n_rw_race < 8 || model.n_rw_none < 8 || model.n_rw_move < 16 || model.n_dly_late < 8)
      bench_fail("rewrite scenarios not reached");

    // random mix of the three words
    for (int i = 0; i < 300; i++)
      send(rsel($urandom_range(0, 30) - 4, 8'($urandom())));
    drain(100);
    read_misses();
    hw(32'h3, 32'h5A);
    hwait();
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // tables: decode and branch loads while results flow at full rate
  // --------------------------------------------------------------------------
  task automatic t_tables();
    int s;
    setup_standard(0, 0);
    for (int c = 0; c < 8; c++)
      for (int a = 252; a < 256; a++)
        set_branch(c, a, bword(16'($urandom_range(0, 5)), 12'($urandom()), 16'($urandom()), 12'($urandom()),
                               4'($urandom()), 1, 0));
    hwait();
    stream_mode = 4;
    core_wait(100);
    for (int i = 0; i < 60; i++) begin
      s = $urandom_range(0, 255);
      case ($urandom_range(0, 3))
        0: set_decode(s, ~dec_t0(s), ~dec_t1(s));
        1: set_decode(s, dec_t0(s), dec_t1(s));
        2: set_branch($urandom_range(0, 7), $urandom_range(0, 3),
                      bword(16'($urandom_range(0, 5)), 12'($urandom()), 16'($urandom()), 12'($urandom()),
                            4'($urandom()), $urandom_range(0, 5) != 0, 0));
        default: set_branch($urandom_range(0, 7), $urandom_range(252, 255),
                            bword(16'($urandom_range(0, 5)), 12'($urandom()), 16'($urandom()), 12'($urandom()),
                                  4'($urandom()), 1, 0));
      endcase
      if (i % 10 == 0)
        hr(32'h1000 + 2 * s + $urandom_range(0, 1));
      hwait();
    end
    stream_mode = 0;
    drain(60);
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset in mid-access and mid-traffic
  // --------------------------------------------------------------------------
  task automatic t_reset_core();
    real fr [4] = '{0.37, 0.81, 0.13, 0.45};
    bit [31:0] addr [4] = '{32'h2000 + 32'h200 * 3 + 5, 32'h205, 32'h4, 32'h100 + 7};
    bit we [4] = '{0, 1, 0, 0};
    // address 0 carries events, so anything left from reset shows
    setup_standard(3, 1);
    for (int k = 0; k < 4; k++) begin
      stream_mode = 2;
      core_wait(200);
      if (we[k])
        hw(addr[k], $urandom());
      else
        hr(addr[k]);
      core_wait(20 + 7 * k);
      core_reset(50, fr[k]);
      // host access in the first reg cycle after release
      hr(32'h0);
      hwait();
      hr(32'h4);
      // tables of the core domain are cleared: load them again
      setup_select_regs();
      setup_rules_random();
      hwait();
      core_wait(150);
      stream_mode = 0;
      drain(200);
      read_misses();
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_reg: reg reset in mid-access, and with a slot held in the pipeline
  // --------------------------------------------------------------------------
  task automatic t_reset_reg();
    real fr [3] = '{0.29, 0.66, 0.91};
    setup_standard(2, 1);
    hw(32'h20F, 32'hC0DE_0F0F);
    hwait();
    for (int k = 0; k < 3; k++) begin
      stream_mode = 2;
      core_wait(100);
      if (k == 1)
        hr(32'h2);
      else
        hr(32'h2000 + 32'h200 * k + 3);
      core_wait(30 * k + 11);
      reg_reset(5, fr[k]);
      hr(32'h20F);
      hwait();
      core_wait(100);
      stream_mode = 0;
      drain(100);
    end

    // slot held behind a full window when the reg domain resets
    setup_select_regs();
    for (int c = 0; c < 8; c++)
      set_branch(c, 1, (c == 5) ? bword(16'd0, 12'hF05, 16'h5555, 12'h505, 4'h7, 1, 0)
                                : bword(16'd0, 12'h0, 16'h0, 12'h0, 4'h0, 0, 0));
    hwait();
    far_next = model.s.counter;
    stream_mode = 5;
    core_wait(400);
    hr(32'h2000 + 32'h200 * 5 + 2);
    while (!(model.op_taken && model.slot_in_pipe(model.s)))
      core_wait(1);
    core_wait(25);
    if (!model.s.hold_q || !model.slot_in_pipe(model.s))
      bench_fail("test setup: the slot is not held");
    reg_reset(5, 0.43);
    hr(32'h20F);
    hwait();
    stream_mode = 0;
    drain(400);
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // wrap: counter loaded just below both wrap points, event times 2^31 apart
  // --------------------------------------------------------------------------
  task automatic load_time(bit [31:0] v);
    pause_core(1);
    core_wait(30);
    hw(32'h4, v);
    hwait();
    hw(32'h1, 32'h0);
    hwait();
  endtask

  task automatic clear_tag_counts();
    for (int k = 0; k < 16; k++) begin
      tag_issues[k] = 0;
      tag_late[k] = 0;
    end
  endtask

  // Three words reach WR in consecutive cycles at A, B = A + 0x5FFFFE00 and
  // C = A + 0xBFFFFE00. C is late and lies after B but before A, so it must
  // go ahead of A, the first entry after it. With rewrite set, C replaces A
  // instead and must be placed behind B.
  task automatic window_span(bit rewrite);
    bit [31:0] span [3] = '{32'h100, 32'h5FFF_FF00, 32'hBFFF_FF00};
    bit [31:0] t0;
    bit [63:0] d;
    longint    mark;
    int        expected;
    case_name = rewrite ? "window order over 2^31, rewrite" : "window order over 2^31";
    setup_select_regs();
    for (int c = 0; c < 8; c++)
      set_branch(c, 0, bword(16'd0, 12'h0, 16'h0, 12'h0, 4'h0, 0, 0));
    for (int k = 1; k <= 3; k++)
      set_branch(0, k, bword(16'h100, 12'hE00 + 12'(k), 16'($urandom()), 12'($urandom()),
                             (rewrite && k == 3) ? 4'd1 : 4'(k), 1, rewrite && k == 3));
    hwait();
    clear_tag_counts();
    mark = rewrite ? model.n_rw_move : model.n_wr_split;

    t0 = model.s.counter;
    for (int k = 0; k < 3; k++) begin
      d = rsel(0, 8'(k + 1));
      d[63:32] = t0 + span[k];
      send(d, 0);
    end
    drain(40);
    if (!rewrite && model.n_wr_split == mark)
      bench_fail("no insert met entries more than 2^31 apart");
    if (rewrite && model.n_rw_move == mark)
      bench_fail("rewrite did not find its target");

    // B + 0x10, C + 0x10, then just ahead of A
    load_time(t0 + 32'h6000_0010);
    core_wait(60);
    load_time(t0 + 32'hC000_0010);
    core_wait(60);
    load_time(t0 + 32'h1F0);
    core_wait(60);
    for (int k = 1; k <= 3; k++) begin
      expected = (rewrite && k == 3) ? 0 : 1;
      if (tag_issues[k] != expected)
        bench_fail($sformatf("tag %0d issued %0d times on channel 0, expected %0d", k, tag_issues[k], expected));
    end
    read_misses();
    case_name = "";
  endtask

  // An insert and then a rewrite, each 2^31 ahead of the counter in its WR
  // cycle. The result is offered 7 cycles before that cycle.
  task automatic slack_half();
    bit [31:0] v;
    bit [31:0] due;
    longint    half_mark;
    case_name = "word 2^31 ahead";
    setup_select_regs();
    set_branch(0, 1, bword(16'd0, 12'hD01, 16'($urandom()), 12'($urandom()), 4'h5, 1, 0));
    set_branch(0, 2, bword(16'd0, 12'hD02, 16'($urandom()), 12'($urandom()), 4'h5, 1, 1));
    hw(32'h3, 32'hFF);
    hwait();
    clear_tag_counts();
    half_mark = model.n_wr_half;

    send(rsel(32'h8000_0007, 8'h01));
    core_wait(1000);
    send(rsel(32'h8000_0007, 8'h02));
    core_wait(1000);
    if (model.n_wr_half - half_mark != 2 || model.s.cnt[0] != 1)
      bench_fail("insert and rewrite 2^31 ahead not reached");

    // no miss, and the entry issues at its time with the late flag clear
    hread(32'h10, v);
    if (v != 0)
      bench_fail($sformatf("MISS_COUNT 0 reads %0d, expected 0", v));
    hread(32'h2, v);
    if (v[8])
      bench_fail("STATUS sticky bit of channel 0 set");
    due = model.s.win[0][0].tm;
    load_time(due - 32'd40);
    core_wait(80);
    if (tag_issues[5] != 1 || tag_late[5] != 0)
      bench_fail($sformatf("event at %08h issued %0d times, %0d with the late flag, expected once on time", due,
                           tag_issues[5], tag_late[5]));
    read_misses();
    case_name = "";
  endtask

  task automatic t_wrap();
    bit [31:0] base [2] = '{32'hFFFF_FFF0 - 32'd40, 32'h7FFF_FFF0 - 32'd40};
    setup_standard(2, 1);
    for (int k = 0; k < 2; k++) begin
      pause_core(1);
      core_wait(30);
      hw(32'h4, base[k]);
      hr(32'h4);
      hwait();
      hw(32'h1, 32'h0);
      hwait();
      stream_mode = 2;
      core_wait(150);
      hr(32'h4);
      hwait();
      stream_mode = 0;
      drain(100);
      read_misses();
    end
    window_span(0);
    window_span(1);
    slack_half();
  endtask

  // --------------------------------------------------------------------------
  // rate: rate switch under full load, scan_mode with scan_clk at rest
  // --------------------------------------------------------------------------
  task automatic switch_rate(bit to_b);
    stream_mode = 1;
    core_wait(200);
    hw(32'h1, 32'h1);
    hwait();
    pause_core(1);
    core_wait(30);
    model_run = 0;
    rate_sel = to_b;
    #40;
    core_sel = to_b;
    model_run = 1;
    core_wait(5);
    hw(32'h4, model.s.counter + 32'd3);
    hwait();
    hw(32'h1, 32'h0);
    hwait();
    core_wait(300);
  endtask

  // In scan_mode with scan_clk at rest no output may move, while the PLLs and
  // reg_clk run, results stream and a host read waits for its acknowledge.
  // scan_mode changes only while the selected PLL and reg_clk are low, so
  // neither tree sees a partial pulse.
  task automatic scan_rest();
    logic [553:0] held;
    hwait();
    hr(32'h6);
    wait (hstate == 1);
    repeat (2) @(negedge reg_clk);
    core_wait(1);
    #0.1;
    model_run = 0;
    scan_mode = 1;
    held = {res_ready, evt_valid, evt_data, host_ack, host_rdata};
    repeat (300) begin
      #1;
      if ({res_ready, evt_valid, evt_data, host_ack, host_rdata} !== held)
        bench_fail("an output moved in scan_mode with scan_clk at rest");
    end
    @(negedge reg_clk);
    core_wait(1);
    #0.1;
    scan_mode = 0;
    model_run = 1;
    hwait();
  endtask

  task automatic t_rate();
    setup_standard(1, 1);
    switch_rate(1);
    scan_rest();
    switch_rate(0);
    scan_rest();
    stream_mode = 0;
    drain(100);
    read_misses();
  endtask

  // --------------------------------------------------------------------------
  // regs: register map, ignored and unmapped accesses, every coprocessor op
  // --------------------------------------------------------------------------
  task automatic t_regs();
    bit [31:0] unmapped [] = '{32'h7, 32'hF, 32'h18, 32'hFF, 32'h110, 32'h1FF, 32'h210, 32'hFFF, 32'h1200,
                               32'h1FFF, 32'h3000, 32'h3FFF, 32'h4200, 32'hFFFF, 32'h1_0000, 32'h1_0001,
                               32'h8000_0004, 32'h0002_0100, 32'h0004_0200};
    bit [31:0] rw;
    bit [31:0] v;
    int a;
    bit [63:0] w;

    // history from reset: bank 0 fills from entry 0
    setup_select_regs();
    setup_decode_full();
    setup_branch_set(0);
    hwait();
    for (int i = 0; i < 3; i++)
      send(rsel(4, 8'($urandom()), i == 2));
    send(rsel(4, 8'($urandom())));
    drain(20);
    for (int i = 0; i < 3; i++)
      hr(32'h4000 + i);
    hr(32'h4100);
    hr(32'h5);
    hr(32'h2);
    hwait();

    // direct registers
    hr(32'h0);
    hr(32'h1);
    hr(32'h2);
    hr(32'h3);
    hr(32'h5);
    hr(32'h6);
    for (int c = 0; c < 8; c++)
      hr(32'h10 + c);
    hw(32'h6, 32'hA5C3_0FF1);
    hr(32'h6);
    hw(32'h6, 32'h5A3C_F00E);
    hr(32'h6);
    hwait();
    pause_core(1);
    hr(32'h1);
    hr(32'h4);
    hw(32'h4, 32'h1234_5678);
    hr(32'h4);
    hw(32'h4, 32'hEDCB_A987);
    hr(32'h4);
    hw(32'h0, 32'hFFFF_FFFF);
    hw(32'h2, 32'hFFFF_FFFF);
    hw(32'h5, 32'hFFFF_FFFF);
    hw(32'h13, 32'hFFFF_FFFF);
    hr(32'h0);
    hr(32'h2);
    hr(32'h5);
    hr(32'h13);
    hwait();
    hw(32'h1, 32'h0);
    hr(32'h1);
    hwait();

    // write right after a read, withdrawn once the port has taken it
    case_name = "request withdrawn";
    hw(32'h6, 32'h1111_1111);
    hwait();
    hr(32'h6);
    hw(32'h6, 32'h5A5A_5A5A, 1);
    hwait();
    repeat (60) @(negedge reg_clk);
    hread(32'h6, v);
    if (v != 32'h5A5A_5A5A)
      bench_fail($sformatf("STAGE reads %08h after the withdrawn write of 5a5a5a5a", v));
    case_name = "";

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      hw(unmapped[i], 32'hFFFF_FFFF);
      hr(unmapped[i]);
    end
    hw(32'h1_0001, 32'h1);
    hw(32'h1_0006, 32'h1);
    hr(32'h1);
    hr(32'h6);
    hwait();

    // rule table and register file
    for (int i = 0; i < 16; i++) begin
      hw(32'h100 + i, $urandom());
      hw(32'h200 + i, $urandom());
    end
    for (int i = 0; i < 16; i++) begin
      hr(32'h100 + i);
      hr(32'h200 + i);
    end
    hwait();

    // decode and branch words with all bits, ignored odd writes
    for (int k = 0; k < 6; k++) begin
      a = $urandom_range(0, 255);
      set_decode(a, $urandom(), $urandom());
      hw(32'h1001 + 2 * a, $urandom());
      hr(32'h1000 + 2 * a);
      hr(32'h1001 + 2 * a);
      set_decode(a, dec_t0(a), dec_t1(a));
      hr(32'h1001 + 2 * a);
    end
    for (int c = 0; c < 8; c++) begin
      a = $urandom_range(4, 255);
      set_branch(c, a, {$urandom(), $urandom()});
      hw(32'h2001 + 32'h200 * c + 2 * a, $urandom());
      hr(32'h2000 + 32'h200 * c + 2 * a);
      hr(32'h2001 + 32'h200 * c + 2 * a);
    end
    hw(32'h4000, 32'h1);
    hwait();

    // every op in every lane, syndromes seen through the events
    // every third rule points all its lanes at one register
    for (int i = 0; i < 16; i++) begin
      rw = 0;
      for (int l = 0; l < 4; l++)
        rw[8*l +: 8] = {4'((i + 5 * l) % 16), 4'((3 * i + l * (i % 3)) % 16)};
      hw(32'h100 + i, rw);
    end
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 16; i++)
        hw(32'h200 + i, rf_pattern());
      hwait();
      for (int i = 0; i < 120; i++)
        send(make_result(32'($urandom_range(0, 16)), 8'($urandom()), outcome_pattern(), 4'($urandom()),
                         $urandom_range(0, 40) == 0));
      drain(20);
      for (int i = 0; i < 16; i++)
        hr(32'h200 + i);
      hwait();
    end
    hr(32'h5);
    hr(32'h2);
    for (int k = 0; k < 12; k++)
      hr(32'h4000 + 32'h100 * (k % 2) + $urandom_range(0, 15));
    hwait();

    // a round longer than 256 entries, then a short one
    setup_select_regs();
    hwait();
    for (int i = 0; i < 300; i++)
      send(rsel(0, 8'h00, i == 299));
    for (int i = 0; i < 5; i++)
      send(rsel(0, 8'h00, i == 4));
    drain(60);
    hr(32'h5);
    hr(32'h2);
    hr(32'h4000 + 32'h100 * model.s.fill_bank);
    hr(32'h4100 - 32'h100 * model.s.fill_bank + 43);
    hwait();

    // misses: count, clear some, count again
    for (int i = 0; i < 40; i++)
      send(rsel(-3, 8'($urandom())));
    drain(40);
    read_misses();
    hw(32'h3, 32'h5A);
    hwait();
    read_misses();

    // clears while late words miss in almost every cycle
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 120; i++)
        send(rsel(-3, 8'($urandom())));
      core_wait(20 + 9 * k);
      hw(32'h3, (k == 1) ? 32'hFF : 32'h3C);
      hwait();
      drain(40);
      read_misses();
      if (model.cand.size() != 0)
        bench_fail("miss counters not resolved after a clear");
    end
    if (model.n_clear_met < 3)
      bench_fail("no clear met a miss in its window");
    hw(32'h3, 32'hA5);
    hwait();
    read_misses();
  endtask

  // register values with structure: small, masked, extreme
  function automatic bit [31:0] rf_pattern();
    bit [31:0] r;
    r = $urandom();
    case ($urandom_range(0, 7))
      0: return 32'h0;
      1: return {16'h0, r[15:0]};
      2: return {r[31:16] & r[15:0] & 16'h0F0F, r[15:0]};
      3: return 32'hFFFF_FFFF;
      4: return 32'h8000_0000 >> $urandom_range(0, 31);
      5: return {16'h0000, 16'hFFFF};
      6: return {8'h00, r[23:0]} | 32'h1;
      default: return r;
    endcase
  endfunction

  // outcomes that meet the register values: equal, adjacent, masked
  function automatic bit [15:0] outcome_pattern();
    bit [31:0] r;
    r = model.s.rf[$urandom_range(0, 15)];
    case ($urandom_range(0, 6))
      0: return r[15:0];
      1: return r[15:0] + 16'd1;
      2: return r[15:0] - 16'd1;
      3: return 16'h0;
      4: return 16'hFFFF;
      5: return r[15:0] ^ (16'h1 << $urandom_range(0, 15));
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":   t_workload();
      "func_lo":    t_func_lo();
      "window":     t_window();
      "rewrite":    t_rewrite();
      "tables":     t_tables();
      "reset_core": t_reset_core();
      "reset_reg":  t_reset_reg();
      "wrap":       t_wrap();
      "rate":       t_rate();
      "regs":       t_regs();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    debug = $test$plusargs("debug");
    latency_min = 1 << 30;
    latency_max = 0;
    // slack of at most 4 cycles keeps a window of 6 below the hold at full rate
    offsets = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd2, 8'd4, 8'd3};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "func_lo") begin
      rate_sel = 1;
      core_sel = 1;
    end
    bring_up();
    run_test();
    drain();
    hwait();
    core_wait(50);
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    $display("summary %s: core cycles %0d, results %0d, events %0d (late %0d), misses %0d, hold cycles %0d, host accesses %0d (reads %0d), slots %0d",
             test_name, core_cycles, model.accepted, total_events, late_events, model.misses, hold_cycles,
             h_done, h_reads, model.slots);
    $display("scenarios: rewrites moved %0d, met an issuing target %0d, without target %0d; on-time entries issued late %0d",
             model.n_rw_move, model.n_rw_race, model.n_rw_none, model.n_dly_late);
    $display("scenarios: miss clears that met misses %0d; inserts among entries over 2^31 apart %0d, words 2^31 ahead %0d",
             model.n_clear_met, model.n_wr_split, model.n_wr_half);
    if (model.accepted < 20 || total_events < 20 || h_reads < 4)
      bench_fail("run checked too little traffic");
    if (failures == 0 && model.errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
