// ============================================================================
// fp_fma_timing_stub.sv  Register-bounded FMA for clip engine timing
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

  logic [31:0] operands;
  logic        valid;

  always_ff @(posedge clk) begin
    operands  <= a ^ b ^ c;
    valid     <= ~rst & in_valid;
    result    <= operands;
    out_valid <= valid;
  end

endmodule
