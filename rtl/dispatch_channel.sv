// ============================================================================
// dispatch_channel.sv
// Head issue, east output register and miss counter
// ============================================================================

module dispatch_channel
  import dcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pause_q,
  input  logic [31:0] counter,

  input  entry_t      head,
  output logic        issue,

  output logic        evt_valid,
  output logic [63:0] evt_data,

  input  logic        wr_miss,
  input  logic        miss_clear,
  output logic [15:0] miss_count,
  output logic        miss_sticky
);

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  logic [31:0] lateness;
  logic        due;
  logic        overdue;
  logic        dispatch_miss;

  // The equality compare runs beside the subtraction, not after it
  assign lateness      = counter - head.time_stamp;
  assign due           = !lateness[31];
  assign overdue       = due & (counter != head.time_stamp);
  assign issue         = !pause_q & head.valid & due;
  assign dispatch_miss = issue & !head.late & overdue;

  // ==========================================================================
  // East output register
  // ==========================================================================

  logic [63:0] event_word;

  assign event_word = {3'b000,
                       head.late | overdue,
                       head.tag,
                       head.amplitude,
                       head.phase,
                       head.waveform,
                       head.time_stamp[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data  <= '0;
    end else begin
      evt_valid <= issue;
      if (issue) begin
        evt_data <= event_word;
      end
    end
  end

  // ==========================================================================
  // Miss counter
  // ==========================================================================

  // A clear in the same cycle as a miss is applied first, so that miss
  // survives the clear. Both sums are formed ahead of the dispatch decision,
  // which arrives late and only selects between them.
  logic [15:0] count_base;
  logic [16:0] count_stay;
  logic [16:0] count_step;
  logic [15:0] count_next;

  assign count_base = miss_clear ? 16'd0 : miss_count;
  assign count_stay = {1'b0, count_base} + {16'd0, wr_miss};
  assign count_step = {1'b0, count_base} + {15'd0, wr_miss, !wr_miss};

  always_comb begin
    if (dispatch_miss) begin
      count_next = count_step[16] ? 16'hFFFF : count_step[15:0];
    end else begin
      count_next = count_stay[16] ? 16'hFFFF : count_stay[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_count  <= '0;
      miss_sticky <= 1'b0;
    end else begin
      miss_count  <= count_next;
      miss_sticky <= (miss_sticky & !miss_clear) | wr_miss | dispatch_miss;
    end
  end

endmodule
