// ============================================================================
// zclp_fp_fma.sv  Pipelined FP32 fused multiply-add
// ============================================================================

module zclp_fp_fma
  import zclp_pkg::FMA_LATENCY;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // Sum field: addend significand at [74:51] before alignment, product at
  // [48:1], bit 0 collects addend bits shifted below the product.
  localparam int FIELD_WIDTH = 75;

  // Partial products of the multiplier slices, summed in stage 2
  localparam int SLICE_BITS = 4;
  localparam int SLICES     = 24 / SLICE_BITS;
  localparam int PART_WIDTH = 24 + SLICE_BITS;

  // The datapath has four register stages. A larger FMA_LATENCY in the
  // package only delays the packed result, so that out_valid and result
  // always follow the package.
  localparam int DATAPATH_STAGES = 4;
  localparam int DELAY_STAGES    = FMA_LATENCY - DATAPATH_STAGES;

  if (DELAY_STAGES < 0) begin : g_latency_below_datapath
    zclp_fp_fma_latency_below_four u_error ();
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [FMA_LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[FMA_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[FMA_LATENCY-1];

  // ==========================================================================
  // Stage 1: decode, partial products, addend alignment
  // ==========================================================================

  logic        a_sign;
  logic        b_sign;
  logic        c_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_max;
  logic        b_max;
  logic        c_max;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_inf;
  logic        product_zero;
  logic        product_sign;
  logic        effective_sub;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic        special_sign;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic [PART_WIDTH-1:0] product_part [SLICES];
  logic signed [10:0] shift_raw;
  logic        addend_on_top;
  logic [8:0]  shift_amount;
  logic [73:0] addend_upper;
  logic [4:0]  addend_trailing;
  logic        addend_sticky;
  logic [FIELD_WIDTH-1:0] addend_field;
  logic signed [9:0] field_exp;

  always_comb begin
    a_sign = a[31];
    b_sign = b[31];
    c_sign = c[31];
    a_exp  = a[30:23];
    b_exp  = b[30:23];
    c_exp  = c[30:23];

    // Operand classes, subnormals read as zero
    a_zero = (a_exp == 8'd0);
    b_zero = (b_exp == 8'd0);
    c_zero = (c_exp == 8'd0);
    a_max  = (a_exp == 8'hFF);
    b_max  = (b_exp == 8'hFF);
    c_max  = (c_exp == 8'hFF);
    a_nan  = a_max && (a[22:0] != 23'd0);
    b_nan  = b_max && (b[22:0] != 23'd0);
    c_nan  = c_max && (c[22:0] != 23'd0);

    product_sign  = a_sign ^ b_sign;
    effective_sub = product_sign ^ c_sign;
    product_inf   = a_max || b_max;
    product_zero  = a_zero || b_zero;

    // Special results
    special_nan  = a_nan || b_nan || c_nan
                || (a_max && b_zero) || (b_max && a_zero)
                || (product_inf && c_max && effective_sub);
    special_inf  = product_inf || c_max;
    special_zero = product_zero && c_zero;
    special_sign = product_inf ? product_sign : (c_max ? c_sign : (product_sign && c_sign));

    // The hidden bits are constant: a zero operand is caught by
    // product_zero, which moves the addend far above the product so that the
    // unused product only disturbs bits that round away.
    a_mant = {1'b1, a[22:0]};
    b_mant = {1'b1, b[22:0]};
    c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};

    // Partial products
    for (int slice = 0; slice < SLICES; slice++) begin
      product_part[slice] = a_mant * b_mant[slice*SLICE_BITS +: SLICE_BITS];
    end

    // Addend alignment. The shifter takes the low bits of the raw shift as
    // they come out of the exponent adder, and the unshifted addend is
    // selected afterwards when it sits above the product. Addend bit j drops
    // below the product when j <= shift - 51, so the sticky bit compares the
    // shift with the trailing zero count of the addend.
    shift_raw     = 11'(a_exp) + 11'(b_exp) - 11'(c_exp) - 11'sd100;
    addend_on_top = !c_zero && (product_zero || (shift_raw <= 11'sd0));
    shift_amount  = shift_raw[8:0];
    if (addend_on_top) begin
      addend_upper = {c_mant, 50'd0};
    end else begin
      addend_upper = {c_mant, 50'd0} >> shift_amount;
    end

    addend_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (c[i]) begin
        addend_trailing = 5'(i);
      end
    end
    addend_sticky = !c_zero && !addend_on_top && (shift_raw >= 11'sd51 + 11'(addend_trailing));
    addend_field  = {addend_upper, addend_sticky} ^ {FIELD_WIDTH{effective_sub}};

    // Exponent of field bit 74
    if (addend_on_top) begin
      field_exp = 10'(c_exp);
    end else begin
      field_exp = 10'(a_exp) + 10'(b_exp) - 10'sd100;
    end
  end

  logic [PART_WIDTH-1:0]  s1_product [SLICES];
  logic [FIELD_WIDTH-1:0] s1_addend;
  logic signed [9:0]      s1_exp;
  logic                   s1_sign;
  logic                   s1_sub;
  logic                   s1_nan;
  logic                   s1_inf;
  logic                   s1_zero;
  logic                   s1_special_sign;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_product      <= product_part;
      s1_addend       <= addend_field;
      s1_exp          <= field_exp;
      s1_sign         <= product_sign;
      s1_sub          <= effective_sub;
      s1_nan          <= special_nan;
      s1_inf          <= special_inf;
      s1_zero         <= special_zero;
      s1_special_sign <= special_sign;
    end
  end

  // ==========================================================================
  // Stage 2: product and addend sum in two's complement
  // ==========================================================================

  // The addend arrives inverted for an effective subtraction, so only the
  // carry-in and the sign bit depend on s1_sub here.
  logic [FIELD_WIDTH:0] sum;

  always_comb begin
    sum = {s1_sub, s1_addend} + (FIELD_WIDTH + 1)'(s1_sub);
    for (int slice = 0; slice < SLICES; slice++) begin
      sum = sum + ((FIELD_WIDTH + 1)'(s1_product[slice]) << (1 + slice * SLICE_BITS));
    end
  end

  logic [FIELD_WIDTH:0] s2_sum;
  logic signed [9:0]    s2_exp;
  logic                 s2_sign;
  logic                 s2_nan;
  logic                 s2_inf;
  logic                 s2_zero;
  logic                 s2_special_sign;

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      s2_sum          <= sum;
      s2_exp          <= s1_exp;
      s2_sign         <= s1_sign;
      s2_nan          <= s1_nan;
      s2_inf          <= s1_inf;
      s2_zero         <= s1_zero;
      s2_special_sign <= s1_special_sign;
    end
  end

  // ==========================================================================
  // Stage 3: normalization
  // ==========================================================================

  // A negative sum is normalized as its one's complement, shifted with ones
  // filled in. The missing +1 then sits at bit 0 of the normalized field and
  // is folded into the round and sticky bits instead of a full negation.
  // The bits below the round bit are not shifted: they are all zero exactly
  // when the trailing zeros of the sum reach the round position, which gives
  // the sticky bit, and for a negative sum the carry out of the low bits.
  logic                   sum_negative;
  logic [FIELD_WIDTH-1:0] sum_ones;
  logic [6:0]             lead_zeros;
  logic [6:0]             trail_zeros;
  logic [24:0]            normalized;
  logic                   low_zero;
  logic                   norm_sticky;
  logic                   norm_carry;
  logic signed [9:0]      norm_exp;
  logic                   exact_zero;

  always_comb begin
    sum_negative = s2_sum[FIELD_WIDTH];
    sum_ones     = s2_sum[FIELD_WIDTH-1:0] ^ {FIELD_WIDTH{sum_negative}};

    lead_zeros = 7'(FIELD_WIDTH);
    for (int i = 0; i < FIELD_WIDTH; i++) begin
      if (sum_ones[i]) begin
        lead_zeros = 7'(FIELD_WIDTH - 1 - i);
      end
    end

    trail_zeros = 7'(FIELD_WIDTH);
    for (int i = FIELD_WIDTH - 1; i >= 0; i--) begin
      if (s2_sum[i]) begin
        trail_zeros = 7'(i);
      end
    end

    normalized  = 25'((s2_sum[FIELD_WIDTH-1:0] << lead_zeros) >> 50) ^ {25{sum_negative}};
    low_zero    = (8'(trail_zeros) + 8'(lead_zeros) >= 8'd50);
    norm_sticky = !low_zero;
    norm_carry  = sum_negative && low_zero;
    norm_exp    = s2_exp - 10'(lead_zeros);
    exact_zero  = (lead_zeros == 7'(FIELD_WIDTH));
  end

  logic [23:0]       s3_mant;
  logic              s3_round;
  logic              s3_sticky;
  logic              s3_carry;
  logic signed [9:0] s3_exp;
  logic              s3_sign;
  logic              s3_exact_zero;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_zero;
  logic              s3_special_sign;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      s3_mant         <= normalized[24:1];
      s3_round        <= normalized[0];
      s3_sticky       <= norm_sticky;
      s3_carry        <= norm_carry;
      s3_exp          <= norm_exp;
      s3_sign         <= s2_sign ^ sum_negative;
      s3_exact_zero   <= exact_zero;
      s3_nan          <= s2_nan;
      s3_inf          <= s2_inf;
      s3_zero         <= s2_zero;
      s3_special_sign <= s2_special_sign;
    end
  end

  // ==========================================================================
  // Stage 4: rounding, range and special results
  // ==========================================================================

  // With the carry from a negative sum the low bits are exactly zero, so the
  // round bit alone or a tie to even decides the increment.
  logic              round_up;
  logic [24:0]       mant_rounded;
  logic signed [9:0] exp_rounded;
  logic [31:0]       packed_result;

  always_comb begin
    if (s3_carry) begin
      round_up = s3_round || s3_mant[0];
    end else begin
      round_up = s3_round && (s3_sticky || s3_mant[0]);
    end
    mant_rounded = {1'b0, s3_mant} + 25'(round_up);
    exp_rounded  = s3_exp + 10'(mant_rounded[24]);

    if (s3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_result = {s3_special_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_result = {s3_special_sign, 31'd0};
    end else if (s3_exact_zero) begin
      packed_result = 32'd0;
    end else if (exp_rounded >= 10'sd255) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else if (exp_rounded <= 10'sd0) begin
      packed_result = {s3_sign, 31'd0};
    end else begin
      packed_result = {s3_sign, exp_rounded[7:0], mant_rounded[22:0]};
    end
  end

  logic [31:0] s4_result;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      s4_result <= packed_result;
    end
  end

  // ==========================================================================
  // Result delay up to FMA_LATENCY
  // ==========================================================================

  if (DELAY_STAGES == 0) begin : g_no_delay
    assign result = s4_result;
  end else begin : g_delay
    logic [31:0] delay_q [DELAY_STAGES];

    always_ff @(posedge clk) begin
      if (valid_q[DATAPATH_STAGES-1]) begin
        delay_q[0] <= s4_result;
      end
    end

    for (genvar stage = 1; stage < DELAY_STAGES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        if (valid_q[DATAPATH_STAGES-1+stage]) begin
          delay_q[stage] <= delay_q[stage-1];
        end
      end
    end

    assign result = delay_q[DELAY_STAGES-1];
  end

endmodule
