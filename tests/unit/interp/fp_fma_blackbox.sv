// ============================================================================
// fp_fma_blackbox.sv  FMA port stub for yosys read checks
// ============================================================================

(* blackbox *)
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
endmodule
