// =============================================================================
// cuero_forward_align.sv : line forward, order, rotate and lane decode
// =============================================================================

module cuero_forward_align
  import cuero_datapath_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  job_clear,
  input  logic                  advance,

  // First source line at stage 7
  input  logic [11:0]           read_far_line,

  // Wing select registers (stage 8)
  input  logic                  select_valid,
  input  chunk_t                select_chunk,
  input  logic [127:0]          west_line,
  input  logic [127:0]          east_line,

  // Recent-line buffer
  input  logic [7:0]            recent_valid,
  input  logic [7:0][11:0]      recent_tag,
  input  logic [7:0][127:0]     recent_data,

  // Forward register (stage 9)
  output logic                  order_valid,
  output logic                  order_end,
  output logic [4:0]            order_literal_total,
  output logic [1:0]            order_row,
  output logic [15:0][5:0]      order_near_index,

  // Aligned source register (stage 10)
  output logic                  align_valid,
  output logic                  align_end,
  output logic [11:0]           align_line,
  output logic [4:0]            align_literal_total,
  output logic                  align_completes_line,
  output logic [15:0]           lane_active,
  output logic [15:0]           lane_literal,
  output logic [15:0]           lane_delta,
  output logic [15:0]           lane_far,
  output logic [15:0]           lane_first_line,
  output logic [15:0][3:0]      lane_near_column,
  output logic [3:0]            literal_rotate_first,
  output logic [3:0]            literal_rotate_next,
  output logic [15:0]           lane_next_literal,
  output logic [63:0]           window_write,
  output logic [15:0][7:0]      far_data
);

  // ---------------------------------------------------------------------------
  // Recent-line hits (cycle 8)
  // ---------------------------------------------------------------------------
  // The tags are compared while the chunk is at stage 7, against the buffer
  // as the same edge leaves it: shifted by one entry when that edge merges a
  // chunk that completes a line. The stage-8 chunk and the buffer both change
  // only on advance, so the hits stay exact while the pipeline is held.
  logic [11:0]  read_second_line;
  logic         line_completing;
  logic [7:0]   first_now;
  logic [7:0]   second_now;
  logic [7:0]   first_hit;
  logic [7:0]   second_hit;

  assign read_second_line = read_far_line + 12'd1;
  assign line_completing = align_valid & ~align_end & align_completes_line;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      first_now[entry] = recent_valid[entry] & (recent_tag[entry] == read_far_line);
      second_now[entry] = recent_valid[entry] & (recent_tag[entry] == read_second_line);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (line_completing) begin
        first_hit <= {first_now[6:0], align_line == read_far_line};
        second_hit <= {second_now[6:0], align_line == read_second_line};
      end else begin
        first_hit <= first_now;
        second_hit <= second_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order and forward (cycle 9)
  // ---------------------------------------------------------------------------
  logic [127:0] first_bank_line;
  logic [127:0] second_bank_line;
  logic [127:0] first_line;
  logic [127:0] second_line;
  logic [15:0][7:0] source_line;

  assign first_bank_line = select_chunk.far_source[4] ? east_line : west_line;
  assign second_bank_line = select_chunk.far_source[4] ? west_line : east_line;

  // A line still in the recent-line buffer may be missing or stale in its bank
  always_comb begin
    first_line = first_bank_line;
    second_line = second_bank_line;
    for (int entry = 0; entry < 8; entry++) begin
      if (first_hit[entry]) begin
        first_line = recent_data[entry];
      end
      if (second_hit[entry]) begin
        second_line = recent_data[entry];
      end
    end
  end

  // Source bytes by source lane: lanes from the start lane on are in the first line
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (4'(lane) >= select_chunk.far_source[3:0]) begin
        source_line[lane] = first_line[8 * lane +: 8];
      end else begin
        source_line[lane] = second_line[8 * lane +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Near index (cycle 9)
  // ---------------------------------------------------------------------------
  // The window index of each lane's near source is decoded a stage ahead of
  // the other lane controls, so the copy engine can select the window bytes
  // at the edge that moves the chunk to the merge.
  logic [15:0][3:0] select_byte;
  logic [15:0][3:0] select_pattern;
  logic [15:0][5:0] near_index;
  logic [15:0]      select_first_literal;
  logic [15:0]      select_first_match;
  logic [15:0]      select_middle;
  logic [3:0]       select_period;

  assign select_period = select_chunk.replicate ? select_chunk.match_period : 4'd1;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      select_byte[lane] = 4'(lane) - select_chunk.position[3:0];
      select_first_literal[lane] = 5'(select_byte[lane]) < select_chunk.literal_end;
      select_first_match[lane] = ~select_first_literal[lane]
                               & (5'(select_byte[lane]) < select_chunk.match_end);
      select_middle[lane] = select_first_match[lane]
                          | (~select_first_literal[lane]
                           & (5'(select_byte[lane]) < select_chunk.next_literal_end));
      if (select_first_match[lane] && select_chunk.replicate) begin
        select_pattern[lane] = select_byte[lane] % select_period;
      end else begin
        select_pattern[lane] = select_byte[lane];
      end
      if (select_first_literal[lane]) begin
        near_index[lane] = select_chunk.first_base + 6'(select_byte[lane]);
      end else if (select_middle[lane]) begin
        near_index[lane] = select_chunk.middle_base + 6'(select_pattern[lane]);
      end else begin
        near_index[lane] = select_chunk.next_base + 6'(select_byte[lane]);
      end
    end
  end

  // Stage 9 keeps what the lane decode and the rotation need
  typedef struct packed {
    logic        is_end;
    logic [15:0] position;
    logic [4:0]  length;
    logic [4:0]  literal_end;
    logic [4:0]  match_end;
    logic [4:0]  next_literal_end;
    logic [4:0]  literal_total;
    logic        first_delta;
    logic        next_delta;
    logic        far_read;
    logic [3:0]  far_parts;
    logic [3:0]  far_rotate;
    logic [4:0]  zero_count;
    logic        completes_line;
  } order_t;

  order_t           order_chunk;
  logic [15:0][7:0] order_data;
  logic             order_field_clk;
  logic             order_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      order_valid <= 1'b0;
      align_valid <= 1'b0;
    end else if (advance) begin
      order_valid <= select_valid;
      align_valid <= order_valid;
    end
  end

  cuero_clock_gate u_order_field_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (order_field_clk)
  );

  cuero_clock_gate u_order_data_gate (
    .clk         (clk),
    .enable      (advance & select_valid & select_chunk.far_read),
    .test_enable (scan_en),
    .gated_clk   (order_data_clk)
  );

  always_ff @(posedge order_field_clk) begin
    order_chunk.is_end <= select_chunk.is_end;
    order_chunk.position <= select_chunk.position;
    order_chunk.length <= select_chunk.length;
    order_chunk.literal_end <= select_chunk.literal_end;
    order_chunk.match_end <= select_chunk.match_end;
    order_chunk.next_literal_end <= select_chunk.next_literal_end;
    order_chunk.literal_total <= select_chunk.literal_total;
    order_chunk.first_delta <= select_chunk.first_delta;
    order_chunk.next_delta <= select_chunk.next_delta;
    order_chunk.far_read <= select_chunk.far_read;
    order_chunk.far_parts <= select_chunk.far_parts;
    order_chunk.far_rotate <= select_chunk.far_rotate;
    order_chunk.zero_count <= select_chunk.zero_count;
    order_chunk.completes_line <= select_chunk.completes_line;
    order_near_index <= near_index;
  end

  assign order_end = order_chunk.is_end;
  assign order_literal_total = order_chunk.literal_total;
  assign order_row = order_chunk.position[5:4];

  always_ff @(posedge order_data_clk) begin
    order_data <= source_line;
  end

  // ---------------------------------------------------------------------------
  // Lane decode (cycle 10)
  // ---------------------------------------------------------------------------
  // Lane l carries the chunk byte j = l - position modulo 16. The second
  // command's literals follow the first command's in the literal window, so
  // each command's literals are the window turned by its own amount.
  logic [15:0][3:0] chunk_byte;
  logic [15:0]      active;
  logic [15:0]      in_first_literal;
  logic [15:0]      in_first_match;
  logic [15:0]      in_next_literal;
  logic [15:0]      in_next_match;
  logic [15:0]      literal;
  logic [15:0]      delta;
  logic [15:0]      far;
  logic [15:0]      first_row;
  logic [15:0][1:0] window_row;
  logic [63:0]      row_write;
  logic [3:0]       start_lane;
  logic [3:0]       literal_gap;

  assign start_lane = order_chunk.position[3:0];
  assign literal_gap = 4'(order_chunk.match_end - order_chunk.literal_end);

  always_comb begin
    row_write = '0;
    for (int lane = 0; lane < 16; lane++) begin
      chunk_byte[lane] = 4'(lane) - start_lane;
      active[lane] = 5'(chunk_byte[lane]) < order_chunk.length;
      in_first_literal[lane] = 5'(chunk_byte[lane]) < order_chunk.literal_end;
      in_first_match[lane] = ~in_first_literal[lane] & (5'(chunk_byte[lane]) < order_chunk.match_end);
      in_next_literal[lane] = ~in_first_literal[lane]
                            & ~in_first_match[lane]
                            & (5'(chunk_byte[lane]) < order_chunk.next_literal_end);
      in_next_match[lane] = active[lane]
                          & ~in_first_literal[lane]
                          & ~in_first_match[lane]
                          & ~in_next_literal[lane];
      literal[lane] = in_first_literal[lane] | in_next_literal[lane];
      delta[lane] = (in_first_literal[lane] & order_chunk.first_delta)
                  | (in_next_literal[lane] & order_chunk.next_delta);
      far[lane] = order_chunk.far_read
                & ((in_first_literal[lane] & order_chunk.far_parts[0])
                 | (in_first_match[lane] & order_chunk.far_parts[1])
                 | (in_next_literal[lane] & order_chunk.far_parts[2])
                 | (in_next_match[lane] & order_chunk.far_parts[3]));
      first_row[lane] = 4'(lane) >= start_lane;
      window_row[lane] = order_chunk.position[5:4] + {1'b0, ~first_row[lane]};
      row_write[16 * window_row[lane] + lane] = active[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Rotate and zero (cycle 10)
  // ---------------------------------------------------------------------------
  logic [15:0][7:0] aligned;
  logic [15:0][3:0] source_lane;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      source_lane[lane] = 4'(lane) - order_chunk.far_rotate;
      if (5'(chunk_byte[lane]) < order_chunk.zero_count) begin
        aligned[lane] = 8'h00;
      end else begin
        aligned[lane] = order_data[source_lane[lane]];
      end
    end
  end

  logic align_field_clk;
  logic align_data_clk;

  cuero_clock_gate u_align_field_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (align_field_clk)
  );

  cuero_clock_gate u_align_data_gate (
    .clk         (clk),
    .enable      (advance & order_valid & order_chunk.far_read),
    .test_enable (scan_en),
    .gated_clk   (align_data_clk)
  );

  always_ff @(posedge align_field_clk) begin
    align_end <= order_chunk.is_end;
    align_line <= order_chunk.position[15:4];
    align_literal_total <= order_chunk.literal_total;
    align_completes_line <= order_chunk.completes_line;
    lane_active <= active;
    lane_literal <= literal;
    lane_delta <= delta;
    lane_far <= far;
    literal_rotate_first <= start_lane;
    literal_rotate_next <= start_lane + literal_gap;
    lane_next_literal <= in_next_literal;
    lane_first_line <= first_row;
    for (int lane = 0; lane < 16; lane++) begin
      lane_near_column[lane] <= order_near_index[lane][3:0];
    end
    window_write <= row_write;
  end

  always_ff @(posedge align_data_clk) begin
    far_data <= aligned;
  end

endmodule
