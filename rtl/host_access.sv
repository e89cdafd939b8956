// ============================================================================
// host_access.sv
// Core side of the register port and register map
// ============================================================================

module host_access
  import dcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_rst_n_sync,
  input  logic             req_lvl,
  input  logic             req_we,
  input  logic [31:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack_lvl,
  output logic [31:0]      ack_rdata,
  output logic             slot_req,
  output slot_t            slot_desc,
  input  logic             slot_taken,
  input  logic             slot_done,
  input  logic [31:0]      slot_rdata,
  output logic [31:0]      wdata_q,
  output logic [31:0]      stage_q,
  output logic             pause_q,
  output logic             time_load,
  output logic [31:0]      time_value,
  input  logic [31:0]      counter,
  output logic [7:0]       miss_clear,
  input  logic [7:0][15:0] miss_count,
  input  logic [7:0]       miss_sticky,
  input  logic             hold_q,
  input  logic             fill_bank,
  input  logic [31:0]      hist_round
);

  localparam logic [31:0] ID_VALUE = 32'h4443_5301;

  // Direct register addresses
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_MISS_CLEAR = 16'h0003;
  localparam logic [15:0] ADDR_TIME       = 16'h0004;
  localparam logic [15:0] ADDR_HIST_ROUND = 16'h0005;
  localparam logic [15:0] ADDR_STAGE      = 16'h0006;

  // ==========================================================================
  // Crossings from the reg domain
  // ==========================================================================

  logic req_seen;
  logic reg_ready;

  sync_cell #(.STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req_lvl),
    .q   (req_seen)
  );

  sync_cell #(.STAGES(2)) u_reg_rst_sync (
    .clk (clk),
    .d   (reg_rst_n_sync),
    .q   (reg_ready)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        we_q;
  logic [31:0] addr_q;
  logic        upper_zero;
  logic        hit_rule;
  logic        hit_reg;
  logic        hit_decode;
  logic        hit_branch;
  logic        hit_history;
  logic        hit_miss_count;
  logic        needs_slot;
  slot_t       slot_next;
  logic [31:0] direct_rdata;

  assign upper_zero     = addr_q[31:16] == 16'h0000;
  assign hit_miss_count = upper_zero && addr_q[15:3] == 13'h0002;
  assign hit_rule       = upper_zero && addr_q[15:4] == 12'h010;
  assign hit_reg        = upper_zero && addr_q[15:4] == 12'h020;
  assign hit_decode     = upper_zero && addr_q[15:9] == 7'h08;
  assign hit_branch     = upper_zero && addr_q[15:12] == 4'h2;
  assign hit_history    = upper_zero && addr_q[15:9] == 7'h20;

  // Writes to the upper half of a decode or branch entry, and history writes,
  // are ignored and complete without a slot.
  always_comb begin
    needs_slot        = 1'b0;
    slot_next         = '0;
    slot_next.valid   = 1'b1;
    slot_next.write   = we_q;
    if (hit_rule) begin
      needs_slot      = 1'b1;
      slot_next.kind  = SLOT_RULE;
      slot_next.index = {4'h0, addr_q[3:0]};
    end else if (hit_reg) begin
      needs_slot      = 1'b1;
      slot_next.kind  = SLOT_REG;
      slot_next.index = {4'h0, addr_q[3:0]};
    end else if (hit_decode) begin
      needs_slot      = !(we_q && addr_q[0]);
      slot_next.kind  = SLOT_DECODE;
      slot_next.index = addr_q[8:1];
      slot_next.half  = addr_q[0];
    end else if (hit_branch) begin
      needs_slot        = !(we_q && addr_q[0]);
      slot_next.kind    = SLOT_BRANCH;
      slot_next.channel = addr_q[11:9];
      slot_next.index   = addr_q[8:1];
      slot_next.half    = addr_q[0];
    end else if (hit_history) begin
      needs_slot      = !we_q;
      slot_next.kind  = SLOT_HISTORY;
      slot_next.index = addr_q[7:0];
      slot_next.half  = addr_q[8];
    end
  end

  // Direct register read
  logic paused_q;

  always_comb begin
    direct_rdata = '0;
    if (hit_miss_count) begin
      direct_rdata = {16'h0000, miss_count[addr_q[2:0]]};
    end else if (upper_zero) begin
      case (addr_q[15:0])
        ADDR_ID:         direct_rdata = ID_VALUE;
        ADDR_CONTROL:    direct_rdata = {31'h0, pause_q};
        ADDR_STATUS:     direct_rdata = {16'h0000, miss_sticky, 5'h00, fill_bank, hold_q, paused_q};
        ADDR_TIME:       direct_rdata = counter;
        ADDR_HIST_ROUND: direct_rdata = hist_round;
        ADDR_STAGE:      direct_rdata = stage_q;
        default:         direct_rdata = '0;
      endcase
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SLOT_ISSUE,
    SLOT_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t state_q;
  logic   cancel_q;
  logic   start;
  logic   execute;
  logic   write_direct;

  assign start        = state_q == IDLE && req_seen && reg_ready;
  assign execute      = state_q == EXECUTE;
  assign write_direct = execute && we_q && upper_zero;

  // After a reg reset the access in flight is cancelled: its slot is still
  // followed to the end, but its answer is dropped and no new access is
  // taken until it is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      cancel_q <= 1'b0;
      ack_lvl  <= 1'b0;
      slot_req <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          cancel_q <= 1'b0;
          if (start) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (needs_slot) begin
            state_q  <= SLOT_ISSUE;
            slot_req <= 1'b1;
            cancel_q <= !reg_ready;
          end else if (reg_ready) begin
            state_q <= ACKNOWLEDGE;
            ack_lvl <= 1'b1;
          end else begin
            state_q <= IDLE;
          end
        end
        SLOT_ISSUE: begin
          if (!reg_ready) begin
            cancel_q <= 1'b1;
          end
          if (slot_taken) begin
            state_q  <= SLOT_WAIT;
            slot_req <= 1'b0;
          end
        end
        SLOT_WAIT: begin
          if (!reg_ready) begin
            cancel_q <= 1'b1;
          end
          if (slot_done) begin
            if (cancel_q || !reg_ready) begin
              state_q <= IDLE;
            end else begin
              state_q <= ACKNOWLEDGE;
              ack_lvl <= 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!req_seen || !reg_ready) begin
            state_q <= IDLE;
            ack_lvl <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (start) begin
      we_q    <= req_we;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // Slot descriptor, held until the slot is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_desc <= '0;
    end else if (execute && needs_slot) begin
      slot_desc <= slot_next;
    end else if (slot_taken) begin
      slot_desc.valid <= 1'b0;
    end
  end

  // Read data has no reset. The reg domain may sample it a few cycles after a
  // core reset has started, and it must still hold the answer then.
  always_ff @(posedge clk) begin
    if (execute && !needs_slot && !we_q) begin
      ack_rdata <= direct_rdata;
    end else if (state_q == SLOT_WAIT && slot_done && !we_q) begin
      ack_rdata <= slot_rdata;
    end
  end

  // ==========================================================================
  // Direct registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_q  <= 1'b0;
      paused_q <= 1'b0;
      stage_q  <= '0;
    end else begin
      paused_q <= pause_q;
      if (write_direct && addr_q[15:0] == ADDR_CONTROL) begin
        pause_q <= wdata_q[0];
      end
      if (write_direct && addr_q[15:0] == ADDR_STAGE) begin
        stage_q <= wdata_q;
      end
    end
  end

  assign time_load  = write_direct && addr_q[15:0] == ADDR_TIME;
  assign time_value = wdata_q;
  assign miss_clear = (write_direct && addr_q[15:0] == ADDR_MISS_CLEAR) ? wdata_q[7:0] : 8'h00;

endmodule
