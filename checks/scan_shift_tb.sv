// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 10;
  localparam int MAX_SHIFTS = 8192;

  // Ports
  logic               shift_clock = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire                lit_tready;
  wire                cmd_tready;
  wire                ofs_tready;
  wire  [127:0]       out_tdata;
  wire  [15:0]        out_tkeep;
  wire                out_tlast;
  wire                out_tvalid;
  wire  [255:0]       fab_out_data;
  wire  [23:0]        fab_out_ctrl;
  wire                ring_out_valid;
  wire  [47:0]        ring_out_data;
  wire                irq;

  logic [CHAINS-1:0]  patterns [0:MAX_SHIFTS];
  int                 shifts;
  string              pattern_file;

  // Shift mode: every clock at 10 ns, scan_en and test_mode at 1, resets released, other inputs at 0
  always #5 shift_clock = ~shift_clock;

  cuero_lzd dut (
    .core_clk       (shift_clock),
    .core_rst_n     (1'b1),
    .lit_tdata      (128'd0),
    .lit_tkeep      (16'd0),
    .lit_tlast      (1'b0),
    .lit_tvalid     (1'b0),
    .lit_tready     (lit_tready),
    .cmd_tdata      (64'd0),
    .cmd_tkeep      (8'd0),
    .cmd_tlast      (1'b0),
    .cmd_tvalid     (1'b0),
    .cmd_tready     (cmd_tready),
    .ofs_tdata      (64'd0),
    .ofs_tkeep      (8'd0),
    .ofs_tlast      (1'b0),
    .ofs_tvalid     (1'b0),
    .ofs_tready     (ofs_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b0),
    .fab_clk        (shift_clock),
    .fab_rst_n      (1'b1),
    .fab_in_data    (256'd0),
    .fab_in_ctrl    (24'd0),
    .fab_out_data   (fab_out_data),
    .fab_out_ctrl   (fab_out_ctrl),
    .ring_clk       (shift_clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd0),
    .irq            (irq),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift
  // Each line of the pattern file is one shift's scan_in word. scan_out is printed half a cycle after each
  // rising edge, and scan_in then changes for the next edge.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("shifts=%d", shifts)) begin
      $display("SHIFT ERROR missing +patterns or +shifts");
      $finish;
    end
    if (shifts > MAX_SHIFTS) begin
      $display("SHIFT ERROR %0d shifts exceed %0d", shifts, MAX_SHIFTS);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, shifts - 1);

    scan_in = patterns[0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      $display("SHIFT %0d %b", shift, scan_out);
      if (shift < shifts) begin
        scan_in = patterns[shift];
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
