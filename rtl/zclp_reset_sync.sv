// ============================================================================
// zclp_reset_sync.sv  Reset synchronizer with early handshake reset
// ============================================================================

module zclp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic rst_hs
);

  // The stages have no reset pin, since no ASAP7 scan flop has an
  // asynchronous reset. arst_n must therefore stay low for at least four
  // cycles after the first stage samples it.
  logic stage_meta;
  logic stage_mid;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_meta <= arst_n;
    stage_mid  <= stage_meta;
    stage_last <= stage_mid;
  end

  // rst_hs rises one cycle ahead of rst and falls with it
  assign rst    = ~stage_last;
  assign rst_hs = ~stage_mid | ~stage_last;

endmodule
