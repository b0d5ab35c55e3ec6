// ============================================================================
// fp_fma_standin.sv  Behavioural FP32 FMA for interpolator unit tests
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

  localparam int STAGES = zclp_pkg::FMA_LATENCY;
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // The exact sum is formed in a 600-bit fixed-point word with its LSB at
  // 2^-300, then rounded to 24 bits, flushed below 2^-126 and saturated to
  // infinity from 2^128
  function automatic logic [31:0] fma_exact(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic        sx;
    logic        sy;
    logic        sz;
    logic [7:0]  ex;
    logic [7:0]  ey;
    logic [7:0]  ez;
    logic        x_nan;
    logic        y_nan;
    logic        z_nan;
    logic        x_inf;
    logic        y_inf;
    logic        z_inf;
    logic        x_zero;
    logic        y_zero;
    logic        z_zero;
    logic        sp;
    logic [599:0] p;
    logic [599:0] q;
    logic [599:0] r;
    logic        sr;
    int          top;
    logic [24:0] m;
    logic        guard;
    logic        sticky;
    int          e;

    sx = x[31];
    sy = y[31];
    sz = z[31];
    ex = x[30:23];
    ey = y[30:23];
    ez = z[30:23];
    x_nan  = (ex == 8'hFF) && (x[22:0] != 0);
    y_nan  = (ey == 8'hFF) && (y[22:0] != 0);
    z_nan  = (ez == 8'hFF) && (z[22:0] != 0);
    x_inf  = (ex == 8'hFF) && (x[22:0] == 0);
    y_inf  = (ey == 8'hFF) && (y[22:0] == 0);
    z_inf  = (ez == 8'hFF) && (z[22:0] == 0);
    x_zero = (ex == 8'h00);
    y_zero = (ey == 8'h00);
    z_zero = (ez == 8'h00);
    sp = sx ^ sy;

    if (x_nan || y_nan || z_nan) begin
      return QNAN;
    end
    if ((x_inf && y_zero) || (y_inf && x_zero)) begin
      return QNAN;
    end
    if (x_inf || y_inf) begin
      if (z_inf && (sz != sp)) begin
        return QNAN;
      end
      return {sp, 8'hFF, 23'd0};
    end
    if (z_inf) begin
      return {sz, 8'hFF, 23'd0};
    end

    p = '0;
    q = '0;
    if (!x_zero && !y_zero) begin
      p = 600'({1'b1, x[22:0]}) * 600'({1'b1, y[22:0]});
      p = p << (int'(ex) + int'(ey));
    end
    if (!z_zero) begin
      q = 600'({1'b1, z[22:0]}) << (int'(ez) + 150);
    end

    if (p == 0 && q == 0) begin
      return {sp & sz, 31'd0};
    end
    if (sp == sz) begin
      r  = p + q;
      sr = sp;
    end else if (p > q) begin
      r  = p - q;
      sr = sp;
    end else if (q > p) begin
      r  = q - p;
      sr = sz;
    end else begin
      return 32'd0;
    end

    top = 0;
    for (int i = 599; i >= 0; i--) begin
      if (r[i]) begin
        top = i;
        break;
      end
    end
    if (top < 24) begin
      return {sr, 31'd0};
    end

    m      = 25'(r >> (top - 23));
    guard  = r[top - 24];
    sticky = 1'b0;
    for (int i = 0; i < top - 24; i++) begin
      sticky = sticky | r[i];
    end
    if (guard && (sticky || m[0])) begin
      m = m + 25'd1;
    end
    if (m[24]) begin
      m   = m >> 1;
      top = top + 1;
    end

    // Value is 1.f * 2^(top - 300)
    e = top - 300 + 127;
    if (e < 1) begin
      return {sr, 31'd0};
    end
    if (e > 254) begin
      return {sr, 8'hFF, 23'd0};
    end
    return {sr, 8'(e), m[22:0]};
  endfunction

  logic        valid_pipe [STAGES];
  logic [31:0] data_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_pipe[s] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_pipe[s] <= valid_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_pipe[0] <= fma_exact(a, b, c);
    end else begin
      data_pipe[0] <= 32'hDEAD_BEEF;
    end
    for (int s = 1; s < STAGES; s++) begin
      data_pipe[s] <= data_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign result    = data_pipe[STAGES-1];

endmodule
