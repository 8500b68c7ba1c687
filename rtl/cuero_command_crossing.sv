// =============================================================================
// cuero_command_crossing.sv : ring to core command handshake
// =============================================================================

module cuero_command_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        launch,
  input  logic        launch_start,
  input  logic        launch_abort,
  input  logic [31:0] launch_out_limit,
  input  logic [1:0]  launch_irq_enable,
  output logic        pending,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        job_start,
  output logic        job_abort,
  output logic [31:0] job_out_limit,
  output logic [1:0]  job_irq_enable
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        bundle_start;
  logic        bundle_abort;
  logic [31:0] bundle_out_limit;
  logic [1:0]  bundle_irq_enable;
  logic [2:0]  settle;
  logic        accept;

  // ---------------------------------------------------------------------------
  // Ring side: request and held bundle
  // ---------------------------------------------------------------------------

  assign pending = request || acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch && !pending) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The bundle has no reset, so a ring reset never changes it under a request
  // that the core may still be sampling.
  always_ff @(posedge ring_clk) begin
    if (launch && !pending) begin
      bundle_start      <= launch_start;
      bundle_abort      <= launch_abort;
      bundle_out_limit  <= launch_out_limit;
      bundle_irq_enable <= launch_irq_enable;
    end
  end

  cuero_bit_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Core side: acknowledge and command register
  // ---------------------------------------------------------------------------

  cuero_bit_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The first synchronized sample after a core reset is acknowledged without
  // effect, which drops a command that was in transfer during the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      settle      <= '0;
    end else begin
      acknowledge <= request_sync;
      settle      <= {settle[1:0], 1'b1};
    end
  end

  assign accept = settle[2] && request_sync && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_start <= 1'b0;
      job_abort <= 1'b0;
    end else begin
      job_start <= accept && bundle_start && !bundle_abort;
      job_abort <= accept && bundle_abort;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      job_out_limit  <= bundle_out_limit;
      job_irq_enable <= bundle_irq_enable;
    end
  end

endmodule
