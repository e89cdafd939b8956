// ============================================================================
// host_port.sv
// Register port and reg_clk side of the handshake
// ============================================================================

module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_sync,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [31:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        req_lvl,
  output logic        req_we,
  output logic [31:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_lvl,
  input  logic [31:0] ack_rdata
);

  // ==========================================================================
  // Crossings from the core domain
  // ==========================================================================

  logic ack_seen;
  logic core_ready;
  logic core_ready_q;

  sync_cell #(.STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (ack_lvl),
    .q   (ack_seen)
  );

  sync_cell #(.STAGES(2)) u_core_rst_sync (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (core_ready)
  );

  // core_ready_q is the core reset as seen in this domain. host_ack is also
  // qualified with the value core_ready_q takes at the same edge, so host_ack
  // is never high in a cycle where core_ready_q is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A request is taken at the first edge after the previous access has
  // completed at which host_req is high and host_ack low. It is held pending
  // until the acknowledge of the previous access has left the synchronizer,
  // so a host that lowers host_req after that edge still gets its access.
  logic take;
  logic launch;
  logic pending;
  logic finish;

  assign take   = host_req && !host_ack && !req_lvl && !pending;
  assign launch = (take || pending) && !ack_seen;
  assign finish = req_lvl && ack_seen && core_ready && core_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      req_lvl <= 1'b0;
    end else begin
      pending <= (take || pending) && !launch;
      if (launch) begin
        req_lvl <= 1'b1;
      end else if (finish) begin
        req_lvl <= 1'b0;
      end
    end
  end

  // Payload has no reset: it changes only when a request is taken, with
  // req_lvl low, so the core never samples it while it moves, even across a
  // reg reset.
  always_ff @(posedge clk) begin
    if (take) begin
      req_we    <= host_we;
      req_addr  <= host_addr;
      req_wdata <= host_wdata;
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (finish && !req_we) begin
      host_rdata <= ack_rdata;
    end
  end

endmodule
