// =============================================================================
// cuero_lzd_tb_pkg.sv : testbench register map and constants
// =============================================================================

package cuero_lzd_tb_pkg;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0] REG_ID             = 10'h000;
  localparam logic [9:0] REG_CONTROL        = 10'h001;
  localparam logic [9:0] REG_CONFIG         = 10'h002;
  localparam logic [9:0] REG_OUT_LIMIT      = 10'h003;
  localparam logic [9:0] REG_STATUS         = 10'h004;
  localparam logic [9:0] REG_ERROR_POSITION = 10'h005;
  localparam logic [9:0] REG_OUT_BYTES      = 10'h006;
  localparam logic [9:0] REG_BUSY_CYCLES    = 10'h007;
  localparam logic [9:0] REG_COMMANDS       = 10'h008;
  localparam logic [9:0] REG_OUTPUT_STALLS  = 10'h009;
  localparam logic [9:0] REG_BANK_STALLS    = 10'h00A;
  localparam logic [9:0] REG_BLOCKS         = 10'h00B;
  localparam logic [9:0] REG_METAL_REVISION = 10'h00C;

  localparam logic [31:0] ID_VALUE       = 32'h4C5A_0110;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0003;
  localparam logic [31:0] CONFIG_MASK    = 32'h0000_0007;

  // Register fields
  localparam logic [31:0] CONTROL_START    = 32'h0000_0001;
  localparam logic [31:0] CONTROL_ABORT    = 32'h0000_0002;
  localparam logic [31:0] CONFIG_IRQ_DONE  = 32'h0000_0001;
  localparam logic [31:0] CONFIG_IRQ_ERROR = 32'h0000_0002;
  localparam logic [31:0] CONFIG_FREEZE    = 32'h0000_0004;
  localparam int          STATUS_IRQ       = 2;
  localparam int          STATUS_REJECTED  = 3;
  localparam int          STATUS_PENDING   = 8;

  // ===========================================================================
  // Job states
  // ===========================================================================

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_BUSY  = 2'd1;
  localparam logic [1:0] STATE_DONE  = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // ===========================================================================
  // Streams, source order and interrupt rules
  // ===========================================================================

  localparam int LIT = 0;
  localparam int CMD = 1;
  localparam int OFS = 2;

  // Parallel sends every stream at once. Serial sends a block stream after
  // stream. Lone waits for an idle slice before each block's commands. Ends
  // late holds each block's tlast beat on the literal stream, and then an
  // empty one on the offset stream, until the next block's commands are in
  // and the slice is idle. Streams sends the job's streams whole, one after
  // another, in the first block's order.
  localparam int ORDER_PARALLEL  = 0;
  localparam int ORDER_SERIAL    = 1;
  localparam int ORDER_LONE      = 2;
  localparam int ORDER_ENDS_LATE = 3;
  localparam int ORDER_STREAMS   = 4;

  localparam int IRQ_FREE  = 0;
  localparam int IRQ_LOW   = 1;
  localparam int IRQ_AFTER = 2;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic logic [47:0] ring_request(logic [3:0] node, logic write, logic [9:0] address,
                                               logic [31:0] data);
    return {node, 1'b0, write, address, data};
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      LIT:     return "literal";
      CMD:     return "command";
      default: return "offset";
    endcase
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      STATE_IDLE:  return "IDLE";
      STATE_BUSY:  return "BUSY";
      STATE_DONE:  return "DONE";
      default:     return "ERROR";
    endcase
  endfunction

endpackage
