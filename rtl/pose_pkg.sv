// ==========================================================================
// pose_pkg.sv     Microinstruction format of the pose unit
// ==========================================================================

package pose_pkg;

  // ------------------------------------------------------------------------
  // Program entry points
  // ------------------------------------------------------------------------

  // Bit 6 of the program counter marks the homography programs, which a
  // frame start abandons.
  localparam logic [6:0] PC_IDLE = 7'd0;
  localparam logic [6:0] PC_INT  = 7'd1;
  localparam logic [6:0] PC_RST  = 7'd40;
  localparam logic [6:0] PC_TAU  = 7'd64;
  localparam logic [6:0] PC_HOM  = 7'd70;

  // ------------------------------------------------------------------------
  // Multiplier operands
  // ------------------------------------------------------------------------

  // Register file entries Q, T, U and V, then the reference entry R
  // (expanded) and entry i + 1 B (raw) straight from the track memory
  typedef enum logic [5:0] {
    S_ZERO,
    S_Q0, S_Q1, S_Q2, S_Q3,
    S_T0, S_T1, S_T2, S_T3,
    S_U0, S_U1, S_U2, S_U3,
    S_V0, S_V1, S_V2, S_V3,
    S_RW, S_RX, S_RY, S_RZ,
    S_BW, S_BX, S_BY, S_BZ,
    S_DX, S_DY, S_DZ,
    S_ORIGIN, S_LINE, S_STEP, S_WEIGHT_B, S_WEIGHT_A,
    S_FOCAL, S_INV_FOCAL,
    S_ONE, S_UNIT, S_THREE_HALVES, S_MINUS_HALF
  } source_t;

  // ------------------------------------------------------------------------
  // Adder and write-back
  // ------------------------------------------------------------------------

  // A product taken as zero is issued with zero operands
  typedef enum logic {
    PLUS,
    MINUS
  } sign_t;

  typedef enum logic [1:0] {
    NEW0,
    NEW1,
    ON0,
    ON1
  } chain_t;

  typedef enum logic [4:0] {
    D_NONE,
    D_Q0, D_Q1, D_Q2, D_Q3,
    D_T0, D_T1, D_T2, D_T3,
    D_U0, D_U1, D_U2, D_U3,
    D_V0, D_V1, D_V2, D_V3,
    D_H00, D_H01, D_H02,
    D_H10, D_H11, D_H12,
    D_H20, D_H21, D_H22,
    D_TAU
  } dest_t;

  // ------------------------------------------------------------------------
  // Track memory access
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    TRACK_IDLE,
    TRACK_READ,
    TRACK_WRITE
  } track_op_t;

  typedef enum logic [1:0] {
    AT_ENTRY,
    AT_NEXT,
    AT_REF,
    AT_SLOT
  } track_at_t;

  // ------------------------------------------------------------------------
  // Microinstruction
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic      hold;
    logic      last;
    logic      fin;
    track_op_t track_op;
    track_at_t track_at;
    logic      capture;
    source_t   a0;
    source_t   b0;
    source_t   a1;
    source_t   b1;
    logic      add;
    chain_t    chain;
    sign_t     sign0;
    sign_t     sign1;
    logic      doubled;
    dest_t     dest;
  } uop_t;

  localparam uop_t NOP = '0;

  // Two products summed, optionally onto an accumulator
  function automatic uop_t pair(source_t a0, source_t b0, source_t a1,
                                source_t b1, chain_t chain, sign_t sign0,
                                sign_t sign1, dest_t dest);
    uop_t u;
    u = NOP;
    u.a0 = a0;
    u.b0 = b0;
    u.a1 = a1;
    u.b1 = b1;
    u.add = 1'b1;
    u.chain = chain;
    u.sign0 = sign0;
    u.sign1 = sign1;
    u.dest = dest;
    return u;
  endfunction

  function automatic uop_t single(source_t a0, source_t b0, dest_t dest);
    return pair(a0, b0, S_ZERO, S_ZERO, NEW0, PLUS, PLUS, dest);
  endfunction

  function automatic uop_t clear(dest_t dest);
    return pair(S_ZERO, S_ZERO, S_ZERO, S_ZERO, NEW0, PLUS, PLUS, dest);
  endfunction

  function automatic uop_t twice(uop_t u);
    uop_t v;
    v = u;
    v.doubled = 1'b1;
    return v;
  endfunction

  function automatic uop_t track(uop_t u, track_op_t op, track_at_t at);
    uop_t v;
    v = u;
    v.track_op = op;
    v.track_at = at;
    return v;
  endfunction

  function automatic uop_t capture(uop_t u);
    uop_t v;
    v = u;
    v.capture = 1'b1;
    return v;
  endfunction

  function automatic uop_t last(uop_t u);
    uop_t v;
    v = u;
    v.last = 1'b1;
    return v;
  endfunction

  function automatic uop_t finish(uop_t u);
    uop_t v;
    v = u;
    v.fin = 1'b1;
    v.last = 1'b1;
    return v;
  endfunction

  function automatic uop_t hold();
    uop_t v;
    v = NOP;
    v.hold = 1'b1;
    return v;
  endfunction

endpackage
