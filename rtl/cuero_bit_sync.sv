// =============================================================================
// cuero_bit_sync.sv : two-stage synchronizer for one level
// =============================================================================

module cuero_bit_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], data_in};
    end
  end

  assign data_out = stage[1];

endmodule
