// ============================================================================
// icg_blackbox.sv  Black-box view of the ICGx2_ASAP7_75t_L cell
// ============================================================================

(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
