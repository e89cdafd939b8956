// ============================================================================
// dcs_top.sv
// Dynamic-circuit event scheduler top level
// ============================================================================

module dcs_top
  import dcs_pkg::*;
(
  input  logic         pll_a_clk,
  input  logic         pll_b_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         rate_sel,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         res_valid,
  input  logic [63:0]  res_data,
  output logic         res_ready,
  output logic [7:0]   evt_valid,
  output logic [511:0] evt_data,
  input  logic         host_req,
  input  logic         host_we,
  input  logic [31:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

  // Scan chains are stitched in the layout, which drives scan_out there.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic reg_clk_g;
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  clock_control u_clock_control (
    .pll_a_clk       (pll_a_clk),
    .pll_b_clk       (pll_b_clk),
    .reg_clk         (reg_clk),
    .scan_clk        (scan_clk),
    .rate_sel        (rate_sel),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .core_clk        (core_clk),
    .reg_clk_g       (reg_clk_g),
    .core_rst_n_sync (core_rst_n_sync),
    .reg_rst_n_sync  (reg_rst_n_sync)
  );

  // ==========================================================================
  // Host register port
  // ==========================================================================

  logic        req_lvl;
  logic        req_we;
  logic [31:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_lvl;
  logic [31:0] ack_rdata;

  host_port u_host_port (
    .clk             (reg_clk_g),
    .rst_n           (reg_rst_n_sync),
    .core_rst_n_sync (core_rst_n_sync),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .req_lvl         (req_lvl),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_lvl         (ack_lvl),
    .ack_rdata       (ack_rdata)
  );

  logic                  slot_req;
  slot_t                 slot_desc;
  logic                  slot_taken;
  logic                  slot_done;
  logic [31:0]           slot_rdata;
  logic [31:0]           wdata_q;
  logic [31:0]           stage_q;
  logic                  pause_q;
  logic                  time_load;
  logic [31:0]           time_value;
  logic [31:0]           counter;
  logic [7:0]            miss_clear;
  logic [7:0][15:0]      miss_count;
  logic [7:0]            miss_sticky;
  logic                  hold_q;
  logic                  fill_bank;
  logic [31:0]           hist_round;

  host_access u_host_access (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .reg_rst_n_sync (reg_rst_n_sync),
    .req_lvl        (req_lvl),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_lvl        (ack_lvl),
    .ack_rdata      (ack_rdata),
    .slot_req       (slot_req),
    .slot_desc      (slot_desc),
    .slot_taken     (slot_taken),
    .slot_done      (slot_done),
    .slot_rdata     (slot_rdata),
    .wdata_q        (wdata_q),
    .stage_q        (stage_q),
    .pause_q        (pause_q),
    .time_load      (time_load),
    .time_value     (time_value),
    .counter        (counter),
    .miss_clear     (miss_clear),
    .miss_count     (miss_count),
    .miss_sticky    (miss_sticky),
    .hold_q         (hold_q),
    .fill_bank      (fill_bank),
    .hist_round     (hist_round)
  );

  // ==========================================================================
  // Result pipeline
  // ==========================================================================

  logic [7:0]  hold_req;
  logic        in_valid;
  logic [63:0] in_data;
  slot_t       in_slot;
  logic [31:0] hist_rdata;

  result_intake u_intake (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_enable (scan_enable),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .pause_q     (pause_q),
    .hold_req    (hold_req),
    .hold_q      (hold_q),
    .slot_req    (slot_req),
    .slot_desc   (slot_desc),
    .slot_taken  (slot_taken),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_slot     (in_slot),
    .hist_rdata  (hist_rdata),
    .fill_bank   (fill_bank),
    .hist_round  (hist_round)
  );

  logic        ex_valid;
  logic [7:0]  ex_syndrome;
  logic [31:0] ex_time;
  slot_t       ex_slot;
  logic [31:0] ex_rdata;

  coprocessor u_coprocessor (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_enable (scan_enable),
    .hold_q      (hold_q),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_slot     (in_slot),
    .hist_rdata  (hist_rdata),
    .wdata_q     (wdata_q),
    .ex_valid    (ex_valid),
    .ex_syndrome (ex_syndrome),
    .ex_time     (ex_time),
    .ex_slot     (ex_slot),
    .ex_rdata    (ex_rdata)
  );

  logic        dc_valid;
  logic [63:0] dc_addr;
  logic [31:0] dc_time;
  slot_t       dc_slot;
  logic [31:0] dc_rdata;

  decode_lookup u_decode (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_enable (scan_enable),
    .hold_q      (hold_q),
    .ex_valid    (ex_valid),
    .ex_syndrome (ex_syndrome),
    .ex_time     (ex_time),
    .ex_slot     (ex_slot),
    .ex_rdata    (ex_rdata),
    .wdata_q     (wdata_q),
    .stage_q     (stage_q),
    .dc_valid    (dc_valid),
    .dc_addr     (dc_addr),
    .dc_time     (dc_time),
    .dc_slot     (dc_slot),
    .dc_rdata    (dc_rdata)
  );

  logic                      br_valid;
  logic [31:0]               br_time;
  logic [CHANNELS-1:0][63:0] br_word;

  branch_store u_branch (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_enable (scan_enable),
    .hold_q      (hold_q),
    .dc_valid    (dc_valid),
    .dc_addr     (dc_addr),
    .dc_time     (dc_time),
    .dc_slot     (dc_slot),
    .dc_rdata    (dc_rdata),
    .wdata_q     (wdata_q),
    .stage_q     (stage_q),
    .br_valid    (br_valid),
    .br_time     (br_time),
    .br_word     (br_word),
    .slot_done   (slot_done),
    .slot_rdata  (slot_rdata)
  );

  // ==========================================================================
  // Time counter
  // ==========================================================================

  time_counter u_time (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .pause_q    (pause_q),
    .load       (time_load),
    .load_value (time_value),
    .counter    (counter)
  );

  // ==========================================================================
  // Channels
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    entry_t head;
    logic   issue;
    logic   wr_miss;

    event_queue #(
      .PENDING_ENTRIES (PENDING_ENTRIES)
    ) u_queue (
      .clk         (core_clk),
      .rst_n       (core_rst_n_sync),
      .scan_enable (scan_enable),
      .hold_q      (hold_q),
      .br_valid    (br_valid),
      .br_word     (br_word[c]),
      .br_time     (br_time),
      .counter     (counter),
      .issue       (issue),
      .head        (head),
      .hold_req    (hold_req[c]),
      .wr_miss     (wr_miss)
    );

    dispatch_channel u_dispatch (
      .clk         (core_clk),
      .rst_n       (core_rst_n_sync),
      .pause_q     (pause_q),
      .counter     (counter),
      .head        (head),
      .issue       (issue),
      .evt_valid   (evt_valid[c]),
      .evt_data    (evt_data[64*c +: 64]),
      .wr_miss     (wr_miss),
      .miss_clear  (miss_clear[c]),
      .miss_count  (miss_count[c]),
      .miss_sticky (miss_sticky[c])
    );
  end

endmodule
