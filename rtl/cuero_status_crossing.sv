// =============================================================================
// cuero_status_crossing.sv : core status mirrored into the ring domain
// =============================================================================

module cuero_status_crossing (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   core_state,
  input  logic         core_irq,
  input  logic         core_rejected,
  input  logic [3:0]   core_error_code,
  input  logic [31:0]  core_error_position,
  input  logic [191:0] core_counters,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         freeze,
  output logic [1:0]   ring_state,
  output logic         ring_irq,
  output logic         ring_rejected,
  output logic [3:0]   ring_error_code,
  output logic [31:0]  ring_error_position,
  output logic [191:0] ring_counters
);

  logic         request;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         capture;
  logic         capture_clock;
  logic         copy;
  logic [39:0]  holding_status;
  logic [191:0] holding_counters;

  // ---------------------------------------------------------------------------
  // Core side: holding register
  // ---------------------------------------------------------------------------

  cuero_bit_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // The holding register changes only where the acknowledge follows the
  // request, never under a ring-side copy, so it keeps no reset.
  assign capture = core_rst_n && (request_sync != acknowledge);

  cuero_clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    holding_status   <= {core_error_position, core_error_code, core_rejected, core_irq, core_state};
    holding_counters <= core_counters;
  end

  // ---------------------------------------------------------------------------
  // Ring side: one copy in each phase of the handshake
  // ---------------------------------------------------------------------------

  cuero_bit_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign copy = acknowledge_sync == request;

  // The request leaves reset high, so the first copy after a ring reset is
  // the capture that the core made when the reset began.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b1;
    end else if (copy) begin
      request <= !request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state          <= '0;
      ring_irq            <= 1'b0;
      ring_rejected       <= 1'b0;
      ring_error_code     <= '0;
      ring_error_position <= '0;
    end else if (copy) begin
      ring_state          <= holding_status[1:0];
      ring_irq            <= holding_status[2];
      ring_rejected       <= holding_status[3];
      ring_error_code     <= holding_status[7:4];
      ring_error_position <= holding_status[39:8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_counters <= '0;
    end else if (copy && !freeze) begin
      ring_counters <= holding_counters;
    end
  end

endmodule
