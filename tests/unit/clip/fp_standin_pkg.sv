// ============================================================================
// fp_standin_pkg.sv  Exact FP32 FMA and divide functions for tests
// ============================================================================

package clip_fp_standin;

  localparam int W = 448;

  function automatic logic [31:0] round32(input logic sign, input logic [W-1:0] mag,
                                          input int exponent, input logic sticky);
    int          msb;
    int          shift;
    int          result_exp;
    logic [W-1:0] q;
    logic [W-1:0] rem;
    logic [W-1:0] half;
    logic        up;
    msb = -1;
    for (int i = 0; i < W; i++) begin
      if (mag[i]) begin
        msb = i;
      end
    end
    if (msb < 0) begin
      return {sign, 31'd0};
    end
    shift = msb - 23;
    if (shift > 0) begin
      q    = mag >> shift;
      rem  = mag - (q << shift);
      half = {{(W - 1){1'b0}}, 1'b1} << (shift - 1);
      up   = (rem > half) || ((rem == half) && (sticky || q[0]));
    end else begin
      q  = mag << (-shift);
      up = 1'b0;
    end
    q = q + {{(W - 1){1'b0}}, up};
    if (q[24]) begin
      q     = q >> 1;
      shift = shift + 1;
    end
    result_exp = exponent + shift + 23;
    if (result_exp < -126) begin
      return {sign, 31'd0};
    end
    if (result_exp > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(result_exp + 127), q[22:0]};
  endfunction

  function automatic logic [31:0] fma32(input logic [31:0] a, input logic [31:0] b,
                                        input logic [31:0] c);
    logic a_zero, b_zero, c_zero, a_inf, b_inf, c_inf, a_nan, b_nan, c_nan;
    logic sp;
    logic [W-1:0] mp;
    logic [W-1:0] mc;
    logic [W-1:0] sum;
    logic         sign;
    int ep;
    int ec;
    int emin;
    a_zero = (a[30:23] == 0);
    b_zero = (b[30:23] == 0);
    c_zero = (c[30:23] == 0);
    a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    c_inf  = (c[30:23] == 8'hFF) && (c[22:0] == 0);
    a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    c_nan  = (c[30:23] == 8'hFF) && (c[22:0] != 0);
    sp     = a[31] ^ b[31];
    if (a_nan || b_nan || c_nan) begin
      return 32'h7FC00000;
    end
    if (a_inf || b_inf) begin
      if (a_zero || b_zero) begin
        return 32'h7FC00000;
      end
      if (c_inf && (c[31] != sp)) begin
        return 32'h7FC00000;
      end
      return {sp, 8'hFF, 23'd0};
    end
    if (c_inf) begin
      return {c[31], 8'hFF, 23'd0};
    end
    if (a_zero || b_zero) begin
      if (c_zero) begin
        return {sp & c[31], 31'd0};
      end
      return c;
    end
    mp = W'({1'b1, a[22:0]}) * W'({1'b1, b[22:0]});
    ep = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (c_zero) begin
      return round32(sp, mp, ep, 1'b0);
    end
    mc   = W'({1'b1, c[22:0]});
    ec   = int'(c[30:23]) - 150;
    emin = (ep < ec) ? ep : ec;
    mp   = mp << (ep - emin);
    mc   = mc << (ec - emin);
    if (sp == c[31]) begin
      sum  = mp + mc;
      sign = sp;
    end else if (mp >= mc) begin
      sum  = mp - mc;
      sign = sp;
    end else begin
      sum  = mc - mp;
      sign = c[31];
    end
    if (sum == 0) begin
      return 32'd0;
    end
    return round32(sign, sum, emin, 1'b0);
  endfunction

  function automatic logic [31:0] div32(input logic [31:0] a, input logic [31:0] b);
    logic a_zero, b_zero, a_inf, b_inf, a_nan, b_nan, s;
    logic [W-1:0] num;
    logic [W-1:0] den;
    logic [W-1:0] q;
    logic [W-1:0] r;
    a_zero = (a[30:23] == 0);
    b_zero = (b[30:23] == 0);
    a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    s      = a[31] ^ b[31];
    if (a_nan || b_nan || (a_zero && b_zero) || (a_inf && b_inf)) begin
      return 32'h7FC00000;
    end
    if (a_inf || b_zero) begin
      return {s, 8'hFF, 23'd0};
    end
    if (b_inf || a_zero) begin
      return {s, 31'd0};
    end
    num = W'({1'b1, a[22:0]}) << 60;
    den = W'({1'b1, b[22:0]});
    q   = num / den;
    r   = num - q * den;
    return round32(s, q, int'(a[30:23]) - int'(b[30:23]) - 60, r != 0);
  endfunction

endpackage
