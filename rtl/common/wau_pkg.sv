// Shared constants and the aggregate operations
package wau_pkg;

  localparam int NUM_CONTEXTS_DEFAULT = 12;

  // operation codes
  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;

  // identities
  localparam logic [63:0] ID_SUM = 64'h0000_0000_0000_0000;
  localparam logic [63:0] ID_MIN = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] ID_MAX = 64'h8000_0000_0000_0000;

  // tree geometry
  localparam int ROWS_MAX = 4096;
  localparam int LEVELS = 6;
  localparam logic [8:0] LEVEL_BASE [LEVELS] = '{9'd0, 9'd256, 9'd320, 9'd336, 9'd340, 9'd341};

  function automatic logic [63:0] identity(input logic [1:0] op);
    case (op)
      OP_MIN:  return ID_MIN;
      OP_MAX:  return ID_MAX;
      default: return ID_SUM;
    endcase
  endfunction

  // SUM wraps modulo 2^64; MIN and MAX compare as signed values
  function automatic logic [63:0] combine(input logic [1:0] op, input logic [63:0] a, input logic [63:0] b);
    logic a_less;
    a_less = $signed(a) < $signed(b);
    case (op)
      OP_MIN:  return a_less ? a : b;
      OP_MAX:  return a_less ? b : a;
      default: return a + b;
    endcase
  endfunction

endpackage
