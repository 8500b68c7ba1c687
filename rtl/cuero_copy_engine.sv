// =============================================================================
// cuero_copy_engine.sv : merge loop, window and recent-line buffer
// =============================================================================

module cuero_copy_engine (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  job_clear,
  input  logic                  advance,

  // Stage 9 window selects
  input  logic [1:0]            order_row,
  input  logic [15:0][5:0]      order_near_index,

  // Stage 10 chunk and its decoded lane controls
  input  logic                  chunk_valid,
  input  logic [11:0]           chunk_line,
  input  logic                  completes_line,
  input  logic [15:0]           lane_active,
  input  logic [15:0]           lane_literal,
  input  logic [15:0]           lane_delta,
  input  logic [15:0]           lane_far,
  input  logic [15:0]           lane_first_line,
  input  logic [15:0][3:0]      lane_near_column,
  input  logic [3:0]            literal_rotate_first,
  input  logic [3:0]            literal_rotate_next,
  input  logic [15:0]           lane_next_literal,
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

  logic [63:0][7:0]  window;
  logic [15:0][7:0]  merged_lanes;
  logic              merge;
  logic              line_done;

  assign merge = advance & chunk_valid;
  assign line_done = merge & completes_line;

  // ---------------------------------------------------------------------------
  // Window selects, one cycle ahead
  // ---------------------------------------------------------------------------
  // The near bytes and the first line of the chunk at stage 9 are taken from
  // the window at the edge that moves the chunk to stage 10. A byte that the
  // same edge merges is marked and taken from the merged lanes instead, so
  // the merge loop selects among 16 bytes and not across the whole window.
  logic [15:0][7:0]  near_early;
  logic [15:0]       near_recent;
  logic [15:0][7:0]  line_early;
  logic [15:0]       line_recent;
  logic              early_clk;

  cuero_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      near_early[lane] <= window[order_near_index[lane]];
      near_recent[lane] <= chunk_valid & window_write[order_near_index[lane]];
      line_early[lane] <= window[16 * order_row + lane];
      line_recent[lane] <= chunk_valid & window_write[16 * order_row + lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  // Only a lane whose source byte the previous merge produced is on the merge
  // loop. Its byte is selected from the merged lanes and added to its delta
  // literal, while every other lane's byte is prepared beside the loop.
  logic [15:0][7:0]  literal_bytes;
  logic [15:0][7:0]  literal_first;
  logic [15:0][7:0]  literal_next;
  logic [15:0][7:0]  early_source;
  logic [15:0][7:0]  early_merge;
  logic [15:0][7:0]  loop_addend;
  logic [15:0]       loop_lane;
  logic [127:0]      completed_line;

  // Literal window turned for each command, lane l taking byte l - amount
  assign literal_first = 128'(({lit_window_data, lit_window_data} << {literal_rotate_first, 3'b000}) >> 128);
  assign literal_next = 128'(({lit_window_data, lit_window_data} << {literal_rotate_next, 3'b000}) >> 128);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      literal_bytes[lane] = lane_next_literal[lane] ? literal_next[lane] : literal_first[lane];
      early_source[lane] = lane_far[lane] ? far_data[lane] : near_early[lane];
      if (!lane_literal[lane]) begin
        early_merge[lane] = early_source[lane];
      end else if (lane_delta[lane]) begin
        early_merge[lane] = literal_bytes[lane] + early_source[lane];
      end else begin
        early_merge[lane] = literal_bytes[lane];
      end
      loop_lane[lane] = near_recent[lane] & ~lane_far[lane] & (~lane_literal[lane] | lane_delta[lane]);
      loop_addend[lane] = lane_literal[lane] ? literal_bytes[lane] : 8'h00;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (loop_lane[lane]) begin
        merge_data[lane] = merged_lanes[lane_near_column[lane]] + loop_addend[lane];
      end else begin
        merge_data[lane] = early_merge[lane];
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

  // The merged lanes hold the last merge for the selects of the next chunk
  always_ff @(posedge window_clk) begin
    merged_lanes <= merge_data;
  end

  // ---------------------------------------------------------------------------
  // Completed line
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_active[lane] && lane_first_line[lane]) begin
        completed_line[8 * lane +: 8] = merge_data[lane];
      end else if (line_recent[lane]) begin
        completed_line[8 * lane +: 8] = merged_lanes[lane];
      end else begin
        completed_line[8 * lane +: 8] = line_early[lane];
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
  logic [2:0]   count_if_write;
  logic [2:0]   count_if_held;
  logic [1:0]   head_entry;
  logic         head_from_recent;
  logic         head_enable;
  logic         head_clk;

  // The head loads entry count - 2 after a write with two or more lines
  // queued, and the completed line otherwise (a write of the last line, or a
  // line into an empty queue). Both choices follow from the count alone, so
  // the late queue write reaches only the clock gate and the count select.
  assign head_entry = 2'(queue_count - 3'd2);
  assign head_from_recent = queue_count >= 3'd2;
  assign head_enable = queue_write | (line_done & ~queue_valid);
  assign queue_valid = queue_count != 3'd0;
  assign queue_full = queue_count[2];

  assign count_if_write = line_done ? queue_count : queue_count - 3'd1;
  assign count_if_held = line_done ? queue_count + 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_write ? count_if_write : count_if_held;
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
