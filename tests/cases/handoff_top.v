// =============================================================================
// handoff_top.v : one slice under a top, for view read-back
// =============================================================================

module handoff_top (
  input  core_clk,
  input  lit_tvalid,
  output lit_tready,
  output out_tvalid
);

  cuero_lzd u_slice (
    .core_clk   (core_clk),
    .lit_tvalid (lit_tvalid),
    .lit_tready (lit_tready),
    .out_tvalid (out_tvalid)
  );

endmodule
