// =============================================================================
// clock_gate_cell.v : simulation model of the ASAP7 clock gate
// =============================================================================

// Yosys's read_liberty skips the clock gate's state table, so the cell is modelled here: the enable is
// latched while CLK is low, and SE forces it.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
