// ============================================================================
// fma_timing_stub.sv  Registered FMA placeholder for control timing runs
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

  // Operands end in a flop and the result starts at one, as in the real unit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    result <= a ^ b ^ c;
  end

endmodule
