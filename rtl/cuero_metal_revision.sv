// =============================================================================
// cuero_metal_revision.sv : metal-programmable revision field
// =============================================================================

// Each bit of the field comes from a pair of tie cells, one TIEHIx1 and one
// TIELOx1, of which only one is connected. A metal-only ECO sets a bit by
// moving its net from one cell of the pair to the other. Both cells carry keep,
// so that synthesis keeps the one whose output drives nothing; the layout
// holds them dont_touch and FIRM beside the ring node's read multiplexer.
// Release 1.1 reads revision 0: every bit is on its TIELOx1.

module cuero_metal_revision (
  output logic [3:0] revision
);

  logic [3:0] tie_high;
  logic [3:0] tie_low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H(tie_high[0]));
  (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L(tie_low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H(tie_high[1]));
  (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L(tie_low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H(tie_high[2]));
  (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L(tie_low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_bit3_high (.H(tie_high[3]));
  (* keep *) TIELOx1_ASAP7_75t_L u_bit3_low  (.L(tie_low[3]));

  // Revision 0
  assign revision = {tie_low[3], tie_low[2], tie_low[1], tie_low[0]};

endmodule
