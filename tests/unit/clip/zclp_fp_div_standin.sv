// ============================================================================
// zclp_fp_div_standin.sv  Behavioural divider with the FP unit ports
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

  // The latency can be changed at run time to exercise other schedules
  localparam int MAX_LAT = 24;

  int          lat;
  logic [31:0] pipe_result [MAX_LAT];
  logic        pipe_valid  [MAX_LAT];

  initial begin
    if (!$value$plusargs("div_lat=%d", lat)) lat = zclp_pkg::DIV_LATENCY;
  end

  always_ff @(posedge clk) begin
    pipe_valid[0]  <= rst ? 1'b0 : in_valid;
    pipe_result[0] <= in_valid ? clip_fp_standin::div32(a, b) : 32'hDEAD_BEEF;
    for (int i = 1; i < MAX_LAT; i++) begin
      pipe_valid[i]  <= rst ? 1'b0 : pipe_valid[i - 1];
      pipe_result[i] <= pipe_result[i - 1];
    end
  end

  assign out_valid = pipe_valid[lat - 1];
  assign result    = pipe_result[lat - 1];

endmodule
