// ============================================================================
// zclp_allocator.sv  Clip slot reservation and accounting
// ============================================================================

module zclp_allocator
  import zclp_pkg::*;
#(
  // Unused reservations come back on spare_* before the commit
  parameter bit EARLY_RETURN = 1'b0
) (
  input  logic       clk,
  input  logic       rst,

  // Reservation
  output logic       rsv_ok,
  input  logic       rsv_take,

  // Commit from the clip engine
  output logic [6:0] slot_head,
  input  logic       commit_valid,
  input  logic [3:0] commit_count,
  input  logic       spare_valid,
  input  logic [5:0] spare_count,

  // Release at retire
  input  logic       slot_free_valid,
  input  logic [3:0] slot_free_count,

  output logic [6:0] slots_used
);

  logic [6:0] in_use;
  logic [6:0] reserved;
  logic [6:0] in_use_next;
  logic [6:0] reserved_base;
  logic [6:0] used_base;
  logic [6:0] add_count;
  logic [6:0] sub_count;

  assign add_count = commit_valid ? 7'(commit_count) : 7'd0;
  assign sub_count = slot_free_valid ? 7'(slot_free_count) : 7'd0;

  // Next state without this cycle's reservation. rsv_take arrives late
  // from the classifier and only selects between precomputed results.
  assign in_use_next   = in_use + add_count - sub_count;
  if (EARLY_RETURN) begin : g_early
    assign reserved_base = reserved - (commit_valid ? 7'(commit_count) : 7'd0)
                                    - (spare_valid ? 7'(spare_count) : 7'd0);
  end else begin : g_late
    assign reserved_base = commit_valid ? reserved - 7'(SLOT_RESERVE) : reserved;

    logic unused_spare;
    assign unused_spare = ^{spare_valid, spare_count};
  end
  assign used_base     = in_use_next + reserved_base;

  // rsv_ok is a flop computed from the next state, so each cycle allows
  // exactly one reservation decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head <= 7'd0;
      in_use    <= 7'd0;
      reserved  <= 7'd0;
      rsv_ok    <= 1'b1;
    end else begin
      if (commit_valid) begin
        slot_head <= slot_head + 7'(commit_count);
      end
      in_use   <= in_use_next;
      reserved <= rsv_take ? reserved_base + 7'(SLOT_RESERVE) : reserved_base;
      rsv_ok   <= rsv_take ? (used_base <= 7'(SLOT_COUNT - 2 * SLOT_RESERVE))
                           : (used_base <= 7'(SLOT_COUNT - SLOT_RESERVE));
    end
  end

  assign slots_used = in_use + reserved;

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(rsv_take && !rsv_ok));
      assert (!(commit_valid && (reserved < (EARLY_RETURN ? 7'(commit_count) : 7'(SLOT_RESERVE)))));
      assert (!(spare_valid && (reserved < 7'(spare_count))));
      assert (!(commit_valid && (commit_count > 4'(SLOT_RESERVE))));
      assert (!(slot_free_valid && (7'(slot_free_count) > in_use + add_count)));
      assert ((in_use + reserved) <= 7'(SLOT_COUNT));
    end
  end
`endif

endmodule
