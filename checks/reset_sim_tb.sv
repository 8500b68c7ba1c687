// =============================================================================
// reset_sim_tb.sv : control outputs known after reset, four-state
// =============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  localparam realtime CORE_PERIOD   = 1.176;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime RESET_LENGTH  = 200.0;
  localparam realtime CHECK_LENGTH  = 4000.0;
  localparam logic [3:0] NODE       = 4'd3;

  // Ports
  logic          core_clk = 1'b0;
  logic          fab_clk  = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n;
  logic          fab_rst_n;
  logic          ring_rst_n;

  logic [127:0]  lit_tdata;
  logic [15:0]   lit_tkeep;
  logic          lit_tlast;
  logic          lit_tvalid;
  wire           lit_tready;
  logic [63:0]   cmd_tdata;
  logic [7:0]    cmd_tkeep;
  logic          cmd_tlast;
  logic          cmd_tvalid;
  wire           cmd_tready;
  logic [63:0]   ofs_tdata;
  logic [7:0]    ofs_tkeep;
  logic          ofs_tlast;
  logic          ofs_tvalid;
  wire           ofs_tready;
  wire  [127:0]  out_tdata;
  wire  [15:0]   out_tkeep;
  wire           out_tlast;
  wire           out_tvalid;
  logic          out_tready;
  logic [255:0]  fab_in_data;
  logic [23:0]   fab_in_ctrl;
  wire  [255:0]  fab_out_data;
  wire  [23:0]   fab_out_ctrl;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [47:0]   ring_out_data;
  logic [3:0]    ring_node_id;
  wire           irq;
  logic          scan_en;
  logic          test_mode;
  logic [9:0]    scan_in;
  wire  [9:0]    scan_out;

  always #(CORE_PERIOD / 2)   core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fab_clk  = ~fab_clk;
  always #(RING_PERIOD / 2)   ring_clk = ~ring_clk;

  cuero_lzd dut (.*);

  // Stimulus
  // Every input starts unknown. At the reset the test inputs, the strap and every valid and ready take known
  // values; stream and ring data stay unknown while their valid is low, and fab_in_* becomes known at the
  // release, since the fabric stage passes it through.
  bit core_checking;
  bit fabric_checking;
  bit ring_checking;
  bit finished;

  initial begin
    #3;
    core_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ring_node_id  = NODE;
    lit_tvalid    = 1'b0;
    cmd_tvalid    = 1'b0;
    ofs_tvalid    = 1'b0;
    ring_in_valid = 1'b0;
    out_tready    = 1'b0;

    #(RESET_LENGTH);
    core_rst_n  = 1'b1;
    fab_rst_n   = 1'b1;
    ring_rst_n  = 1'b1;
    fab_in_data = {8{$urandom()}};
    fab_in_ctrl = 24'($urandom());

    #(CHECK_LENGTH);
    finished = 1'b1;
  end

  // End of reset: the second rising edge of the domain's clock after the port is released
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (2) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    wait (fab_rst_n === 1'b1);
    repeat (2) @(posedge fab_clk);
    fabric_checking = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (2) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // Traffic with the clocks running: random out_tready, new fabric words, and ring reads of this node's
  // registers and of another node
  always @(posedge core_clk) begin
    if (core_checking) begin
      out_tready <= 1'($urandom());
    end
  end

  always @(posedge fab_clk) begin
    if (fabric_checking) begin
      fab_in_data <= {8{$urandom()}};
      fab_in_ctrl <= 24'($urandom());
    end
  end

  int ring_cycle;

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_cycle    <= ring_cycle + 1;
      ring_in_valid <= (ring_cycle % 4 == 0);
      ring_in_data  <= {(ring_cycle % 8 == 0) ? NODE : 4'd9, 2'b00, 10'(ring_cycle / 8 % 12), 32'd0};
    end
  end

  // Checks
  // Outputs are sampled at the falling edge of their clock, half a cycle after they may change
  localparam int OUTPUTS = 9;

  int core_samples;
  int fabric_samples;
  int ring_samples;
  int unknown [OUTPUTS];

  function automatic string output_name(int index);
    case (index)
      0:       return "lit_tready";
      1:       return "cmd_tready";
      2:       return "ofs_tready";
      3:       return "out_tvalid";
      4:       return "out_tlast";
      5:       return "irq";
      6:       return "fab_out_data";
      7:       return "fab_out_ctrl";
      default: return "ring_out_valid";
    endcase
  endfunction

  function automatic void sample(int index, logic known);
    if (!known) begin
      if (unknown[index] == 0) begin
        $display("RESET UNKNOWN %s at %0.3f ns", output_name(index), $realtime);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking && !finished) begin
      core_samples++;
      sample(0, !$isunknown(lit_tready));
      sample(1, !$isunknown(cmd_tready));
      sample(2, !$isunknown(ofs_tready));
      sample(3, !$isunknown(out_tvalid));
      sample(4, !$isunknown(out_tlast));
      sample(5, !$isunknown(irq));
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_checking && !finished) begin
      fabric_samples++;
      sample(6, !$isunknown(fab_out_data));
      sample(7, !$isunknown(fab_out_ctrl));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && !finished) begin
      ring_samples++;
      sample(8, !$isunknown(ring_out_valid));
    end
  end

  // The state must start unknown, or the check shows nothing
  initial begin
    int count;
    #1;
    count = 0;
    count += $isunknown(lit_tready);
    count += $isunknown(cmd_tready);
    count += $isunknown(ofs_tready);
    count += $isunknown(out_tvalid);
    count += $isunknown(out_tlast);
    count += $isunknown(irq);
    count += $isunknown(fab_out_data);
    count += $isunknown(fab_out_ctrl);
    count += $isunknown(ring_out_valid);
    $display("RESET START %0d outputs unknown", count);
  end

  // Summary
  initial begin
    wait (finished);
    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET OUTPUT %s unknown in %0d samples", output_name(index), unknown[index]);
    end
    $display("RESET SAMPLES core %0d fabric %0d ring %0d", core_samples, fabric_samples, ring_samples);
    $display("RESET DONE");
    $finish;
  end

endmodule
