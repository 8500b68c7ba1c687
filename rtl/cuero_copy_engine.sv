// =============================================================================
// cuero_copy_engine.sv : merge loop, window and recent-line buffer
// =============================================================================

module cuero_copy_engine (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  job_clear,
  input  logic                  advance,

  // Stage 10 chunk and its decoded lane controls
  input  logic                  chunk_valid,
  input  logic [11:0]           chunk_line,
  input  logic                  completes_line,
  input  logic [15:0]           lane_active,
  input  logic [15:0]           lane_literal,
  input  logic [15:0]           lane_delta,
  input  logic [15:0]           lane_far,
  input  logic [15:0]           lane_first_line,
  input  logic [15:0][5:0]      lane_near_index,
  input  logic [15:0][3:0]      lane_literal_index,
  input  logic [63:0]           window_write,
  input  logic [15:0][7:0]      far_data,

  // Literal window
  input  logic [127:0]          lit_window_data,

  // Merged bytes by lane
  output logic [15:0][7:0]      merge_data,

  // Recent-line buffer
  output logic [7:0]            recent_valid,
  output logic [7:0][11:0]      recent_tag,
  output logic [7:0][127:0]     recent_data,

  // Write queue head
  output logic                  queue_valid,
  output logic                  queue_full,
  output logic [11:0]           queue_tag,
  output logic [127:0]          queue_data,
  input  logic                  queue_write
);

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  logic [63:0][7:0]  window;
  logic [15:0][7:0]  literal_bytes;
  logic [15:0][7:0]  source_bytes;
  logic [15:0][7:0]  near_bytes;
  logic [127:0]      completed_line;
  logic [1:0]        first_row;
  logic              merge;
  logic              line_done;

  assign merge = advance & chunk_valid;
  assign line_done = merge & completes_line;
  assign first_row = chunk_line[1:0];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      literal_bytes[lane] = lit_window_data[8 * lane_literal_index[lane] +: 8];
      near_bytes[lane] = window[lane_near_index[lane]];
      source_bytes[lane] = lane_far[lane] ? far_data[lane] : near_bytes[lane];
      if (!lane_literal[lane]) begin
        merge_data[lane] = source_bytes[lane];
      end else if (lane_delta[lane]) begin
        merge_data[lane] = literal_bytes[lane] + source_bytes[lane];
      end else begin
        merge_data[lane] = literal_bytes[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window, newest 64 bytes by position modulo 64
  // ---------------------------------------------------------------------------
  logic window_enable;
  logic window_clk;

  assign window_enable = merge | job_clear;

  cuero_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // The window reads zero before the job start, which delta literals need
  always_ff @(posedge window_clk) begin
    for (int index = 0; index < 64; index++) begin
      if (job_clear) begin
        window[index] <= 8'h00;
      end else if (window_write[index]) begin
        window[index] <= merge_data[index % 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completed line
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_active[lane] && lane_first_line[lane]) begin
        completed_line[8 * lane +: 8] = merge_data[lane];
      end else begin
        completed_line[8 * lane +: 8] = window[16 * first_row + lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recent-line buffer, entry 0 newest
  // ---------------------------------------------------------------------------
  logic recent_clk;

  cuero_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (line_done),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_data[0] <= completed_line;
    recent_tag[0] <= chunk_line;
    for (int entry = 1; entry < 8; entry++) begin
      recent_data[entry] <= recent_data[entry - 1];
      recent_tag[entry] <= recent_tag[entry - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      recent_valid <= '0;
    end else if (line_done) begin
      recent_valid <= {recent_valid[6:0], 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // The unwritten lines are always the newest entries of the recent-line
  // buffer, so the queue is a count and its head is entry count - 1. The
  // oldest entry leaves only when eight newer lines exist, and at most four
  // of them are unwritten. The head is copied into its own register, which
  // drives the write data of all sixteen banks.
  logic [2:0]   queue_count;
  logic [2:0]   head_remaining;
  logic [1:0]   head_entry;
  logic         head_from_merge;
  logic         head_from_recent;
  logic         head_enable;
  logic         head_clk;

  // The head entry after a write is chosen from the count alone, so the late
  // queue write only selects between it and the completed line
  assign head_remaining = queue_count - 3'(queue_write);
  assign head_entry = 2'(queue_count - 3'd2);
  assign head_from_merge = head_remaining == 3'd0;
  assign head_from_recent = queue_write & (queue_count >= 3'd2);
  assign head_enable = queue_write | (line_done & head_from_merge);
  assign queue_valid = queue_count != 3'd0;
  assign queue_full = queue_count[2];

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(line_done) - 3'(queue_write);
    end
  end

  cuero_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_recent) begin
      queue_data <= recent_data[head_entry];
      queue_tag <= recent_tag[head_entry];
    end else begin
      queue_data <= completed_line;
      queue_tag <= chunk_line;
    end
  end

endmodule
