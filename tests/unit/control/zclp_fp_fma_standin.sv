// ============================================================================
// zclp_fp_fma_standin.sv  Behavioral FP32 FMA for the unit benches
// ============================================================================

module zclp_fp_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam int          W    = 640;

  // Exact sum on a wide integer grid, then one rounding to nearest even
  function automatic logic [31:0] fma_exact(input logic [31:0] fa, input logic [31:0] fb,
                                            input logic [31:0] fc);
    logic          sa, sb, sc, sp, sr;
    logic          a_nan, b_nan, c_nan, a_inf, b_inf, c_inf, a_zero, b_zero, c_zero;
    logic [23:0]   ma, mb, mc;
    int            ea, eb, ec, ep, base, msb, shift, exponent;
    logic [W-1:0]  x, y, mag, rem, half, q;
    sa = fa[31]; sb = fb[31]; sc = fc[31];
    sp = sa ^ sb;
    a_nan  = (fa[30:23] == 8'hFF) && (fa[22:0] != 0);
    b_nan  = (fb[30:23] == 8'hFF) && (fb[22:0] != 0);
    c_nan  = (fc[30:23] == 8'hFF) && (fc[22:0] != 0);
    a_inf  = (fa[30:23] == 8'hFF) && (fa[22:0] == 0);
    b_inf  = (fb[30:23] == 8'hFF) && (fb[22:0] == 0);
    c_inf  = (fc[30:23] == 8'hFF) && (fc[22:0] == 0);
    a_zero = (fa[30:23] == 8'h00);
    b_zero = (fb[30:23] == 8'h00);
    c_zero = (fc[30:23] == 8'h00);
    if (a_nan || b_nan || c_nan) return QNAN;
    if ((a_inf && b_zero) || (a_zero && b_inf)) return QNAN;
    if (a_inf || b_inf) begin
      if (c_inf && (sc != sp)) return QNAN;
      return {sp, 8'hFF, 23'd0};
    end
    if (c_inf) return {sc, 8'hFF, 23'd0};
    if ((a_zero || b_zero) && c_zero) return {sp & sc, 31'd0};
    if (a_zero || b_zero) return fc;
    ma = {1'b1, fa[22:0]};
    mb = {1'b1, fb[22:0]};
    mc = {1'b1, fc[22:0]};
    ea = int'(fa[30:23]) - 150;
    eb = int'(fb[30:23]) - 150;
    ec = int'(fc[30:23]) - 150;
    ep = ea + eb;
    x = W'(ma) * W'(mb);
    if (c_zero) begin
      y = '0;
      base = ep;
    end else begin
      y = W'(mc);
      base = (ep < ec) ? ep : ec;
      x = x << (ep - base);
      y = y << (ec - base);
    end
    if (c_zero || (sp == sc)) begin
      mag = x + y;
      sr  = sp;
    end else if (x > y) begin
      mag = x - y;
      sr  = sp;
    end else if (y > x) begin
      mag = y - x;
      sr  = sc;
    end else begin
      return 32'd0;
    end
    msb = 0;
    for (int i = 0; i < W; i++) begin
      if (mag[i]) msb = i;
    end
    exponent = msb + base;
    if (msb > 23) begin
      shift = msb - 23;
      q     = mag >> shift;
      rem   = mag & ((W'(1) << shift) - W'(1));
      half  = W'(1) << (shift - 1);
      if ((rem > half) || ((rem == half) && q[0])) begin
        q = q + W'(1);
      end
      if (q[24]) begin
        q = q >> 1;
        exponent = exponent + 1;
      end
    end else begin
      q = mag << (23 - msb);
    end
    if (exponent < -126) return {sr, 31'd0};
    if (exponent > 127) return {sr, 8'hFF, 23'd0};
    return {sr, 8'(exponent + 127), q[22:0]};
  endfunction

  logic        valid_pipe  [4];
  logic [31:0] result_pipe [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) valid_pipe[i] <= 1'b0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int i = 1; i < 4; i++) valid_pipe[i] <= valid_pipe[i-1];
    end
    result_pipe[0] <= fma_exact(a, b, c);
    for (int i = 1; i < 4; i++) result_pipe[i] <= result_pipe[i-1];
  end

  assign out_valid = valid_pipe[3];
  assign result    = result_pipe[3];

endmodule
