// =============================================================================
// cuero_fabric_stage.sv : fabric bus pipeline stage
// =============================================================================

module cuero_fabric_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic [23:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [23:0]  out_ctrl
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_ctrl <= '0;
    end else begin
      out_data <= in_data;
      out_ctrl <= in_ctrl;
    end
  end

endmodule
