// =============================================================================
// cuero_reset_sync.sv : reset synchronizer, asynchronous assert
// =============================================================================

module cuero_reset_sync (
  input  logic clk,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  // Kept off the scan chains, so the clear may be asynchronous
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift and capture see the port reset directly
  assign rst_n = test_mode ? port_rst_n : stage[1];

endmodule
