// ============================================================================
// fct_gf_pkg.sv : GF(2^10) arithmetic for the RS(528,514) decoder
// ============================================================================

package fct_gf_pkg;

  localparam int GF_WIDTH = 10;
  localparam int GF_ORDER = 1023;

  // x^10 = x^3 + 1
  localparam logic [9:0] GF_REDUCE = 10'h009;

  typedef logic [GF_WIDTH-1:0] gf_t;

  // ==========================================================================
  // Constants
  // ==========================================================================

  function automatic gf_t gf_times_alpha(gf_t a);
    gf_t result;
    result = {a[8:0], 1'b0} ^ (a[9] ? GF_REDUCE : 10'h000);
    return result;
  endfunction

  // alpha^k, meant for elaboration-time constants only
  function automatic gf_t gf_alpha_pow(int k);
    gf_t value;
    int  steps;
    steps = k % GF_ORDER;
    if (steps < 0) begin
      steps = steps + GF_ORDER;
    end
    value = 10'h001;
    for (int i = 0; i < steps; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // General product. Operand a feeds the shifted copies, so b is the operand
  // that may arrive late: b passes one AND and a 10-input XOR tree.
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t                 shifted;
    logic [GF_WIDTH-1:0] column [GF_WIDTH];
    gf_t                 result;
    shifted = a;
    for (int i = 0; i < GF_WIDTH; i++) begin
      for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
        column[bit_index][i] = shifted[bit_index] & b[i];
      end
      shifted = gf_times_alpha(shifted);
    end
    for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
      result[bit_index] = ^column[bit_index];
    end
    return result;
  endfunction

  // Product with a constant c: every output bit is one balanced XOR tree
  function automatic gf_t gf_mul_const(gf_t a, gf_t c);
    gf_t                 basis;
    logic [GF_WIDTH-1:0] mask [GF_WIDTH];
    gf_t                 result;
    basis = c;
    for (int i = 0; i < GF_WIDTH; i++) begin
      for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
        mask[bit_index][i] = basis[bit_index];
      end
      basis = gf_times_alpha(basis);
    end
    for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
      result[bit_index] = ^(a & mask[bit_index]);
    end
    return result;
  endfunction

  // a * c + addend, one XOR tree per bit
  function automatic gf_t gf_mul_const_add(gf_t a, gf_t c, gf_t addend);
    gf_t                 basis;
    logic [GF_WIDTH-1:0] mask [GF_WIDTH];
    gf_t                 result;
    basis = c;
    for (int i = 0; i < GF_WIDTH; i++) begin
      for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
        mask[bit_index][i] = basis[bit_index];
      end
      basis = gf_times_alpha(basis);
    end
    for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
      result[bit_index] = ^{a & mask[bit_index], addend[bit_index]};
    end
    return result;
  endfunction

  // ==========================================================================
  // Linear maps
  // ==========================================================================

  // a^(2^k), the Frobenius map applied k times
  function automatic gf_t gf_frobenius(gf_t a, int k);
    gf_t                 basis;
    logic [GF_WIDTH-1:0] mask [GF_WIDTH];
    gf_t                 result;
    for (int i = 0; i < GF_WIDTH; i++) begin
      basis = gf_alpha_pow(i << k);
      for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
        mask[bit_index][i] = basis[bit_index];
      end
    end
    for (int bit_index = 0; bit_index < GF_WIDTH; bit_index++) begin
      result[bit_index] = ^(a & mask[bit_index]);
    end
    return result;
  endfunction

endpackage
