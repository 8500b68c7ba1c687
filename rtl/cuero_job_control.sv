// =============================================================================
// cuero_job_control.sv : job states, start, abort, status and interrupt
// =============================================================================

module cuero_job_control
  import cuero_datapath_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Job commands
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [1:0]   job_irq_enable,

  // Pipeline
  input  logic         buffers_empty,
  input  logic         end_issued,
  input  logic [3:0]   end_code,
  input  logic [31:0]  end_position,
  input  logic         last_handshake,
  output logic         job_begin,
  output logic         job_clear,
  output logic         abort_request,

  // Periphery
  output logic         stream_enable,
  output logic         job_flush,
  output logic [1:0]   job_state,
  output logic         job_rejected,
  output logic [3:0]   job_error_code,
  output logic [31:0]  job_error_position,
  output logic         irq
);

  logic [1:0]  state;
  logic        abort_pending;
  logic [1:0]  irq_enable;
  logic        busy;
  logic        idle_or_done;
  logic        abort_now;
  logic        job_finish;
  logic        abort_seen;
  logic        finish_clear;
  logic        end_reached;

  assign busy = state == JOB_BUSY;
  assign idle_or_done = (state == JOB_IDLE) || (state == JOB_DONE);

  // ABORT wins over a START in the same cycle
  assign job_begin = job_start & ~job_abort & idle_or_done;
  assign abort_now = job_abort & ((state == JOB_DONE) || (state == JOB_ERROR));
  assign job_finish = busy & last_handshake;
  assign job_clear = job_begin | abort_now | finish_clear;

  // START keeps the buffers, block FIFOs and keep errors, because beats taken
  // after the last block belong to the next job. Buffers that hold nothing are
  // still emptied, so that such a job starts at the first buffer word, where
  // the literal prefetch keeps up with 16-byte takes from the start.
  assign job_flush = abort_now | finish_clear | (job_begin & buffers_empty);

  // An ABORT that arrives with the out_tlast handshake still finds BUSY
  assign abort_seen = abort_pending | job_abort;

  // The slice is emptied in the cycle after the out_tlast handshake of an
  // aborted job, so that out_tready reaches only the packer and this flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_clear <= 1'b0;
    end else begin
      finish_clear <= job_finish & abort_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= JOB_IDLE;
    end else if (job_begin) begin
      state <= JOB_BUSY;
    end else if (abort_now) begin
      state <= JOB_IDLE;
    end else if (job_finish) begin
      if (abort_seen) begin
        state <= JOB_IDLE;
      end else if (job_error_code != ERROR_NONE) begin
        state <= JOB_ERROR;
      end else begin
        state <= JOB_DONE;
      end
    end
  end

  // The streams stay open until the end token issues, because the commands
  // ahead of a failing one may still wait for their literals
  always_ff @(posedge clk) begin
    if (!rst_n || job_begin) begin
      end_reached <= 1'b0;
    end else if (busy && end_issued) begin
      end_reached <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin || job_clear) begin
      abort_pending <= 1'b0;
    end else if (busy && job_abort) begin
      abort_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 2'b00;
    end else if (job_begin) begin
      irq_enable <= job_irq_enable;
    end
  end

  // A START in BUSY or ERROR leaves the job alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_rejected <= 1'b0;
    end else if (job_begin) begin
      job_rejected <= 1'b0;
    end else if (job_start && !job_abort && !idle_or_done) begin
      job_rejected <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Error status
  // ---------------------------------------------------------------------------
  // The end report is registered before the capture, which keeps the
  // planner's issue decision off the status registers. The out_tlast beat
  // follows the end token by several stages, so the status is set in time.
  logic         report_valid;
  logic [3:0]   report_code;
  logic [31:0]  report_position;

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= busy & end_issued;
    end
  end

  always_ff @(posedge clk) begin
    report_code <= end_code;
    report_position <= end_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin) begin
      job_error_code <= ERROR_NONE;
      job_error_position <= 32'd0;
    end else if (busy && report_valid && report_code != ERROR_NONE && job_error_code == ERROR_NONE) begin
      job_error_code <= report_code;
      job_error_position <= report_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ((state == JOB_DONE) & irq_enable[0]) | ((state == JOB_ERROR) & irq_enable[1]);
    end
  end

  assign abort_request = busy & abort_pending;
  assign stream_enable = busy & ~abort_pending & ~end_reached;
  assign job_state = state;

endmodule
