// ============================================================================
// zclp_interp_weight.sv  Barycentric weight b0 on its own FMA
// ============================================================================

module zclp_interp_weight (
  input  logic        clk,
  input  logic        rst,

  // u = FMA(b1, -1, 1) for the next job
  input  logic        u_valid,
  input  logic [31:0] u_b1,
  output logic        u_take,

  // b0 = FMA(b2, -1, u) for the job whose u returns
  input  logic [31:0] b0_b2,
  output logic        b0_take,

  // b0 of the oldest job
  output logic        done,
  output logic [31:0] b0
);

  localparam int STAGES = zclp_pkg::FMA_LATENCY;

  logic        in_valid;
  logic        in_second;
  logic [31:0] in_a;
  logic [31:0] in_c;
  logic        out_valid;
  logic [31:0] result;
  logic        out_second;

  // Jobs overlap in the FMA. A returning u issues its b0 step at once, and
  // a new u waits for a free cycle.
  assign b0_take = out_valid & ~out_second;
  assign u_take  = u_valid & ~b0_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= b0_take | u_take;
    end
  end

  always_ff @(posedge clk) begin
    if (b0_take) begin
      in_second <= 1'b1;
      in_a      <= b0_b2;
      in_c      <= result;
    end else if (u_take) begin
      in_second <= 1'b0;
      in_a      <= u_b1;
      in_c      <= zclp_pkg::FP_ONE;
    end
  end

  zclp_fp_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .a         (in_a),
    .b         (zclp_pkg::FP_MINUS_ONE),
    .c         (in_c),
    .out_valid (out_valid),
    .result    (result)
  );

  // Step flag beside the FMA pipeline
  logic [STAGES-2:0] flag_valid;
  logic              flag_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[STAGES-3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      flag_pipe[0] <= in_second;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_flag
    always_ff @(posedge clk) begin
      if (flag_valid[s-1]) begin
        flag_pipe[s] <= flag_pipe[s-1];
      end
    end
  end

  assign out_second = flag_pipe[STAGES-1];
  assign done       = out_valid & out_second;
  assign b0         = result;

endmodule
