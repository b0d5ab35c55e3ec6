// ============================================================================
// zclp_fp_fma.sv  Pipelined FP32 fused multiply-add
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

  // ------------------------------------------------------------ stage 1
  // Decode with subnormals read as zero, split the product into three
  // 24x8 parts, and find the addend's alignment against the product.
  logic        a_sign;
  logic        b_sign;
  logic        c_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [23:0] c_man;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign c_sign = c[31];
  assign a_exp  = a[30:23];
  assign b_exp  = b[30:23];
  assign c_exp  = c[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign c_zero = (c_exp == 8'd0);
  assign a_inf  = (a_exp == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf  = (b_exp == 8'hFF) & (b[22:0] == 23'd0);
  assign c_inf  = (c_exp == 8'hFF) & (c[22:0] == 23'd0);
  assign a_nan  = (a_exp == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b_exp == 8'hFF) & (b[22:0] != 23'd0);
  assign c_nan  = (c_exp == 8'hFF) & (c[22:0] != 23'd0);
  assign a_man  = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_man  = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_man  = c_zero ? 24'd0 : {1'b1, c[22:0]};

  logic        prod_sign;
  logic        prod_zero;
  logic        prod_inf;
  logic [9:0]  exp_sum;
  logic signed [10:0] c_right;
  logic [6:0]  c_shift;
  logic        c_dominant;

  assign prod_sign = a_sign ^ b_sign;
  assign prod_zero = a_zero | b_zero;
  assign prod_inf  = a_inf | b_inf;
  assign exp_sum   = {2'b00, a_exp} + {2'b00, b_exp};

  // The addend's LSB sits at window bit (c_exp - exp_sum + 150); window
  // bit 50 is the highest place that keeps all of it inside 74 bits, so it
  // is shifted right from there by exp_sum - c_exp - 100.
  assign c_right    = $signed({1'b0, exp_sum}) - $signed({3'b000, c_exp}) - 11'sd100;
  assign c_dominant = ~c_zero & (c_right < 0);
  assign c_shift    = (c_right < 0) ? 7'd0 : ((c_right > 11'sd97) ? 7'd98 : c_right[6:0]);

  // Special results
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special       = 1'b1;
    special_value = QNAN;
    if (a_nan | b_nan | c_nan) begin
      special_value = QNAN;
    end else if (prod_inf & prod_zero) begin
      special_value = QNAN;
    end else if (prod_inf & c_inf & (prod_sign != c_sign)) begin
      special_value = QNAN;
    end else if (prod_inf) begin
      special_value = {prod_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      special_value = {c_sign, 8'hFF, 23'd0};
    end else if (prod_zero & c_zero) begin
      special_value = {prod_sign & c_sign, 31'd0};
    end else if (prod_zero | c_dominant) begin
      special_value = c;
    end else begin
      special       = 1'b0;
    end
  end

  logic        s1_valid;
  logic [31:0] s1_prod_0;
  logic [31:0] s1_prod_1;
  logic [31:0] s1_prod_2;
  logic [23:0] s1_c_man;
  logic [6:0]  s1_c_shift;
  logic        s1_c_zero;
  logic        s1_subtract;
  logic        s1_prod_sign;
  logic [9:0]  s1_exp_sum;
  logic        s1_special;
  logic [31:0] s1_special_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_prod_0        <= a_man * b_man[7:0];
      s1_prod_1        <= a_man * b_man[15:8];
      s1_prod_2        <= a_man * b_man[23:16];
      s1_c_man         <= c_man;
      s1_c_shift       <= c_shift;
      s1_c_zero        <= c_zero;
      s1_subtract      <= prod_sign ^ c_sign;
      s1_prod_sign     <= prod_sign;
      s1_exp_sum       <= exp_sum;
      s1_special       <= special;
      s1_special_value <= special_value;
    end
  end

  // ------------------------------------------------------------ stage 2
  // Product parts added, addend shifted into the 74-bit window and
  // inverted for a subtraction
  logic [47:0] product;
  logic [97:0] c_spread;
  logic        c_lost;

  assign product  = {16'd0, s1_prod_0} + {8'd0, s1_prod_1, 8'd0} + {s1_prod_2, 16'd0};
  assign c_spread = {s1_c_man, 74'd0} >> s1_c_shift;
  assign c_lost   = ~s1_c_zero & ((s1_c_shift == 7'd98) | (c_spread[23:0] != 24'd0));

  logic        s2_valid;
  logic [47:0] s2_product;
  logic [75:0] s2_addend;
  logic        s2_carry;
  logic        s2_lost;
  logic        s2_prod_sign;
  logic [9:0]  s2_exp_sum;
  logic        s2_special;
  logic [31:0] s2_special_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_product       <= product;
      s2_addend        <= s1_subtract ? ~{2'b00, c_spread[97:24]} : {2'b00, c_spread[97:24]};
      s2_carry         <= s1_subtract & ~c_lost;
      s2_lost          <= c_lost;
      s2_prod_sign     <= s1_prod_sign;
      s2_exp_sum       <= s1_exp_sum;
      s2_special       <= s1_special;
      s2_special_value <= s1_special_value;
    end
  end

  // ------------------------------------------------------------ stage 3
  // Product plus or minus the aligned addend. Addend bits lost below the
  // window take one unit off a subtraction and stay as sticky; they only
  // occur when the product dominates, so the sum cannot go negative then.
  logic [75:0] sum;

  assign sum = {28'd0, s2_product} + s2_addend + {75'd0, s2_carry};

  logic        s3_valid;
  logic [75:0] s3_sum;
  logic        s3_lost;
  logic        s3_prod_sign;
  logic [9:0]  s3_exp_sum;
  logic        s3_special;
  logic [31:0] s3_special_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_sum           <= sum;
      s3_lost          <= s2_lost;
      s3_prod_sign     <= s2_prod_sign;
      s3_exp_sum       <= s2_exp_sum;
      s3_special       <= s2_special;
      s3_special_value <= s2_special_value;
    end
  end

  // ------------------------------------------------------------ stage 4
  // Magnitude and sign
  logic        negative;
  logic [73:0] magnitude;
  logic        sum_zero;

  assign negative  = s3_sum[75];
  assign magnitude = negative ? (~s3_sum[73:0] + 74'd1) : s3_sum[73:0];
  assign sum_zero  = (s3_sum == 76'd0) & ~s3_lost;

  logic        s4_valid;
  logic [73:0] s4_magnitude;
  logic        s4_sign;
  logic        s4_zero;
  logic        s4_lost;
  logic [9:0]  s4_exp_sum;
  logic        s4_special;
  logic [31:0] s4_special_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_magnitude     <= magnitude;
      s4_sign          <= negative ? ~s3_prod_sign : s3_prod_sign;
      s4_zero          <= sum_zero;
      s4_lost          <= s3_lost;
      s4_exp_sum       <= s3_exp_sum;
      s4_special       <= s3_special;
      s4_special_value <= s3_special_value;
    end
  end

  // ------------------------------------------------------------ stage 5
  // Leading-zero count, normalize and take the exponent
  logic [6:0]         lead_zeros;
  logic [73:0]        normalized;
  logic signed [11:0] exponent;

  always_comb begin
    lead_zeros = 7'd74;
    for (int bit_index = 0; bit_index < 74; bit_index++) begin
      if (s4_magnitude[bit_index]) begin
        lead_zeros = 7'(73 - bit_index);
      end
    end
  end

  assign normalized = s4_magnitude << lead_zeros;
  assign exponent   = $signed({2'b00, s4_exp_sum}) - 12'sd100 - $signed({5'd0, lead_zeros});

  logic               s5_valid;
  logic [23:0]        s5_mantissa;
  logic               s5_guard;
  logic               s5_sticky;
  logic signed [11:0] s5_exponent;
  logic               s5_sign;
  logic               s5_zero;
  logic               s5_special;
  logic [31:0]        s5_special_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_mantissa      <= normalized[73:50];
      s5_guard         <= normalized[49];
      s5_sticky        <= (normalized[48:0] != 49'd0) | s4_lost;
      s5_exponent      <= exponent;
      s5_sign          <= s4_sign;
      s5_zero          <= s4_zero;
      s5_special       <= s4_special;
      s5_special_value <= s4_special_value;
    end
  end

  // ------------------------------------------------------------ stage 6
  // Round to nearest even, flush tiny results and saturate large ones
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [11:0] exponent_rounded;
  logic [31:0]        packed_value;

  assign round_up         = s5_guard & (s5_sticky | s5_mantissa[0]);
  assign rounded          = {1'b0, s5_mantissa} + {24'd0, round_up};
  assign exponent_rounded = rounded[24] ? s5_exponent + 12'sd1 : s5_exponent;

  always_comb begin
    if (s5_special) begin
      packed_value = s5_special_value;
    end else if (s5_zero) begin
      packed_value = 32'd0;
    end else if (exponent_rounded < 12'sd1) begin
      packed_value = {s5_sign, 31'd0};
    end else if (exponent_rounded > 12'sd254) begin
      packed_value = {s5_sign, 8'hFF, 23'd0};
    end else if (rounded[24]) begin
      packed_value = {s5_sign, exponent_rounded[7:0], rounded[23:1]};
    end else begin
      packed_value = {s5_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      result <= packed_value;
    end
  end

endmodule
