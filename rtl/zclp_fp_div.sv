// ============================================================================
// zclp_fp_div.sv  Pipelined FP32 divider, radix-2 SRT recurrence
// ============================================================================

module zclp_fp_div
  import zclp_pkg::DIV_LATENCY;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  // Partial remainder in carry-save form: 4 integer and 24 fraction bits
  localparam int REM_WIDTH  = 28;
  localparam int QUOT_WIDTH = 26;

  // Quotient digits resolved in stages 1 to 10. Stage 1 also takes the first
  // digit, which is always +1 because the dividend is at least 1.
  localparam int LOOP_STAGES = 10;
  localparam int STEPS [LOOP_STAGES] = '{2, 3, 3, 3, 3, 3, 2, 2, 2, 2};

  // The datapath has twelve register stages. A larger DIV_LATENCY in the
  // package only delays the packed result, so that out_valid and result
  // always follow the package.
  localparam int DATAPATH_STAGES = LOOP_STAGES + 2;
  localparam int DELAY_STAGES    = DIV_LATENCY - DATAPATH_STAGES;

  if (DELAY_STAGES < 0) begin : g_latency_below_datapath
    zclp_fp_div_latency_below_twelve u_error ();
  end

  // Quotient digits in {-1, 0, +1} are kept as separate plus and minus bit
  // vectors and only combined by one subtraction after the last step.
  typedef struct packed {
    logic [REM_WIDTH-1:0]  rem_sum;
    logic [REM_WIDTH-1:0]  rem_carry;
    logic [QUOT_WIDTH-1:0] quot_plus;
    logic [QUOT_WIDTH-1:0] quot_minus;
  } recurrence_t;

  // One radix-2 step: select the digit from a 5-bit estimate of twice the
  // remainder and subtract digit times divisor in carry-save form. The
  // estimate -1/2 is all ones, which needs no carry: s + c = -1 exactly
  // when s = ~c.
  function automatic recurrence_t divide_step(recurrence_t state, logic [REM_WIDTH-1:0] divisor);
    recurrence_t          next;
    logic                 digit_plus;
    logic                 digit_zero;
    logic [REM_WIDTH-1:0] sum_twice;
    logic [REM_WIDTH-1:0] carry_twice;
    logic [REM_WIDTH-1:0] addend;
    logic [REM_WIDTH-2:0] majority;

    digit_plus  = !1'((state.rem_sum[26:22] + state.rem_carry[26:22]) >> 4);
    digit_zero  = &(state.rem_sum[26:22] ^ state.rem_carry[26:22]);
    sum_twice   = {state.rem_sum[REM_WIDTH-2:0], 1'b0};
    carry_twice = {state.rem_carry[REM_WIDTH-2:0], 1'b0};

    if (digit_plus) begin
      addend = ~divisor;
    end else if (digit_zero) begin
      addend = '0;
    end else begin
      addend = divisor;
    end

    majority       = (sum_twice[REM_WIDTH-2:0] & carry_twice[REM_WIDTH-2:0])
                   | (sum_twice[REM_WIDTH-2:0] & addend[REM_WIDTH-2:0])
                   | (carry_twice[REM_WIDTH-2:0] & addend[REM_WIDTH-2:0]);
    next.rem_sum   = sum_twice ^ carry_twice ^ addend;
    next.rem_carry = {majority, digit_plus};

    next.quot_plus  = {state.quot_plus[QUOT_WIDTH-2:0], digit_plus};
    next.quot_minus = {state.quot_minus[QUOT_WIDTH-2:0], !digit_plus && !digit_zero};
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [DIV_LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DIV_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[DIV_LATENCY-1];

  // ==========================================================================
  // Stage 1: decode and first digits
  // ==========================================================================

  logic              a_zero;
  logic              b_zero;
  logic              a_max;
  logic              b_max;
  logic              a_nan;
  logic              b_nan;
  logic              special_nan;
  logic              special_inf;
  logic              special_zero;
  logic signed [9:0] quot_exp;
  logic [REM_WIDTH-1:0] first_divisor;
  recurrence_t       first_state;
  recurrence_t       decode_state;

  always_comb begin
    // Operand classes, subnormals read as zero
    a_zero = (a[30:23] == 8'd0);
    b_zero = (b[30:23] == 8'd0);
    a_max  = (a[30:23] == 8'hFF);
    b_max  = (b[30:23] == 8'hFF);
    a_nan  = a_max && (a[22:0] != 23'd0);
    b_nan  = b_max && (b[22:0] != 23'd0);

    // Special results
    special_nan  = a_nan || b_nan || (a_max && b_max) || (a_zero && b_zero);
    special_inf  = a_max || b_zero;
    special_zero = b_max || a_zero;

    // Exponent for a significand quotient of at least 1
    quot_exp = 10'(a[30:23]) - 10'(b[30:23]) + 10'sd127;

    // First digit +1: remainder = dividend - divisor, with the two's
    // complement increment placed in the free LSB of the sum word
    first_divisor          = {4'b0001, b[22:0], 1'b0};
    first_state.rem_sum    = {4'b0001, a[22:0], 1'b1};
    first_state.rem_carry  = ~first_divisor;
    first_state.quot_plus  = QUOT_WIDTH'(1);
    first_state.quot_minus = '0;

    decode_state = first_state;
    for (int step = 0; step < STEPS[0]; step++) begin
      decode_state = divide_step(decode_state, first_divisor);
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence pipeline, register index 0 holds the stage 1 result
  // --------------------------------------------------------------------------

  recurrence_t       loop_state   [LOOP_STAGES];
  logic [22:0]       loop_divisor [LOOP_STAGES];
  logic signed [9:0] loop_exp     [LOOP_STAGES];
  logic              loop_sign    [LOOP_STAGES];
  logic              loop_nan     [LOOP_STAGES];
  logic              loop_inf     [LOOP_STAGES];
  logic              loop_zero    [LOOP_STAGES];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      loop_state[0]   <= decode_state;
      loop_divisor[0] <= b[22:0];
      loop_exp[0]     <= quot_exp;
      loop_sign[0]    <= a[31] ^ b[31];
      loop_nan[0]     <= special_nan;
      loop_inf[0]     <= special_inf;
      loop_zero[0]    <= special_zero;
    end
  end

  for (genvar stage = 1; stage < LOOP_STAGES; stage++) begin : g_loop
    logic [REM_WIDTH-1:0] divisor;
    recurrence_t          state;

    always_comb begin
      divisor = {4'b0001, loop_divisor[stage-1], 1'b0};
      state   = loop_state[stage-1];
      for (int step = 0; step < STEPS[stage]; step++) begin
        state = divide_step(state, divisor);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_q[stage-1]) begin
        loop_state[stage]   <= state;
        loop_divisor[stage] <= loop_divisor[stage-1];
        loop_exp[stage]     <= loop_exp[stage-1];
        loop_sign[stage]    <= loop_sign[stage-1];
        loop_nan[stage]     <= loop_nan[stage-1];
        loop_inf[stage]     <= loop_inf[stage-1];
        loop_zero[stage]    <= loop_zero[stage-1];
      end
    end
  end

  // ==========================================================================
  // Stage 11: final remainder, sticky bit and quotient correction
  // ==========================================================================

  // A negative final remainder means the quotient is one unit too large.
  // The remainder is then corrected by adding the divisor back, and the
  // sticky bit tells whether the corrected remainder is non-zero. The
  // quotient is plus - minus, or plus + ~minus when one unit is taken off.
  // Both are formed beside the remainder adders and the sign selects.
  recurrence_t           last_state;
  logic [REM_WIDTH-1:0]  last_divisor;
  logic [REM_WIDTH-1:0]  remainder;
  logic [REM_WIDTH-1:0]  remainder_fixed;
  logic                  remainder_negative;
  logic                  remainder_sticky;
  logic [QUOT_WIDTH-1:0] quot_less;
  logic [QUOT_WIDTH-1:0] quot_exact;
  logic [QUOT_WIDTH-1:0] quot_final;

  always_comb begin
    last_state         = loop_state[LOOP_STAGES-1];
    last_divisor       = {4'b0001, loop_divisor[LOOP_STAGES-1], 1'b0};
    remainder          = last_state.rem_sum + last_state.rem_carry;
    remainder_fixed    = last_state.rem_sum + last_state.rem_carry + last_divisor;
    remainder_negative = remainder[REM_WIDTH-1];
    quot_less          = last_state.quot_plus + ~last_state.quot_minus;
    quot_exact         = last_state.quot_plus - last_state.quot_minus;
    if (remainder_negative) begin
      remainder_sticky = (remainder_fixed != '0);
      quot_final       = quot_less;
    end else begin
      remainder_sticky = (remainder != '0);
      quot_final       = quot_exact;
    end
  end

  logic [QUOT_WIDTH-1:0] s11_quot;
  logic                  s11_sticky;
  logic signed [9:0]     s11_exp;
  logic                  s11_sign;
  logic                  s11_nan;
  logic                  s11_inf;
  logic                  s11_zero;

  always_ff @(posedge clk) begin
    if (valid_q[LOOP_STAGES-1]) begin
      s11_quot   <= quot_final;
      s11_sticky <= remainder_sticky;
      s11_exp    <= loop_exp[LOOP_STAGES-1];
      s11_sign   <= loop_sign[LOOP_STAGES-1];
      s11_nan    <= loop_nan[LOOP_STAGES-1];
      s11_inf    <= loop_inf[LOOP_STAGES-1];
      s11_zero   <= loop_zero[LOOP_STAGES-1];
    end
  end

  // ==========================================================================
  // Stage 12: rounding, range and special results
  // ==========================================================================

  logic                  quot_high;
  logic [23:0]           mant;
  logic                  mant_round;
  logic                  mant_sticky;
  logic signed [9:0]     mant_exp;
  logic                  round_up;
  logic                  mant_carry;
  logic [22:0]           frac_rounded;
  logic signed [9:0]     exp_rounded;
  logic [31:0]           packed_result;

  always_comb begin
    // Quotient of significands in [1/2, 2), normalized to 24 bits
    quot_high = s11_quot[QUOT_WIDTH-1];
    if (quot_high) begin
      mant        = s11_quot[25:2];
      mant_round  = s11_quot[1];
      mant_sticky = s11_quot[0] || s11_sticky;
      mant_exp    = s11_exp;
    end else begin
      mant        = s11_quot[24:1];
      mant_round  = s11_quot[0];
      mant_sticky = s11_sticky;
      mant_exp    = s11_exp - 10'sd1;
    end

    round_up     = mant_round && (mant_sticky || mant[0]);
    mant_carry   = round_up && (&mant);
    frac_rounded = mant[22:0] + 23'(round_up);
    exp_rounded  = mant_exp + 10'(mant_carry);

    if (s11_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s11_inf) begin
      packed_result = {s11_sign, 8'hFF, 23'd0};
    end else if (s11_zero) begin
      packed_result = {s11_sign, 31'd0};
    end else if (exp_rounded >= 10'sd255) begin
      packed_result = {s11_sign, 8'hFF, 23'd0};
    end else if (exp_rounded <= 10'sd0) begin
      packed_result = {s11_sign, 31'd0};
    end else begin
      packed_result = {s11_sign, exp_rounded[7:0], frac_rounded};
    end
  end

  logic [31:0] s12_result;

  always_ff @(posedge clk) begin
    if (valid_q[LOOP_STAGES]) begin
      s12_result <= packed_result;
    end
  end

  // ==========================================================================
  // Result delay up to DIV_LATENCY
  // ==========================================================================

  if (DELAY_STAGES == 0) begin : g_no_delay
    assign result = s12_result;
  end else begin : g_delay
    logic [31:0] delay_q [DELAY_STAGES];

    always_ff @(posedge clk) begin
      if (valid_q[DATAPATH_STAGES-1]) begin
        delay_q[0] <= s12_result;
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
