// ============================================================================
// event_queue.sv
// Sorted pending window of one channel
// ============================================================================

module event_queue
  import dcs_pkg::*;
#(
  parameter int PENDING_ENTRIES = dcs_pkg::PENDING_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        hold_q,

  input  logic        br_valid,
  input  logic [63:0] br_word,
  input  logic [31:0] br_time,

  input  logic [31:0] counter,
  input  logic        issue,
  output entry_t      head,
  output logic        hold_req,
  output logic        wr_miss
);

  localparam int LAST = PENDING_ENTRIES - 1;

  // Slot sources of the next window
  localparam logic [2:0] SOURCE_PREVIOUS = 3'd0;
  localparam logic [2:0] SOURCE_SAME     = 3'd1;
  localparam logic [2:0] SOURCE_NEXT     = 3'd2;
  localparam logic [2:0] SOURCE_SKIP     = 3'd3;
  localparam logic [2:0] SOURCE_NEW      = 3'd4;

  // ==========================================================================
  // EV stage
  // ==========================================================================

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  logic        word_present;
  logic [31:0] word_time;

  assign word_present = br_valid & br_word[WORD_VALID_BIT];
  assign word_time    = br_time + {16'b0, br_word[WORD_OFFSET_LSB +: 16]};

  logic        ev_valid;
  logic        ev_rewrite;
  logic [31:0] ev_time;
  logic [11:0] ev_waveform;
  logic [15:0] ev_phase;
  logic [11:0] ev_amplitude;
  logic [3:0]  ev_tag;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= word_present;
    end
  end

  always_ff @(posedge stage_clk) begin
    ev_rewrite   <= br_word[WORD_REWRITE_BIT];
    ev_time      <= word_time;
    ev_waveform  <= br_word[WORD_WAVEFORM_LSB +: 12];
    ev_phase     <= br_word[WORD_PHASE_LSB +: 16];
    ev_amplitude <= br_word[WORD_AMPLITUDE_LSB +: 12];
    ev_tag       <= br_word[WORD_TAG_LSB +: 4];
  end

  // ==========================================================================
  // Window compares
  // ==========================================================================

  entry_t [LAST:0] window_q;

  logic [LAST:0] entry_valid;
  logic [LAST:0] tag_match;
  logic [LAST:0] match_so_far;
  logic [LAST:0] lowest_match;
  logic [LAST:0] after_entry;
  logic [31:0]   entry_difference [PENDING_ENTRIES];

  // The new word goes after entry j when sd(T, time[j]) >= 0.
  always_comb begin
    for (int j = 0; j < PENDING_ENTRIES; j++) begin
      entry_valid[j]      = window_q[j].valid;
      tag_match[j]        = window_q[j].valid & (window_q[j].tag == ev_tag);
      entry_difference[j] = ev_time - window_q[j].time_stamp;
      after_entry[j]      = window_q[j].valid & !entry_difference[j][31];
    end
  end

  // Target: lowest entry of the word's tag
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < PENDING_ENTRIES; j++) begin
      lowest_match[j] = tag_match[j] & !seen;
      seen            = seen | tag_match[j];
      match_so_far[j] = seen;
    end
  end

  // ==========================================================================
  // WR decision
  // ==========================================================================

  logic        wr_active;
  logic        target_usable;
  logic        replace;
  logic        adds_entry;
  logic [31:0] slack;
  logic        on_time;
  logic        new_late;

  assign wr_active     = ev_valid & !hold_q;
  assign target_usable = match_so_far[LAST] & !(tag_match[0] & issue);
  assign replace       = wr_active & ev_rewrite & target_usable;
  assign adds_entry    = wr_active & !replace;

  // On time is the complement of the issue test sd(C, T) >= 0
  assign slack    = counter - ev_time;
  assign on_time  = slack[31];
  assign new_late = !on_time | (ev_rewrite & !target_usable);
  assign wr_miss  = wr_active & new_late;

  entry_t new_entry;

  always_comb begin
    new_entry            = '0;
    new_entry.valid      = 1'b1;
    new_entry.time_stamp = ev_time;
    new_entry.waveform   = ev_waveform;
    new_entry.phase      = ev_phase;
    new_entry.amplitude  = ev_amplitude;
    new_entry.tag        = ev_tag;
    new_entry.late       = new_late;
  end

  // ==========================================================================
  // Next window
  // ==========================================================================

  // Remaining entry k (after removing the issued head and the replaced
  // target) is old entry k + shift[k], shift being 0, 1 or 2.
  logic [LAST:0]   removed;
  logic [1:0]      removed_up_to [PENDING_ENTRIES];
  logic [1:0]      shift [PENDING_ENTRIES];
  logic [LAST+2:0] after_extended;
  logic [LAST:0]   remaining_after;

  always_comb begin
    for (int j = 0; j < PENDING_ENTRIES; j++) begin
      removed[j]       = replace & lowest_match[j];
      removed_up_to[j] = {1'b0, issue} + {1'b0, replace & match_so_far[j]};
    end
    removed[0] = removed[0] | issue;

    after_extended = {2'b00, after_entry};

    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      if (removed_up_to[k] == 2'd0) begin
        shift[k] = 2'd0;
      end else if (k < LAST && removed_up_to[k+1] == 2'd1 && !removed[k+1]) begin
        shift[k] = 2'd1;
      end else begin
        shift[k] = 2'd2;
      end
    end

    // The insert point is the first remaining entry that the new word goes
    // before. Times more than 2^31 apart need not be in order in the window,
    // so the flags of the remaining entries are made a prefix.
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      remaining_after[k] = after_extended[k + int'(shift[k])];
      if (k > 0) begin
        remaining_after[k] = remaining_after[k] & remaining_after[k-1];
      end
    end
  end

  // New slot k holds remaining k before the insert point, the new word at
  // it, remaining k-1 past it.
  logic [2:0] source [PENDING_ENTRIES];

  always_comb begin
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      if (wr_active) begin
        if (remaining_after[k]) begin
          source[k] = SOURCE_SAME + {1'b0, shift[k]};
        end else if (k == 0) begin
          source[k] = SOURCE_NEW;
        end else if (remaining_after[k-1]) begin
          source[k] = SOURCE_NEW;
        end else begin
          source[k] = SOURCE_PREVIOUS + {1'b0, shift[k-1]};
        end
      end else begin
        source[k] = SOURCE_SAME + {1'b0, shift[k]};
      end
    end
  end

  entry_t [LAST+2:0] window_extended;
  entry_t [LAST:0]   window_next;

  assign window_extended = {{2{entry_t'('0)}}, window_q};

  always_comb begin
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      case (source[k])
        SOURCE_PREVIOUS: window_next[k] = (k > 0) ? window_extended[k-1] : entry_t'('0);
        SOURCE_SAME:     window_next[k] = window_extended[k];
        SOURCE_NEXT:     window_next[k] = window_extended[k+1];
        SOURCE_SKIP:     window_next[k] = window_extended[k+2];
        default:         window_next[k] = new_entry;
      endcase
    end
  end

  for (genvar k = 0; k < PENDING_ENTRIES; k++) begin : g_entry
    always_ff @(posedge clk) begin
      window_q[k] <= window_next[k];
      if (!rst_n) begin
        window_q[k].valid <= 1'b0;
      end
    end
  end

  assign head = window_q[0];

  // ==========================================================================
  // Hold request
  // ==========================================================================

  logic       incoming_present;
  logic       incoming_rewrite;
  logic [3:0] incoming_tag;
  logic       tag_present;
  logic       incoming_needs;
  logic       full_after;

  assign incoming_present = hold_q ? ev_valid   : word_present;
  assign incoming_rewrite = hold_q ? ev_rewrite : br_word[WORD_REWRITE_BIT];
  assign incoming_tag     = hold_q ? ev_tag     : br_word[WORD_TAG_LSB +: 4];

  always_comb begin
    tag_present = 1'b0;
    for (int j = 0; j < PENDING_ENTRIES; j++) begin
      if (window_q[j].valid && window_q[j].tag == incoming_tag && !(j == 0 && issue)) begin
        tag_present = 1'b1;
      end
    end
  end

  assign incoming_needs = incoming_present & !(incoming_rewrite & tag_present);

  // count_after = count + adds_entry - issue, compared with a full window
  assign full_after = (entry_valid[LAST] & (adds_entry == issue))
                    | (entry_valid[LAST-1] & !entry_valid[LAST] & adds_entry & !issue);

  assign hold_req = incoming_needs & full_after;

  // ==========================================================================
  // Checks
  // ==========================================================================

  window_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(adds_entry & entry_valid[LAST] & !issue));

endmodule
