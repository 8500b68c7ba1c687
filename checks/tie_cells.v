// =============================================================================
// tie_cells.v : lint models of the ASAP7 tie cells that the RTL instantiates
// =============================================================================

// The metal revision field instantiates the kit's tie cells, which sign-off
// takes from Liberty. The linter reads these models in their place.

module TIEHIx1_ASAP7_75t_L (
  output H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);
  assign L = 1'b0;
endmodule
