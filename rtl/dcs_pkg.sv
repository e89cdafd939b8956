// ============================================================================
// dcs_pkg.sv
// Sizes, formats and types of the scheduler
// ============================================================================

package dcs_pkg;

  // Sizes
  parameter int PENDING_ENTRIES = 6;
  parameter int CHANNELS        = 8;
  parameter int LANES           = 4;
  parameter int REGISTERS       = 16;
  parameter int RULES           = 16;

  // Slot kinds
  parameter logic [2:0] SLOT_RULE    = 3'd0;
  parameter logic [2:0] SLOT_REG     = 3'd1;
  parameter logic [2:0] SLOT_DECODE  = 3'd2;
  parameter logic [2:0] SLOT_BRANCH  = 3'd3;
  parameter logic [2:0] SLOT_HISTORY = 3'd4;

  // Host access travelling down the pipeline
  typedef struct packed {
    logic       valid;
    logic       write;
    logic [2:0] kind;
    logic [2:0] channel;
    logic [7:0] index;
    logic       half;
  } slot_t;

  // Pending window entry
  typedef struct packed {
    logic        valid;
    logic [31:0] time_stamp;
    logic [11:0] waveform;
    logic [15:0] phase;
    logic [11:0] amplitude;
    logic [3:0]  tag;
    logic        late;
  } entry_t;

  // Branch word fields
  parameter int WORD_OFFSET_LSB    = 0;
  parameter int WORD_WAVEFORM_LSB  = 16;
  parameter int WORD_PHASE_LSB     = 28;
  parameter int WORD_AMPLITUDE_LSB = 44;
  parameter int WORD_TAG_LSB       = 56;
  parameter int WORD_VALID_BIT     = 60;
  parameter int WORD_REWRITE_BIT   = 61;

  // Lane operations
  parameter logic [3:0] OP_NOP   = 4'd0;
  parameter logic [3:0] OP_PAR   = 4'd1;
  parameter logic [3:0] OP_POPC  = 4'd2;
  parameter logic [3:0] OP_MATCH = 4'd3;
  parameter logic [3:0] OP_ADD   = 4'd4;
  parameter logic [3:0] OP_INC   = 4'd5;
  parameter logic [3:0] OP_SHPAR = 4'd6;
  parameter logic [3:0] OP_XOR   = 4'd7;
  parameter logic [3:0] OP_CLR   = 4'd8;
  parameter logic [3:0] OP_LTU   = 4'd9;
  parameter logic [3:0] OP_QBIT  = 4'd10;
  parameter logic [3:0] OP_QSET  = 4'd11;

  // Operations that write their result back to the register file
  function automatic logic op_writes(input logic [3:0] op);
    return (op == OP_ADD)
         | (op == OP_INC)
         | (op == OP_SHPAR)
         | (op == OP_XOR)
         | (op == OP_CLR)
         | (op == OP_QSET);
  endfunction

endpackage
