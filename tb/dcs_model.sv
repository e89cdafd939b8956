// ============================================================================
// dcs_model.sv
// Cycle model of dcs_top at the core-clock ports
// ============================================================================
package dcs_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and formats
  // --------------------------------------------------------------------------
  localparam int N        = dcs_pkg::PENDING_ENTRIES;
  localparam int CHANNELS = 8;
  localparam bit [31:0] ID_VALUE = 32'h4443_5301;

  // The PLL select settles within 10 cycles of the slower PLL once both run,
  // so the core clock and its reset are judged only from then at power-up
  localparam real SELECT_SETTLE_NS = 16.0;

  localparam int P_IN = 0;
  localparam int P_OP = 1;
  localparam int P_EX = 2;
  localparam int P_LK = 3;
  localparam int P_DC = 4;
  localparam int P_BR = 5;
  localparam int P_EV = 6;

  typedef struct packed {
    bit        valid;
    bit [31:0] tm;
    bit [11:0] wave;
    bit [15:0] phase;
    bit [11:0] amp;
    bit [3:0]  tag;
    bit        late;
  } entry_t;

  typedef enum bit [1:0] {EMPTY = 2'd0, RESULT = 2'd1, SLOT = 2'd2} kind_t;

  typedef struct packed {
    kind_t          kind;
    bit [63:0]      data;
    bit [31:0]      rule;
    bit [7:0]       syn;
    bit [63:0]      dcaddr;
    bit [7:0][63:0] word;
    bit [31:0]      addr;
    bit             we;
    bit [31:0]      wdata;
    bit [31:0]      rdata;
    bit             runknown;
    bit             cancel;
    bit [31:0]      op_id;
  } stage_t;

  typedef struct {
    bit          in_reset;
    bit [31:0]   counter;
    bit          pause_q;
    bit          paused_q;
    bit          hold_q;
    bit          res_ready;
    bit          slot_go_q;
    stage_t      pipe [7];
    entry_t      win [CHANNELS][N];
    int          cnt [CHANNELS];
    bit [7:0]    evt_valid;
    bit [63:0]   evt_data [CHANNELS];
    bit [15:0]   miss [CHANNELS];
    bit [7:0]    sticky;
    bit [31:0]   rf [16];
    bit [31:0]   rule [16];
    bit          fill_bank;
    bit [7:0]    hist_ptr;
    bit [8:0]    hist_count;
    bit [31:0]   hist_round;
    bit [31:0]   stage_reg;
  } core_t;

  // per-edge side results of one step
  typedef struct {
    bit          done;
    bit          done_cancel;
    bit [31:0]   done_id;
    bit [31:0]   done_rdata;
    bit          done_runknown;
    bit          accepted;
    bit [63:0]   accepted_data;
    bit [7:0]    wr_miss;
    bit [7:0]    ds_miss;
    bit [7:0]    rw_move;
    bit [7:0]    rw_race;
    bit [7:0]    rw_none;
    bit [7:0]    dly_late;
    bit [7:0]    wr_split;
    bit [7:0]    wr_half;
    int          nwrites;
    int          wr_mem [8];
    int          wr_index [8];
  } fx_t;

  // misses of one edge, and one candidate state of the miss counters
  typedef bit [CHANNELS-1:0][1:0] mcount_t;

  typedef struct packed {
    bit [CHANNELS-1:0][15:0] miss;
    bit [CHANNELS-1:0]       sticky;
  } mset_t;

  // host access classes
  localparam int HC_DIRECT = 0;
  localparam int HC_SLOT   = 1;
  localparam int HC_NONE   = 2;

  function automatic bit sd_ge0(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return !d[31];
  endfunction

  function automatic bit sd_gt0(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return !d[31] && (d != 0);
  endfunction

  function automatic bit [63:0] evt_format(entry_t e, bit late);
    return {3'b000, late, e.tag, e.amp, e.phase, e.wave, e.tm[15:0]};
  endfunction

  function automatic int host_class(bit [31:0] addr, bit we);
    bit [15:0] a;
    a = addr[15:0];
    if (addr[31:16] != 0)
      return HC_NONE;
    if (a <= 16'h0006 || (a >= 16'h0010 && a <= 16'h0017))
      return HC_DIRECT;
    if (a >= 16'h0100 && a <= 16'h010F)
      return HC_SLOT;
    if (a >= 16'h0200 && a <= 16'h020F)
      return HC_SLOT;
    if (a >= 16'h1000 && a <= 16'h11FF)
      return (we && a[0]) ? HC_NONE : HC_SLOT;
    if (a >= 16'h2000 && a <= 16'h2FFF)
      return (we && a[0]) ? HC_NONE : HC_SLOT;
    if (a >= 16'h4000 && a <= 16'h41FF)
      return we ? HC_NONE : HC_SLOT;
    return HC_NONE;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  class dcs_model;

    core_t     s;
    bit [31:0] dec   [2][256];
    bit        dec_k [2][256];
    bit [63:0] br    [CHANNELS][256];
    bit        br_k  [CHANNELS][256];
    bit [31:0] hist  [2][256];
    bit        hist_k[2][256];

    // host access in flight
    bit        op_active;
    bit [31:0] op_id;
    bit [31:0] op_addr;
    bit [31:0] op_wdata;
    bit        op_we;
    int        op_class;
    bit        op_taken;
    bit        op_applied;
    bit        op_done;
    bit        op_orphan;
    bit        op_anyval;
    bit [31:0] op_rvals [$];
    real       op_req_time;
    int        op_edges;
    real       op_applied_time;

    // direct read samples: edge time, miss candidate, value
    real       smp_time [$];
    int        smp_cand [$];
    bit [31:0] smp_value [$];

    // misses per edge while an access is open
    real       mlog_time [$];
    mcount_t   mlog_count [$];
    mset_t     cand [$];
    mcount_t   edge_miss;
    real       edge_time;
    real       smp_edges [$];
    int        smp_edge [$];

    // reset and bookkeeping
    bit        checking;
    int        settled_edges;
    bit        rst_pin;
    int        rst_edges;
    bit        rst_late_ok;
    longint    cycles;
    int        errors;
    longint    accepted;
    longint    misses;
    longint    slots;
    longint    n_rw_move;
    longint    n_rw_race;
    longint    n_rw_none;
    longint    n_dly_late;
    longint    n_clear_met;
    longint    n_wr_split;
    longint    n_wr_half;
    string     last_msg;

    function new();
      s = reset_state();
      s.in_reset = 1;
      checking = 0;
      settled_edges = 0;
      op_active = 0;
      op_id = 0;
      op_addr = 0;
      op_wdata = 0;
      op_we = 0;
      op_class = HC_NONE;
      op_taken = 0;
      op_applied = 0;
      op_done = 0;
      op_orphan = 0;
      op_anyval = 0;
      rst_pin = 1;
      rst_edges = 0;
      rst_late_ok = 0;
      op_req_time = 0;
      op_edges = 0;
      op_applied_time = 0;
      edge_time = 0;
      edge_miss = '0;
      cycles = 0;
      errors = 0;
      accepted = 0;
      misses = 0;
      slots = 0;
      n_rw_move = 0;
      n_rw_race = 0;
      n_rw_none = 0;
      n_dly_late = 0;
      n_clear_met = 0;
      n_wr_split = 0;
      n_wr_half = 0;
      last_msg = "";
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < 256; i++) begin
          dec_k[t][i] = 0;
          hist_k[t][i] = 0;
        end
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < 256; i++)
          br_k[c][i] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset state
    // ------------------------------------------------------------------------
    function core_t reset_state();
      core_t r;
      r.in_reset = 1;
      r.counter = 0;
      r.pause_q = 0;
      r.paused_q = 0;
      r.hold_q = 0;
      r.res_ready = 0;
      r.slot_go_q = 0;
      for (int p = 0; p < 7; p++)
        r.pipe[p] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < N; i++)
          r.win[c][i] = '0;
        r.cnt[c] = 0;
        r.evt_data[c] = '0;
        r.miss[c] = '0;
      end
      r.evt_valid = '0;
      r.sticky = '0;
      for (int i = 0; i < 16; i++) begin
        r.rf[i] = '0;
        r.rule[i] = '0;
      end
      r.fill_bank = 0;
      r.hist_ptr = '0;
      r.hist_count = '0;
      r.hist_round = '0;
      r.stage_reg = '0;
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Coprocessor
    // ------------------------------------------------------------------------
    function automatic void execute(bit [31:0] rule_word, bit [63:0] d, ref bit [31:0] rf [16],
                                    output bit [7:0] syn);
      bit [15:0] o;
      bit [4:0]  q;
      bit [31:0] y [4];
      bit        w [4];
      bit [3:0]  rg [4];
      bit [31:0] r;
      bit [3:0]  op;
      o = d[23:8];
      q = d[28:24];
      for (int l = 0; l < 4; l++) begin
        op = rule_word[8*l+4 +: 4];
        rg[l] = rule_word[8*l +: 4];
        r = rf[rg[l]];
        w[l] = 0;
        case (op)
          4'd1: y[l] = {31'b0, ^(o & r[15:0])};
          4'd2: y[l] = {27'b0, 5'($countones(o & r[15:0]))};
          4'd3: y[l] = {31'b0, ((o ^ r[15:0]) & r[31:16]) == 16'h0};
          4'd4: begin y[l] = r + {16'b0, o}; w[l] = 1; end
          4'd5: begin y[l] = r + 32'd1; w[l] = 1; end
          4'd6: begin y[l] = {r[30:0], ^o}; w[l] = 1; end
          4'd7: begin y[l] = r ^ {16'b0, o}; w[l] = 1; end
          4'd8: begin y[l] = 32'b0; w[l] = 1; end
          4'd9: y[l] = {31'b0, {16'b0, o} < r};
          4'd10: y[l] = {31'b0, r[q]};
          4'd11: begin y[l] = r | (32'b1 << q); w[l] = 1; end
          default: y[l] = r;
        endcase
      end
      for (int l = 0; l < 4; l++)
        if (w[l])
          rf[rg[l]] = y[l];
      syn = {y[3][1:0], y[2][1:0], y[1][1:0], y[0][1:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Direct register read value
    // ------------------------------------------------------------------------
    function bit [31:0] direct_read(core_t x, bit [31:0] addr);
      if (addr[31:16] != 0)
        return 0;
      case (addr[15:0])
        16'h0000: return ID_VALUE;
        16'h0001: return {31'b0, x.pause_q};
        16'h0002: return {16'b0, x.sticky, 5'b0, x.fill_bank, x.hold_q, x.paused_q};
        16'h0004: return x.counter;
        16'h0005: return x.hist_round;
        16'h0006: return x.stage_reg;
        16'h0010, 16'h0011, 16'h0012, 16'h0013,
        16'h0014, 16'h0015, 16'h0016, 16'h0017: return {16'b0, x.miss[addr[2:0]]};
        default: return 0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // One core edge from state x
    // ------------------------------------------------------------------------
    function core_t step(core_t x, bit rv, bit [63:0] rd, bit slot_req, output fx_t fx);
      core_t     n;
      bit [7:0]  issue;
      bit [7:0]  hold_c;
      bit        hold_next;
      bit        slot_next;
      entry_t    head;
      entry_t    rem [N+1];
      entry_t    ne;
      int        nr;
      int        nn;
      int        target;
      bit        usable;
      bit        do_wr;
      bit        rw;
      bit        on_time;
      bit        late;
      int        add;
      bit [63:0] wd;
      bit [31:0] t;
      bit        present;
      bit [63:0] iw;
      bit        tagp;
      bit        need;
      int        after;
      int        place;
      int        m;
      bit [31:0] a;
      bit [15:0] a16;
      bit [31:0] rfc [16];
      bit [7:0]  syn;

      n = x;
      fx.done = 0;
      fx.done_cancel = 0;
      fx.done_id = 0;
      fx.done_rdata = 0;
      fx.done_runknown = 0;
      fx.accepted = 0;
      fx.accepted_data = 0;
      fx.wr_miss = 0;
      fx.ds_miss = 0;
      fx.rw_move = 0;
      fx.rw_race = 0;
      fx.rw_none = 0;
      fx.dly_late = 0;
      fx.wr_split = 0;
      fx.wr_half = 0;
      fx.nwrites = 0;
      hold_c = 0;

      // dispatch
      for (int c = 0; c < CHANNELS; c++) begin
        head = x.win[c][0];
        issue[c] = !x.pause_q && head.valid && sd_ge0(x.counter, head.tm);
        if (issue[c]) begin
          n.evt_valid[c] = 1;
          n.evt_data[c] = evt_format(head, head.late | sd_gt0(x.counter, head.tm));
          fx.ds_miss[c] = !head.late && sd_gt0(x.counter, head.tm);
          fx.dly_late[c] = fx.ds_miss[c];
        end
        else
          n.evt_valid[c] = 0;
      end

      // window write and hold request
      for (int c = 0; c < CHANNELS; c++) begin
        do_wr = !x.hold_q && x.pipe[P_EV].kind == RESULT && x.pipe[P_EV].word[c][60];
        target = -1;
        usable = 0;
        add = 0;
        late = 0;
        if (do_wr) begin
          wd = x.pipe[P_EV].word[c];
          t = x.pipe[P_EV].data[63:32] + {16'b0, wd[15:0]};
          rw = wd[61];
          if (rw)
            for (int i = 0; i < x.cnt[c]; i++)
              if (target < 0 && x.win[c][i].valid && x.win[c][i].tag == wd[59:56])
                target = i;
          usable = rw && target >= 0 && !(target == 0 && issue[c]);
          on_time = !sd_ge0(x.counter, t);
          if (rw && !usable)
            late = 1;
          else
            late = !on_time;
          add = usable ? 0 : 1;
          fx.rw_move[c] = usable;
          fx.rw_race[c] = rw && target == 0 && issue[c];
          fx.rw_none[c] = rw && target < 0;
          fx.wr_miss[c] = late;
          fx.wr_half[c] = (t - x.counter) == 32'h8000_0000;
          ne.valid = 1;
          ne.tm = t;
          ne.wave = wd[27:16];
          ne.phase = wd[43:28];
          ne.amp = wd[55:44];
          ne.tag = wd[59:56];
          ne.late = late;
        end
        nr = 0;
        for (int i = 0; i < x.cnt[c]; i++) begin
          if (i == 0 && issue[c])
            continue;
          if (usable && i == target)
            continue;
          rem[nr] = x.win[c][i];
          nr++;
        end
        // insert before the first remaining entry that is after T
        place = nr;
        if (do_wr)
          for (int i = 0; i < nr; i++)
            if (!sd_ge0(t, rem[i].tm)) begin
              if (place == nr)
                place = i;
            end
            else if (place < nr)
              fx.wr_split[c] = 1;
        nn = 0;
        for (int i = 0; i < N; i++)
          n.win[c][i] = '0;
        for (int i = 0; i <= nr; i++) begin
          if (do_wr && i == place) begin
            n.win[c][nn] = ne;
            nn++;
          end
          if (i < nr) begin
            if (nn >= N)
              $error("MODEL window overflow on channel %0d", c);
            else
              n.win[c][nn] = rem[i];
            nn++;
          end
        end
        n.cnt[c] = nn;

        // incoming word
        present = 0;
        iw = '0;
        if (x.hold_q) begin
          if (x.pipe[P_EV].kind == RESULT) begin
            present = 1;
            iw = x.pipe[P_EV].word[c];
          end
        end
        else if (x.pipe[P_BR].kind == RESULT) begin
          present = 1;
          iw = x.pipe[P_BR].word[c];
        end
        tagp = 0;
        for (int i = 0; i < x.cnt[c]; i++)
          if (x.win[c][i].valid && x.win[c][i].tag == iw[59:56] && !(i == 0 && issue[c]))
            tagp = 1;
        need = present && iw[60] && !(iw[61] && tagp);
        after = x.cnt[c] + (do_wr ? add : 0) - (issue[c] ? 1 : 0);
        hold_c[c] = need && after == N;
      end
      hold_next = |hold_c;

      // misses
      for (int c = 0; c < CHANNELS; c++) begin
        m = int'(fx.wr_miss[c]) + int'(fx.ds_miss[c]);
        if (m > 0) begin
          n.sticky[c] = 1;
          if (int'(x.miss[c]) + m > 16'hFFFF)
            n.miss[c] = 16'hFFFF;
          else
            n.miss[c] = x.miss[c] + 16'(m);
        end
      end

      // time counter
      if (!x.pause_q)
        n.counter = x.counter + 1;

      // pipeline
      if (!x.hold_q) begin
        // EV leaves
        if (x.pipe[P_EV].kind == SLOT) begin
          fx.done = 1;
          fx.done_cancel = x.pipe[P_EV].cancel;
          fx.done_id = x.pipe[P_EV].op_id;
          fx.done_rdata = x.pipe[P_EV].rdata;
          fx.done_runknown = x.pipe[P_EV].runknown;
        end

        // BR -> EV
        n.pipe[P_EV] = x.pipe[P_BR];

        // DC -> BR: branch SRAMs
        n.pipe[P_BR] = x.pipe[P_DC];
        if (x.pipe[P_DC].kind == RESULT)
          for (int c = 0; c < CHANNELS; c++) begin
            a = {24'b0, x.pipe[P_DC].dcaddr[8*c +: 8]};
            if (!br_k[c][a[7:0]])
              $error("BENCH model: result reads unwritten branch entry ch %0d addr %0d", c, a[7:0]);
            n.pipe[P_BR].word[c] = br[c][a[7:0]];
          end
        else if (x.pipe[P_DC].kind == SLOT && x.pipe[P_DC].addr[15:12] == 4'h2) begin
          a16 = x.pipe[P_DC].addr[15:0];
          if (x.pipe[P_DC].we) begin
            br[a16[11:9]][a16[8:1]] = {x.stage_reg, x.pipe[P_DC].wdata};
            br_k[a16[11:9]][a16[8:1]] = 1;
            fx.wr_mem[fx.nwrites] = 8 + a16[11:9];
            fx.wr_index[fx.nwrites] = a16[8:1];
            fx.nwrites++;
          end
          else begin
            n.pipe[P_BR].rdata = a16[0] ? br[a16[11:9]][a16[8:1]][63:32] : br[a16[11:9]][a16[8:1]][31:0];
            n.pipe[P_BR].runknown = !br_k[a16[11:9]][a16[8:1]];
          end
        end

        // LK -> DC
        n.pipe[P_DC] = x.pipe[P_LK];

        // EX -> LK: decode SRAMs
        n.pipe[P_LK] = x.pipe[P_EX];
        if (x.pipe[P_EX].kind == RESULT) begin
          a = {24'b0, x.pipe[P_EX].syn};
          if (!dec_k[0][a[7:0]] || !dec_k[1][a[7:0]])
            $error("BENCH model: result reads unwritten decode entry %0d", a[7:0]);
          n.pipe[P_LK].dcaddr = {dec[1][a[7:0]], dec[0][a[7:0]]};
        end
        else if (x.pipe[P_EX].kind == SLOT && x.pipe[P_EX].addr[15:12] == 4'h1) begin
          a16 = x.pipe[P_EX].addr[15:0];
          if (x.pipe[P_EX].we) begin
            dec[0][a16[8:1]] = x.pipe[P_EX].wdata;
            dec[1][a16[8:1]] = x.stage_reg;
            dec_k[0][a16[8:1]] = 1;
            dec_k[1][a16[8:1]] = 1;
            fx.wr_mem[fx.nwrites] = 2;
            fx.wr_index[fx.nwrites] = a16[8:1];
            fx.nwrites++;
          end
          else begin
            n.pipe[P_LK].rdata = dec[a16[0]][a16[8:1]];
            n.pipe[P_LK].runknown = !dec_k[a16[0]][a16[8:1]];
          end
        end

        // OP -> EX: lanes and register file
        n.pipe[P_EX] = x.pipe[P_OP];
        if (x.pipe[P_OP].kind == RESULT)
        begin
          rfc = n.rf;
          execute(x.pipe[P_OP].rule, x.pipe[P_OP].data, rfc, syn);
          n.rf = rfc;
          n.pipe[P_EX].syn = syn;
        end
        else if (x.pipe[P_OP].kind == SLOT && x.pipe[P_OP].addr[15:8] == 8'h02) begin
          if (x.pipe[P_OP].we)
            n.rf[x.pipe[P_OP].addr[3:0]] = x.pipe[P_OP].wdata;
          else
            n.pipe[P_EX].rdata = x.rf[x.pipe[P_OP].addr[3:0]];
        end

        // IN -> OP: rule table and history
        n.pipe[P_OP] = x.pipe[P_IN];
        if (x.pipe[P_IN].kind == RESULT) begin
          n.pipe[P_OP].rule = x.rule[x.pipe[P_IN].data[7:4]];
          hist[x.fill_bank][x.hist_ptr] = x.pipe[P_IN].data[31:0];
          hist_k[x.fill_bank][x.hist_ptr] = 1;
          fx.wr_mem[fx.nwrites] = 4 + x.fill_bank;
          fx.wr_index[fx.nwrites] = x.hist_ptr;
          fx.nwrites++;
          n.hist_ptr = x.hist_ptr + 1;
          n.hist_count = (x.hist_count >= 9'd256) ? 9'd256 : x.hist_count + 1;
          if (x.pipe[P_IN].data[3]) begin
            n.hist_round = {1'b1, 14'b0, x.fill_bank, 7'b0, n.hist_count};
            n.fill_bank = !x.fill_bank;
            n.hist_ptr = 0;
            n.hist_count = 0;
          end
        end
        else if (x.pipe[P_IN].kind == SLOT) begin
          a16 = x.pipe[P_IN].addr[15:0];
          if (a16[15:8] == 8'h01) begin
            if (x.pipe[P_IN].we)
              n.rule[a16[3:0]] = x.pipe[P_IN].wdata;
            else
              n.pipe[P_OP].rdata = x.rule[a16[3:0]];
          end
          else if (a16[15:12] == 4'h4) begin
            n.pipe[P_OP].rdata = hist[a16[8]][a16[7:0]];
            n.pipe[P_OP].runknown = !hist_k[a16[8]][a16[7:0]];
          end
        end

        // new IN content
        n.pipe[P_IN] = '0;
        if (rv && x.res_ready) begin
          n.pipe[P_IN].kind = RESULT;
          n.pipe[P_IN].data = rd;
          fx.accepted = 1;
          fx.accepted_data = rd;
        end
        else if (x.slot_go_q) begin
          n.pipe[P_IN].kind = SLOT;
          n.pipe[P_IN].addr = op_addr;
          n.pipe[P_IN].we = op_we;
          n.pipe[P_IN].wdata = op_wdata;
          n.pipe[P_IN].op_id = op_id;
          n.pipe[P_IN].cancel = op_orphan;
        end
      end

      // registered control
      slot_next = slot_req && !hold_next && !x.slot_go_q;
      n.res_ready = !x.pause_q && !hold_next && !slot_next;
      n.slot_go_q = slot_next;
      n.hold_q = hold_next;
      n.paused_q = x.pause_q;
      n.in_reset = 0;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Output comparison
    // ------------------------------------------------------------------------
    function bit outputs_match(core_t x, bit ready, bit [7:0] ev, bit [511:0] ed, output string why);
      why = "";
      if (ready != x.res_ready)
        why = $sformatf("res_ready expected %0d seen %0d", x.res_ready, ready);
      for (int c = 0; c < CHANNELS; c++) begin
        if (ev[c] != x.evt_valid[c])
          why = {why, $sformatf(" | evt_valid[%0d] expected %0d seen %0d", c, x.evt_valid[c], ev[c])};
        if (ed[64*c +: 64] != x.evt_data[c])
          why = {why, $sformatf(" | evt_data[%0d] expected %016h seen %016h", c, x.evt_data[c], ed[64*c +: 64])};
      end
      return why == "";
    endfunction

    function bit slot_in_pipe(core_t x);
      if (x.slot_go_q)
        return 1;
      for (int p = 0; p < 7; p++)
        if (x.pipe[p].kind == SLOT)
          return 1;
      return 0;
    endfunction

    function bit slot_takeable(core_t x);
      return op_active && op_class == HC_SLOT && !op_taken && !x.in_reset && !slot_in_pipe(x);
    endfunction

    function bit control_pending(core_t x);
      return op_active && !op_applied && op_class == HC_DIRECT && op_we && op_addr[15:0] == 16'h0001
             && op_wdata[0] != x.pause_q && !x.in_reset;
    endfunction

    // ------------------------------------------------------------------------
    // One observed core edge: step, align on the ports, compare
    // ------------------------------------------------------------------------
    // late_ok: the pin changed within the setup window of an edge, so the
    // synchronizer may take it one edge later than the third
    function void set_core_reset(bit asserted, bit late_ok);
      rst_pin = asserted;
      rst_late_ok = late_ok;
    endfunction

    // t: rising edge just passed; edges: rising edges since the reset pin changed
    function void observe(real t, int edges, bit rv, bit [63:0] rd, bit ready, bit [7:0] ev, bit [511:0] ed);
      cycles++;
      edge_miss = '0;
      rst_edges = edges;
      if (t >= SELECT_SETTLE_NS)
        settled_edges++;
      observe_edge(rv, rd, ready, ev, ed);
      edge_time = t;
      if (op_active && t > op_req_time)
        op_edges++;
      if (op_active && op_edges >= 3) begin
        mlog_time.push_back(t);
        mlog_count.push_back(edge_miss);
      end
      sample_read();
    endfunction

    function void observe_edge(bit rv, bit [63:0] rd, bit ready, bit [7:0] ev, bit [511:0] ed);
      core_t a_st;
      core_t b_st;
      core_t snap;
      core_t m;
      fx_t   fa;
      fx_t   fb;
      string why_a;
      string why_b;
      bit    ma;
      bit    mb;
      bit    chosen;

      snap = s;
      chosen = 0;

      // held in reset, or leaving it at the third edge after release
      if (s.in_reset) begin
        a_st = reset_state();
        s = a_st;
        if (!rst_pin && checking && rst_edges >= 3) begin
          m = a_st;
          m.in_reset = 0;
          b_st = step(m, rv, rd, 0, fb);
          if (ready || rst_edges >= 4 || !rst_late_ok) begin
            s = b_st;
            commit_fx(fb);
          end
        end
        if (!checking && rst_pin && rst_edges >= 8 && settled_edges >= 8)
          checking = 1;
        if (checking)
          check_now(ready, ev, ed, $sformatf("edge %0d after core_rst_n %0s: ", rst_edges, rst_pin ? "fell" : "rose"));
        return;
      end

      a_st = step(snap, rv, rd, 0, fa);
      ma = outputs_match(a_st, ready, ev, ed, why_a);

      // reset entry at the third edge after the pin falls
      if (rst_pin && rst_edges >= 3) begin
        b_st = reset_state();
        mb = outputs_match(b_st, ready, ev, ed, why_b);
        if (rst_edges >= 4 || !rst_late_ok || mb) begin
          commit_fx(fa);
          for (int w = 0; w < fa.nwrites; w++)
            forget(fa.wr_mem[w], fa.wr_index[w]);
          s = b_st;
          reset_misses();
          if (op_active) begin
            op_taken = 0;
            op_applied = 0;
          end
          if (!mb)
            fail($sformatf("core reset not seen at the ports at edge %0d after core_rst_n fell: %s", rst_edges, why_b));
          return;
        end
      end

      // slot taken
      if (slot_takeable(snap)) begin
        if (snap.pause_q) begin
          b_st = step(snap, rv, rd, 1, fb);
          if (b_st.slot_go_q) begin
            s = b_st;
            commit_fx(fb);
            op_taken = 1;
            slots++;
            chosen = 1;
          end
        end
        else if (!ma) begin
          b_st = step(snap, rv, rd, 1, fb);
          mb = outputs_match(b_st, ready, ev, ed, why_b);
          if (mb && b_st.slot_go_q) begin
            s = b_st;
            commit_fx(fb);
            op_taken = 1;
            slots++;
            chosen = 1;
          end
        end
      end

      // control write landing at the previous edge, no earlier than the
      // third core edge after the request can reach the core
      if (!chosen && !ma && control_pending(snap) && op_edges >= 3) begin
        m = snap;
        m.pause_q = op_wdata[0];
        b_st = step(m, rv, rd, 0, fb);
        mb = outputs_match(b_st, ready, ev, ed, why_b);
        if (mb) begin
          s = b_st;
          commit_fx(fb);
          op_applied = 1;
          op_applied_time = edge_time;
          chosen = 1;
        end
      end

      if (!chosen) begin
        s = a_st;
        commit_fx(fa);
        if (!ma)
          fail(why_a);
      end
    endfunction

    function void check_now(bit ready, bit [7:0] ev, bit [511:0] ed, string where);
      string why;
      if (!outputs_match(s, ready, ev, ed, why))
        fail({where, why});
    endfunction

    // ------------------------------------------------------------------------
    // Direct reads and miss counter candidates
    // ------------------------------------------------------------------------
    // A direct access acts at one core edge that the ports do not show. It
    // lies after the second core edge that follows the reg_clk edge at which
    // the port takes the access (two synchronizer flops), and before the
    // reg_clk edge two periods ahead of host_ack (two flops, then the ack
    // register).
    function mset_t miss_state(core_t x);
      mset_t r;
      for (int c = 0; c < CHANNELS; c++) begin
        r.miss[c] = x.miss[c];
        r.sticky[c] = x.sticky[c];
      end
      return r;
    endfunction

    function void load_miss_state(mset_t r);
      for (int c = 0; c < CHANNELS; c++) begin
        s.miss[c] = r.miss[c];
        s.sticky[c] = r.sticky[c];
      end
    endfunction

    function void sample_read();
      core_t x;
      if (op_active && op_class == HC_NONE && !op_we)
        if (!in_rvals(0))
          op_rvals.push_back(0);
      if (!op_active || op_class != HC_DIRECT || op_we || op_edges < 2)
        return;
      smp_edges.push_back(edge_time);
      x = s;
      smp_push(0, direct_read(x, op_addr));
      foreach (cand[k]) begin
        for (int c = 0; c < CHANNELS; c++) begin
          x.miss[c] = cand[k].miss[c];
          x.sticky[c] = cand[k].sticky[c];
        end
        smp_push(k + 1, direct_read(x, op_addr));
      end
    endfunction

    function void smp_push(int k, bit [31:0] v);
      smp_edge.push_back(smp_edges.size() - 1);
      smp_cand.push_back(k);
      smp_value.push_back(v);
    endfunction

    function bit smp_valid(int i, real limit);
      int e;
      e = smp_edge[i];
      return e + 1 < smp_edges.size() && smp_edges[e + 1] < limit;
    endfunction

    function string check_direct(bit [31:0] rdata, real limit);
      bit        hit [];
      bit        found;
      bit [31:0] vals [$];
      mset_t     keep [$];
      hit = new[cand.size() + 1];
      found = 0;
      foreach (smp_value[i])
        if (smp_valid(i, limit)) begin
          if (vals.size() < 12 && !value_known(vals, smp_value[i]))
            vals.push_back(smp_value[i]);
          if (smp_value[i] == rdata) begin
            found = 1;
            if (smp_cand[i] < hit.size())
              hit[smp_cand[i]] = 1;
          end
        end
      if (!found)
        return $sformatf("read %08h returned %08h, expected one of %p (access window %0.3f to %0.3f ns)", op_addr, rdata,
                         vals, op_req_time, limit);
      if (cand.size() == 0)
        return "";

      // keep the miss candidates that explain the value
      if (hit[0])
        keep.push_back(miss_state(s));
      foreach (cand[k])
        if (hit[k + 1])
          keep.push_back(cand[k]);
      if (keep.size() == 0)
        return "";
      load_miss_state(keep[0]);
      cand.delete();
      for (int k = 1; k < keep.size(); k++)
        cand.push_back(keep[k]);
      return "";
    endfunction

    // MISS_CLEAR: every core edge of the window is a candidate; misses of
    // that edge count from zero
    function string apply_miss_clear(bit [7:0] mask, real limit);
      mset_t     olds [$];
      mset_t     news [$];
      mset_t     x;
      int        sum [CHANNELS];
      olds.push_back(miss_state(s));
      foreach (cand[k])
        olds.push_back(cand[k]);
      for (int j = 0; j < mlog_time.size(); j++) begin
        if (mlog_time[j] >= limit)
          continue;
        for (int c = 0; c < CHANNELS; c++) begin
          sum[c] = 0;
          for (int i = j; i < mlog_time.size(); i++)
            sum[c] += int'(mlog_count[i][c]);
        end
        foreach (olds[k]) begin
          x = olds[k];
          for (int c = 0; c < CHANNELS; c++)
            if (mask[c]) begin
              x.miss[c] = 16'(sum[c]);
              x.sticky[c] = sum[c] != 0;
            end
          if (!mset_known(news, x))
            news.push_back(x);
        end
      end
      if (news.size() == 0)
        return "MISS_CLEAR acknowledged without a core edge in its window";
      if (news.size() > 1)
        n_clear_met++;
      load_miss_state(news[0]);
      cand.delete();
      for (int k = 1; k < news.size(); k++)
        cand.push_back(news[k]);
      return "";
    endfunction

    function bit mset_known(mset_t list [$], mset_t x);
      foreach (list[k])
        if (list[k] == x)
          return 1;
      return 0;
    endfunction

    function bit value_known(bit [31:0] list [$], bit [31:0] v);
      foreach (list[k])
        if (list[k] == v)
          return 1;
      return 0;
    endfunction

    // core reset: counters restart from zero whatever edge a clear took
    function void reset_misses();
      cand.delete();
      foreach (mlog_count[i])
        mlog_count[i] = '0;
    endfunction

    function bit in_rvals(bit [31:0] v);
      foreach (op_rvals[i])
        if (op_rvals[i] == v)
          return 1;
      return 0;
    endfunction

    function void forget(int mem, int index);
      if (mem == 2) begin
        dec_k[0][index] = 0;
        dec_k[1][index] = 0;
      end
      else if (mem == 4 || mem == 5)
        hist_k[mem - 4][index] = 0;
      else if (mem >= 8)
        br_k[mem - 8][index] = 0;
    endfunction

    function void commit_fx(fx_t f);
      mset_t x;
      bit [1:0] m;
      if (f.accepted)
        accepted++;
      n_rw_move += $countones(f.rw_move);
      n_rw_race += $countones(f.rw_race);
      n_rw_none += $countones(f.rw_none);
      n_dly_late += $countones(f.dly_late);
      n_wr_split += $countones(f.wr_split);
      n_wr_half += $countones(f.wr_half);
      for (int c = 0; c < CHANNELS; c++) begin
        m = 2'(f.wr_miss[c]) + 2'(f.ds_miss[c]);
        edge_miss[c] = m;
        if (m != 0) begin
          misses++;
          foreach (cand[k]) begin
            x = cand[k];
            x.sticky[c] = 1;
            x.miss[c] = (int'(x.miss[c]) + int'(m) > 16'hFFFF) ? 16'hFFFF : x.miss[c] + 16'(m);
            cand[k] = x;
          end
        end
      end
      if (f.done) begin
        if (!f.done_cancel && op_active && f.done_id == op_id) begin
          op_done = 1;
          op_taken = 0;
          if (!op_we) begin
            if (f.done_runknown)
              op_anyval = 1;
            else if (!in_rvals(f.done_rdata))
              op_rvals.push_back(f.done_rdata);
          end
        end
      end
    endfunction

    function void fail(string why);
      errors++;
      last_msg = why;
      $display("BENCH FAIL cycle %0d time %0t: %s", cycles, $time, why);
    endfunction

    // ------------------------------------------------------------------------
    // Host access bookkeeping (called from the reg-clock side)
    // ------------------------------------------------------------------------
    // req_time: the reg_clk edge at which the port takes the access, the
    // first after the previous access completed with host_req high and
    // host_ack low. The access is carried out even if host_req falls later.
    function void op_start(bit we, bit [31:0] addr, bit [31:0] wdata, real req_time);
      if (op_active && !op_orphan)
        $error("BENCH model: host access started while one is in flight");
      op_active = 1;
      op_id++;
      op_addr = addr;
      op_we = we;
      op_wdata = wdata;
      op_class = host_class(addr, we);
      op_taken = 0;
      op_applied = 0;
      op_done = 0;
      op_orphan = 0;
      op_anyval = 0;
      op_req_time = req_time;
      op_edges = 0;
      op_rvals.delete();
      smp_edges.delete();
      smp_edge.delete();
      smp_cand.delete();
      smp_value.delete();
      mlog_time.delete();
      mlog_count.delete();
      if (op_class == HC_NONE && !we)
        op_rvals.push_back(0);
    endfunction

    // transfer seen at the host port in the host_ack cycle; limit is the
    // reg_clk edge two periods before host_ack rose. Returns an error text or "".
    function string op_complete(bit [31:0] rdata, real limit);
      string why;
      bit    quiet;
      why = "";
      if (!op_active)
        return "host_ack without a request in flight";
      if (op_class == HC_SLOT && !op_done)
        why = $sformatf("host_ack for %08h before its slot completed", op_addr);
      if (op_class == HC_SLOT && slot_in_pipe(s) && op_taken)
        why = $sformatf("host_ack for %08h while its slot is in the pipeline", op_addr);
      if (!op_we && op_class == HC_DIRECT)
        why = check_direct(rdata, limit);
      else if (!op_we && !op_anyval && !in_rvals(rdata))
        why = $sformatf("read %08h returned %08h, expected one of %p", op_addr, rdata, op_rvals);
      if (op_we && op_class == HC_DIRECT) begin
        case (op_addr[15:0])
          16'h0001: begin
            if (op_wdata[0] != s.pause_q && !op_applied)
              why = $sformatf("CONTROL write %08h acknowledged without effect at the ports", op_wdata);
            if (op_applied && op_applied_time >= limit)
              why = $sformatf("CONTROL write %08h took effect at %0.3f ns, after its acknowledge could start (%0.3f ns)",
                              op_wdata, op_applied_time, limit);
          end
          16'h0003: why = apply_miss_clear(op_wdata[7:0], limit);
          16'h0004: begin
            quiet = s.pause_q && (!pipe_busy(s) || s.hold_q);
            if (!quiet)
              $error("BENCH model: TIME written while the core runs (test error): pause %0d pipe %0d %0d %0d %0d %0d %0d %0d",
                     s.pause_q, s.pipe[0].kind, s.pipe[1].kind, s.pipe[2].kind, s.pipe[3].kind, s.pipe[4].kind,
                     s.pipe[5].kind, s.pipe[6].kind);
            s.counter = op_wdata;
          end
          16'h0006: s.stage_reg = op_wdata;
          default: ;
        endcase
      end
      op_active = 0;
      return why;
    endfunction

    function bit pipe_busy(core_t x);
      for (int p = 0; p < 7; p++)
        if (x.pipe[p].kind != EMPTY)
          return 1;
      return 0;
    endfunction

    // reg-domain reset while a transfer is in flight
    function void host_reset();
      if (!op_active)
        return;
      op_orphan = 1;
      for (int p = 0; p < 7; p++)
        if (s.pipe[p].kind == SLOT)
          s.pipe[p].cancel = 1;
    endfunction

    // the orphaned request can no longer reach the core
    function void host_orphan_expire();
      if (op_orphan)
        op_active = 0;
      op_orphan = 0;
    endfunction

  endclass

endpackage
