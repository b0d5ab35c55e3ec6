// ============================================================================
// zclp_sync.sv  Two-flop level synchronizer
// ============================================================================

module zclp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_q    <= sync_meta;
  end

  assign q = sync_q;

endmodule
