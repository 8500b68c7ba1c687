// =============================================================================
// cuero_offset_buffer.sv : offset FIFO and offset head
// =============================================================================

module cuero_offset_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_enable,
  input  logic         flush,
  input  logic [63:0]  tdata,
  input  logic [7:0]   tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,
  output logic [15:0]  head,
  output logic         head_valid,
  input  logic         pop,
  output logic         block_valid,
  output logic [23:0]  block_count,
  input  logic         block_pop,
  output logic [23:0]  block_open,
  output logic         keep_error
);

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic [2:0]  block_entries;
  logic [10:0] held;
  logic [15:0] window_data;
  logic        window_count;
  logic        read_waiting;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  cuero_stream_input #(
    .LANE_COUNT (8),
    .UNIT_BYTES (2),
    .CAPACITY   (1024)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (stream_enable),
    .flush         (flush),
    .hold          (read_waiting),
    .held          (held),
    .block_entries (block_entries),
    .tdata         (tdata),
    .tkeep         (tkeep),
    .tlast         (tlast),
    .tvalid        (tvalid),
    .tready        (tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_keep     (),
    .beat_last     (beat_last),
    .keep_error    (keep_error)
  );

  cuero_block_fifo #(
    .COUNT_BITS (3)
  ) u_blocks (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .write_valid (beat_valid),
    .write_count (beat_count),
    .write_last  (beat_last),
    .head_valid  (block_valid),
    .head_count  (block_count),
    .pop         (block_pop),
    .entries     (block_entries),
    .open_count  (block_open)
  );

  cuero_packed_fifo #(
    .UNIT_BITS    (16),
    .WORD_UNITS   (4),
    .WINDOW_UNITS (1),
    .TAKE_UNITS   (1),
    .CAPACITY     (1024)
  ) u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_count      (beat_count),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .window_data     (window_data),
    .window_count    (window_count),
    .take            (pop),
    .held            (held),
    .read_waiting    (read_waiting)
  );

  cuero_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign head       = window_data;
  assign head_valid = window_count;

endmodule
