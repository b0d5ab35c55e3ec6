// ============================================================================
// zclp_pkg.sv  Shared constants of Zermatt-CLP
// ============================================================================

package zclp_pkg;

  // Arithmetic pipelines
  localparam int FMA_LATENCY = 6;
  localparam int DIV_LATENCY = 14;

  // Ring and clip buffer
  localparam int RING_DEPTH  = 256;
  localparam int SLOT_COUNT  = 64;
  localparam int SLOT_RESERVE = 9;
  localparam int POLY_MAX    = 9;

  // Outcode bits, in clip order
  localparam int PLANE_NEAR   = 0;
  localparam int PLANE_FAR    = 1;
  localparam int PLANE_LEFT   = 2;
  localparam int PLANE_RIGHT  = 3;
  localparam int PLANE_BOTTOM = 4;
  localparam int PLANE_TOP    = 5;
  localparam int OUTCODE_NONFINITE = 6;

  // Classifier decisions
  localparam logic [1:0] KIND_CULL = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_CLIP = 2'd2;

  // FP32 constants
  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // Register map (byte addresses)
  localparam logic [7:0] REG_GUARD      = 8'h00;
  localparam logic [7:0] REG_PLANE_EN   = 8'h04;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_ID         = 8'h0C;
  localparam logic [7:0] REG_CLIP_COUNT = 8'h10;
  localparam logic [7:0] REG_SLOT_WAIT  = 8'h14;
  localparam logic [7:0] REG_SLOT_PEAK  = 8'h18;

  localparam logic [31:0] GUARD_RESET   = 32'h4000_0000;
  localparam logic [15:0] ID_CODE       = 16'h5A43;

endpackage
