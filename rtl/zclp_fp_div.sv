// ============================================================================
// zclp_fp_div.sv  Pipelined FP32 divider, non-restoring recurrence
// ============================================================================

module zclp_fp_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] QNAN   = 32'h7FC0_0000;
  localparam int          STAGES = 14;

  // Quotient bits produced in each stage; the last stage rounds only
  localparam int BITS [STAGES] = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 0};

  // ------------------------------------------------------------ decode
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        sign;
  logic        special;
  logic [31:0] special_value;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign sign   = a[31] ^ b[31];

  always_comb begin
    special       = 1'b1;
    special_value = QNAN;
    if (a_nan | b_nan | (a_inf & b_inf) | (a_zero & b_zero)) begin
      special_value = QNAN;
    end else if (a_inf | b_zero) begin
      special_value = {sign, 8'hFF, 23'd0};
    end else if (a_zero | b_inf) begin
      special_value = {sign, 31'd0};
    end else begin
      special       = 1'b0;
    end
  end

  // ------------------------------------------------------------ recurrence
  // Non-restoring: the partial remainder's sign chooses between adding and
  // subtracting the divisor, so no step waits for a restoring mux. Its
  // quotient bits equal the restoring ones (remainder not negative after the
  // step); 26 steps give the integer bit, 24 fraction bits and the guard bit.
  logic              stage_valid    [STAGES];
  logic [26:0]       stage_rem      [STAGES];
  logic [23:0]       stage_divisor  [STAGES];
  logic [25:0]       stage_quotient [STAGES];
  logic signed [9:0] stage_exp      [STAGES];
  logic              stage_sign     [STAGES];
  logic              stage_special  [STAGES];
  logic [31:0]       stage_value    [STAGES];

  logic [26:0]       next_rem       [STAGES];
  logic [25:0]       next_quotient  [STAGES];

  logic [26:0]       first_rem;
  logic [23:0]       first_divisor;

  // The first step subtracts, as from a non-negative remainder
  assign first_rem     = {3'b000, 1'b1, a[22:0]};
  assign first_divisor = {1'b1, b[22:0]};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [26:0] rem_in;
    logic [23:0] divisor_in;
    logic [25:0] quotient_in;

    if (stage == 0) begin : gen_first
      assign rem_in      = first_rem;
      assign divisor_in  = first_divisor;
      assign quotient_in = 26'd0;
    end else begin : gen_next
      assign rem_in      = stage_rem[stage-1];
      assign divisor_in  = stage_divisor[stage-1];
      assign quotient_in = stage_quotient[stage-1];
    end

    // stage_rem holds the last step's result before its shift, so that the
    // final stage can still tell an exact quotient.
    always_comb begin
      logic [26:0] rem;
      logic [25:0] quotient;
      logic [26:0] shifted;
      rem      = rem_in;
      quotient = quotient_in;
      for (int step = 0; step < BITS[stage]; step++) begin
        if (stage == 0 && step == 0) begin
          shifted = rem;
        end else begin
          shifted = {rem[25:0], 1'b0};
        end
        if (rem[26]) begin
          rem = shifted + {3'b000, divisor_in};
        end else begin
          rem = shifted - {3'b000, divisor_in};
        end
        quotient = {quotient[24:0], ~rem[26]};
      end
      next_rem[stage]      = rem;
      next_quotient[stage] = quotient;
    end

    logic in_stage_valid;

    if (stage == 0) begin : gen_valid_first
      assign in_stage_valid = in_valid;
    end else begin : gen_valid_next
      assign in_stage_valid = stage_valid[stage-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= in_stage_valid;
      end
    end

    if (stage == 0) begin : gen_regs_first
      always_ff @(posedge clk) begin
        if (in_valid) begin
          stage_rem[stage]      <= next_rem[stage];
          stage_divisor[stage]  <= divisor_in;
          stage_quotient[stage] <= next_quotient[stage];
          stage_exp[stage]      <= $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127;
          stage_sign[stage]     <= sign;
          stage_special[stage]  <= special;
          stage_value[stage]    <= special_value;
        end
      end
    end else if (stage < STAGES - 1) begin : gen_regs_middle
      always_ff @(posedge clk) begin
        if (stage_valid[stage-1]) begin
          stage_rem[stage]      <= next_rem[stage];
          stage_divisor[stage]  <= divisor_in;
          stage_quotient[stage] <= next_quotient[stage];
          stage_exp[stage]      <= stage_exp[stage-1];
          stage_sign[stage]     <= stage_sign[stage-1];
          stage_special[stage]  <= stage_special[stage-1];
          stage_value[stage]    <= stage_value[stage-1];
        end
      end
    end else begin : gen_regs_last
      // Normalize, round to nearest even, flush and saturate
      logic [25:0]       quotient;
      logic [23:0]       mantissa;
      logic              guard;
      logic              sticky;
      logic              round_up;
      logic [24:0]       rounded;
      logic signed [9:0] exponent;
      logic signed [9:0] exponent_rounded;
      logic              quotient_sign;
      logic [31:0]       packed_value;

      assign quotient      = stage_quotient[stage-1];
      assign quotient_sign = stage_sign[stage-1];
      assign mantissa      = quotient[25] ? quotient[25:2] : quotient[24:1];
      assign guard         = quotient[25] ? quotient[1] : quotient[0];
      logic [26:0]       corrected;

      assign corrected     = stage_rem[stage-1][26] ? stage_rem[stage-1] + {3'b000, stage_divisor[stage-1]} : stage_rem[stage-1];
      assign sticky        = (quotient[25] & quotient[0]) | (corrected != 27'd0);
      assign round_up      = guard & (sticky | mantissa[0]);
      assign rounded       = {1'b0, mantissa} + {24'd0, round_up};
      assign exponent      = quotient[25] ? stage_exp[stage-1] : stage_exp[stage-1] - 10'sd1;
      assign exponent_rounded = rounded[24] ? exponent + 10'sd1 : exponent;

      always_comb begin
        if (stage_special[stage-1]) begin
          packed_value = stage_value[stage-1];
        end else if (exponent_rounded < 10'sd1) begin
          packed_value = {quotient_sign, 31'd0};
        end else if (exponent_rounded > 10'sd254) begin
          packed_value = {quotient_sign, 8'hFF, 23'd0};
        end else if (rounded[24]) begin
          packed_value = {quotient_sign, exponent_rounded[7:0], rounded[23:1]};
        end else begin
          packed_value = {quotient_sign, exponent_rounded[7:0], rounded[22:0]};
        end
      end

      always_ff @(posedge clk) begin
        if (stage_valid[stage-1]) begin
          stage_value[stage] <= packed_value;
        end
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign result    = stage_value[STAGES-1];

endmodule
