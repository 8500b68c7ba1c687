// =============================================================================
// cuero_lzd.sv : split-stream LZ decoder slice, top level
// =============================================================================

module cuero_lzd #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] lit_tdata,
  input  logic [15:0]  lit_tkeep,
  input  logic         lit_tlast,
  input  logic         lit_tvalid,
  output logic         lit_tready,

  input  logic [63:0]  cmd_tdata,
  input  logic [7:0]   cmd_tkeep,
  input  logic         cmd_tlast,
  input  logic         cmd_tvalid,
  output logic         cmd_tready,

  input  logic [63:0]  ofs_tdata,
  input  logic [7:0]   ofs_tkeep,
  input  logic         ofs_tlast,
  input  logic         ofs_tvalid,
  output logic         ofs_tready,

  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [255:0] fab_in_data,
  input  logic [23:0]  fab_in_ctrl,
  output logic [255:0] fab_out_data,
  output logic [23:0]  fab_out_ctrl,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         core_reset_n;
  logic         fabric_reset_n;
  logic         ring_reset_n;

  logic         lit_ready;
  logic         cmd_ready;
  logic         ofs_ready;

  logic [55:0]  cmd_window_data;
  logic [2:0]   cmd_window_count;
  logic [2:0]   cmd_take;
  logic [15:0]  ofs_head;
  logic         ofs_head_valid;
  logic         ofs_pop;
  logic [127:0] lit_window_data;
  logic [4:0]   lit_window_count_next;
  logic [4:0]   lit_take;
  logic [4:0]   lit_take_amount;
  logic [11:0]  lit_available;
  logic         lit_block_valid;
  logic [23:0]  lit_block_count;
  logic         lit_block_pop;
  logic         cmd_block_valid;
  logic [23:0]  cmd_block_count;
  logic         cmd_block_pop;
  logic         ofs_block_valid;
  logic [23:0]  ofs_block_count;
  logic         ofs_block_pop;
  logic [23:0]  lit_block_open;
  logic [23:0]  cmd_block_open;
  logic [23:0]  ofs_block_open;
  logic         lit_keep_error;
  logic         cmd_keep_error;
  logic         ofs_keep_error;

  logic         job_start;
  logic         job_abort;
  logic [31:0]  job_out_limit;
  logic [1:0]   job_irq_enable;
  logic         stream_enable;
  logic         job_flush;
  logic [1:0]   job_state;
  logic         job_rejected;
  logic [3:0]   job_error_code;
  logic [31:0]  job_error_position;
  logic [4:0]   event_out_bytes;
  logic         event_command;
  logic         event_block;
  logic         event_output_stall;
  logic         event_bank_stall;
  logic         start_accepted;
  logic [191:0] counters;

  logic [1:0]   irq_enable;
  logic         freeze;
  logic [31:0]  out_limit;
  logic         command_launch;
  logic         command_start;
  logic         command_abort;
  logic         command_pending;
  logic [1:0]   status_state;
  logic         status_irq;
  logic         status_rejected;
  logic [3:0]   status_error_code;
  logic [31:0]  status_error_position;
  logic [191:0] status_counters;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  cuero_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .port_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_n)
  );

  cuero_reset_sync u_fabric_reset_sync (
    .clk        (fab_clk),
    .port_rst_n (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_reset_n)
  );

  cuero_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .port_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Handshakes held off during reset
  // ---------------------------------------------------------------------------

  // The synchronized reset falls with the port, before the synchronous reset
  // of these registers can act.
  assign lit_tready = lit_ready && core_reset_n;
  assign cmd_tready = cmd_ready && core_reset_n;
  assign ofs_tready = ofs_ready && core_reset_n;

  // ---------------------------------------------------------------------------
  // Stream buffers
  // ---------------------------------------------------------------------------

  cuero_literal_buffer u_literal_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .stream_enable (stream_enable),
    .flush         (job_flush),
    .tdata         (lit_tdata),
    .tkeep         (lit_tkeep),
    .tlast         (lit_tlast),
    .tvalid        (lit_tvalid),
    .tready        (lit_ready),
    .window_data   (lit_window_data),
    .window_count_next (lit_window_count_next),
    .take          (lit_take),
    .take_amount   (lit_take_amount),
    .available     (lit_available),
    .block_valid   (lit_block_valid),
    .block_count   (lit_block_count),
    .block_pop     (lit_block_pop),
    .block_open    (lit_block_open),
    .keep_error    (lit_keep_error)
  );

  cuero_command_buffer u_command_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .stream_enable (stream_enable),
    .flush         (job_flush),
    .tdata         (cmd_tdata),
    .tkeep         (cmd_tkeep),
    .tlast         (cmd_tlast),
    .tvalid        (cmd_tvalid),
    .tready        (cmd_ready),
    .window_data   (cmd_window_data),
    .window_count  (cmd_window_count),
    .take          (cmd_take),
    .block_valid   (cmd_block_valid),
    .block_count   (cmd_block_count),
    .block_pop     (cmd_block_pop),
    .block_open    (cmd_block_open),
    .keep_error    (cmd_keep_error)
  );

  cuero_offset_buffer u_offset_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .stream_enable (stream_enable),
    .flush         (job_flush),
    .tdata         (ofs_tdata),
    .tkeep         (ofs_tkeep),
    .tlast         (ofs_tlast),
    .tvalid        (ofs_tvalid),
    .tready        (ofs_ready),
    .head          (ofs_head),
    .head_valid    (ofs_head_valid),
    .pop           (ofs_pop),
    .block_valid   (ofs_block_valid),
    .block_count   (ofs_block_count),
    .block_pop     (ofs_block_pop),
    .block_open    (ofs_block_open),
    .keep_error    (ofs_keep_error)
  );

  // ---------------------------------------------------------------------------
  // Decoder datapath
  // ---------------------------------------------------------------------------

  cuero_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .cmd_window_data    (cmd_window_data),
    .cmd_window_count   ({2'd0, cmd_window_count}),
    .cmd_take           (cmd_take),
    .ofs_head           (ofs_head),
    .ofs_head_valid     (ofs_head_valid),
    .ofs_pop            (ofs_pop),
    .lit_window_data    (lit_window_data),
    .lit_window_count_next (lit_window_count_next),
    .lit_available      (lit_available),
    .lit_take           (lit_take),
    .lit_take_amount    (lit_take_amount),
    .lit_block_valid    (lit_block_valid),
    .lit_block_count    (lit_block_count),
    .lit_block_pop      (lit_block_pop),
    .cmd_block_valid    (cmd_block_valid),
    .cmd_block_count    (cmd_block_count),
    .cmd_block_pop      (cmd_block_pop),
    .ofs_block_valid    (ofs_block_valid),
    .ofs_block_count    (ofs_block_count),
    .ofs_block_pop      (ofs_block_pop),
    .lit_keep_error     (lit_keep_error),
    .cmd_keep_error     (cmd_keep_error),
    .ofs_keep_error     (ofs_keep_error),
    .lit_block_open     (lit_block_open),
    .cmd_block_open     (cmd_block_open),
    .ofs_block_open     (ofs_block_open),
    .job_start          (job_start),
    .job_abort          (job_abort),
    .job_out_limit      (job_out_limit),
    .job_irq_enable     (job_irq_enable),
    .stream_enable      (stream_enable),
    .job_flush          (job_flush),
    .job_state          (job_state),
    .job_rejected       (job_rejected),
    .job_error_code     (job_error_code),
    .job_error_position (job_error_position),
    .irq                (irq),
    .event_out_bytes    (event_out_bytes),
    .event_command      (event_command),
    .event_block        (event_block),
    .event_output_stall (event_output_stall),
    .event_bank_stall   (event_bank_stall),
    .out_tdata          (out_tdata),
    .out_tkeep          (out_tkeep),
    .out_tlast          (out_tlast),
    .out_tvalid         (out_tvalid),
    .out_tready         (out_tready)
  );

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The datapath takes START in IDLE and DONE only
  assign start_accepted = job_start && ((job_state == 2'd0) || (job_state == 2'd2));

  cuero_counters u_counters (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .clear              (start_accepted),
    .busy               (job_state == 2'd1),
    .event_out_bytes    (event_out_bytes),
    .event_command      (event_command),
    .event_output_stall (event_output_stall),
    .event_bank_stall   (event_bank_stall),
    .event_block        (event_block),
    .counters           (counters)
  );

  // ---------------------------------------------------------------------------
  // Register ring and crossings
  // ---------------------------------------------------------------------------

  cuero_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .clk                   (ring_clk),
    .rst_n                 (ring_reset_n),
    .node_id               (ring_node_id),
    .in_valid              (ring_in_valid),
    .in_data               (ring_in_data),
    .out_valid             (ring_out_valid),
    .out_data              (ring_out_data),
    .irq_enable            (irq_enable),
    .freeze                (freeze),
    .out_limit             (out_limit),
    .command_launch        (command_launch),
    .command_start         (command_start),
    .command_abort         (command_abort),
    .command_pending       (command_pending),
    .status_state          (status_state),
    .status_irq            (status_irq),
    .status_rejected       (status_rejected),
    .status_error_code     (status_error_code),
    .status_error_position (status_error_position),
    .status_counters       (status_counters)
  );

  cuero_command_crossing u_command_crossing (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .launch            (command_launch),
    .launch_start      (command_start),
    .launch_abort      (command_abort),
    .launch_out_limit  (out_limit),
    .launch_irq_enable (irq_enable),
    .pending           (command_pending),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .job_out_limit     (job_out_limit),
    .job_irq_enable    (job_irq_enable)
  );

  cuero_status_crossing u_status_crossing (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .core_state          (job_state),
    .core_irq            (irq),
    .core_rejected       (job_rejected),
    .core_error_code     (job_error_code),
    .core_error_position (job_error_position),
    .core_counters       (counters),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .freeze              (freeze),
    .ring_state          (status_state),
    .ring_irq            (status_irq),
    .ring_rejected       (status_rejected),
    .ring_error_code     (status_error_code),
    .ring_error_position (status_error_position),
    .ring_counters       (status_counters)
  );

  // ---------------------------------------------------------------------------
  // Fabric bus stage
  // ---------------------------------------------------------------------------

  cuero_fabric_stage u_fabric_stage (
    .clk      (fab_clk),
    .rst_n    (fabric_reset_n),
    .in_data  (fab_in_data),
    .in_ctrl  (fab_in_ctrl),
    .out_data (fab_out_data),
    .out_ctrl (fab_out_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The flow stitches the chains onto these ports
  assign scan_out = '0;

endmodule
