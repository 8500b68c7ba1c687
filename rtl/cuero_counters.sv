// =============================================================================
// cuero_counters.sv : job counters on the core clock
// =============================================================================

module cuero_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         busy,
  input  logic [4:0]   event_out_bytes,
  input  logic         event_command,
  input  logic         event_output_stall,
  input  logic         event_bank_stall,
  input  logic         event_block,
  output logic [191:0] counters
);

  logic        active;
  logic        counter_clock;
  logic [31:0] out_bytes;
  logic [31:0] busy_cycles;
  logic [31:0] commands;
  logic [31:0] output_stalls;
  logic [31:0] bank_stalls;
  logic [31:0] blocks;

  assign active = !rst_n || clear || busy || (event_out_bytes != '0) || event_command ||
                  event_output_stall || event_bank_stall || event_block;

  cuero_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // Events arrive one cycle late, so they are counted in every state
  always_ff @(posedge counter_clock) begin
    if (!rst_n || clear) begin
      out_bytes     <= '0;
      busy_cycles   <= '0;
      commands      <= '0;
      output_stalls <= '0;
      bank_stalls   <= '0;
      blocks        <= '0;
    end else begin
      out_bytes     <= out_bytes + 32'(event_out_bytes);
      busy_cycles   <= busy_cycles + 32'(busy);
      commands      <= commands + 32'(event_command);
      output_stalls <= output_stalls + 32'(event_output_stall);
      bank_stalls   <= bank_stalls + 32'(event_bank_stall);
      blocks        <= blocks + 32'(event_block);
    end
  end

  // Register map order, from OUT_BYTES up
  assign counters = {blocks, bank_stalls, output_stalls, commands, busy_cycles, out_bytes};

endmodule
