// =============================================================================
// cuero_block_fifo.sv : block counts of one stream
// =============================================================================

module cuero_block_fifo #(
  parameter int COUNT_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  write_valid,
  input  logic [COUNT_BITS-1:0] write_count,
  input  logic                  write_last,
  output logic                  head_valid,
  output logic [23:0]           head_count,
  input  logic                  pop,
  output logic [2:0]            entries,
  output logic [23:0]           open_count
);

  logic [23:0] running;
  logic [23:0] block_total;
  logic [23:0] storage [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        push;
  logic        take;

  assign block_total = running + 24'(write_count);
  assign push        = write_valid && write_last;
  assign take        = pop && head_valid;

  // ---------------------------------------------------------------------------
  // Running count of the open block
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running <= '0;
    end else if (push) begin
      running <= '0;
    end else if (write_valid) begin
      running <= block_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Four entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_index] <= block_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= '0;
      read_index  <= '0;
      entries     <= '0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index  <= read_index + 2'(take);
      entries     <= entries + 3'(push) - 3'(take);
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  // The head count is held in its own register, so the decoder's block checks
  // start from a flop and not from the entry select.
  logic [1:0]  follow_index;

  assign follow_index = read_index + 2'd1;

  always_ff @(posedge clk) begin
    if (take && entries > 3'd1) begin
      head_count <= storage[follow_index];
    end else if (push && (entries == '0 || take)) begin
      head_count <= block_total;
    end
  end

  assign head_valid = entries != '0;
  assign open_count = running;

endmodule
