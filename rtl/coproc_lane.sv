// ============================================================================
// coproc_lane.sv
// Single lane of the result coprocessor
// ============================================================================

module coproc_lane
  import dcs_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [31:0] reg_value,
  input  logic [15:0] outcome,
  input  logic [4:0]  qubit,
  output logic [31:0] y,
  output logic        write
);

  // ==========================================================================
  // Shared terms
  // ==========================================================================

  logic [15:0] masked;
  logic [15:0] addend;
  logic [16:0] sum_low;
  logic [15:0] high_next;
  logic [31:0] sum;
  logic        below;
  logic        match;

  assign masked = outcome & reg_value[15:0];
  assign addend = (op == OP_INC) ? 16'd1 : outcome;
  assign below  = (reg_value[31:16] != 16'b0) | (outcome < reg_value[15:0]);
  assign match  = ((outcome ^ reg_value[15:0]) & reg_value[31:16]) == 16'b0;

  // The upper half is a carry-select incrementer. It takes the carry chain
  // through the top 16 bits off the EX path.
  assign sum_low   = {1'b0, reg_value[15:0]} + {1'b0, addend};
  assign high_next = reg_value[31:16] + 16'd1;
  assign sum       = {sum_low[16] ? high_next : reg_value[31:16], sum_low[15:0]};

  // ==========================================================================
  // Population count tree
  // ==========================================================================

  logic [1:0] pair  [8];
  logic [2:0] quad  [4];
  logic [3:0] octet [2];
  logic [4:0] ones;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, masked[2*i]} + {1'b0, masked[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    ones = {1'b0, octet[0]} + {1'b0, octet[1]};
  end

  // ==========================================================================
  // Operation select
  // ==========================================================================

  assign write = op_writes(op);

  always_comb begin
    case (op)
      OP_PAR:   y = {31'b0, ^masked};
      OP_POPC:  y = {27'b0, ones};
      OP_MATCH: y = {31'b0, match};
      OP_ADD:   y = sum;
      OP_INC:   y = sum;
      OP_SHPAR: y = {reg_value[30:0], ^outcome};
      OP_XOR:   y = reg_value ^ {16'b0, outcome};
      OP_CLR:   y = 32'b0;
      OP_LTU:   y = {31'b0, below};
      OP_QBIT:  y = {31'b0, reg_value[qubit]};
      OP_QSET:  y = reg_value | (32'b1 << qubit);
      default:  y = reg_value;
    endcase
  end

endmodule
