// ============================================================================
// zclp_reg_bridge.sv  Register shadow copy and counter crossing
// ============================================================================

module zclp_reg_bridge (
  // Configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_reset,
  input  logic [31:0] guard,
  input  logic [5:0]  plane_en,
  input  logic        update_write,
  input  logic        copy_wait,
  output logic        copy_done,
  input  logic        stat_wait,
  output logic        stat_done,
  output logic        core_in_reset,

  // Snapshot, read on the configuration side under the handshake
  output logic        snapshot_idle,
  output logic        snapshot_shadow_valid,
  output logic [15:0] snapshot_clip_count,
  output logic [15:0] snapshot_slot_wait,
  output logic [6:0]  snapshot_slot_peak,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic [31:0] shadow_guard,
  output logic [5:0]  shadow_plane_en,
  output logic        shadow_valid,
  input  logic        idle,
  input  logic        stat_clip,
  input  logic        stat_slot_wait,
  input  logic [6:0]  slots_used
);

  // ============================================================ level crossings
  logic copy_req;
  logic copy_req_cfg;
  logic copy_ack;
  logic copy_ack_core;
  logic update_pending;
  logic update_core;
  logic stat_req;
  logic stat_req_core;
  logic stat_ack;
  logic stat_ack_cfg;
  logic cfg_rst_n_core;

  zclp_sync u_core_rst_sync (
    .clk (cfg_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  zclp_sync u_copy_req_sync (
    .clk (cfg_clk),
    .d   (copy_req),
    .q   (copy_req_cfg)
  );

  zclp_sync u_stat_ack_sync (
    .clk (cfg_clk),
    .d   (stat_ack),
    .q   (stat_ack_cfg)
  );

  zclp_sync u_copy_ack_sync (
    .clk (clk),
    .d   (copy_ack),
    .q   (copy_ack_core)
  );

  zclp_sync u_update_sync (
    .clk (clk),
    .d   (update_pending),
    .q   (update_core)
  );

  // The core learns of a configuration reset from the pin itself, so that it
  // knows within two of its own cycles, before any cfg_clk edge has cleared
  // the configuration side's handshake flops.
  zclp_sync u_cfg_reset_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_core)
  );

  zclp_sync u_stat_req_sync (
    .clk (clk),
    .d   (stat_req),
    .q   (stat_req_core)
  );

  // ======================================================= configuration side
  // ------------------------------------------------------------ copy round
  logic        capture;
  logic        complete;
  logic        early_ack;
  logic        update_captured;
  logic [31:0] transfer_guard;
  logic [5:0]  transfer_plane_en;

  assign capture   = copy_req_cfg & ~copy_ack & ~core_in_reset & ~cfg_reset;
  assign complete  = copy_ack & ~copy_req_cfg;
  assign early_ack = copy_wait & core_in_reset;
  assign copy_done = complete & update_captured & copy_wait;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      copy_ack <= 1'b0;
    end else if (capture) begin
      copy_ack <= 1'b1;
    end else if (complete) begin
      copy_ack <= 1'b0;
    end
  end

  // A write acknowledged early, because the core is in reset, drops its
  // update: the core's post-reset copy is captured later and includes it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      update_pending <= 1'b0;
    end else if (update_write) begin
      update_pending <= 1'b1;
    end else if ((complete & update_captured) | early_ack) begin
      update_pending <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      update_captured <= 1'b0;
    end else if (capture) begin
      update_captured <= update_pending;
    end else if (complete | early_ack) begin
      update_captured <= 1'b0;
    end
  end

  // Not reset: the core may be loading it while the configuration side is
  // in reset.
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      transfer_guard    <= guard;
      transfer_plane_en <= plane_en;
    end
  end

  // ---------------------------------------------------------- counter read
  // A read given up because the core went into reset leaves its handshake
  // to finish, and the next read waits until it has.
  logic stat_launch;
  logic stat_owned;

  assign stat_launch = stat_wait & ~stat_owned & ~stat_req & ~stat_ack_cfg & ~core_in_reset;
  assign stat_done   = stat_owned & stat_req & stat_ack_cfg;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      stat_req <= 1'b0;
    end else if (stat_launch) begin
      stat_req <= 1'b1;
    end else if (stat_ack_cfg) begin
      stat_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      stat_owned <= 1'b0;
    end else if (stat_launch) begin
      stat_owned <= 1'b1;
    end else if (stat_done | core_in_reset) begin
      stat_owned <= 1'b0;
    end
  end

  // ================================================================ core side
  // ------------------------------------------------------------ copy round
  // A new round waits one extra cycle after the acknowledge falls, so that
  // the update level, cleared on the same edge, has crossed as well. It also
  // waits while the configuration reset pin is low: the configuration side's
  // handshake flops hold no defined value until its reset has taken effect,
  // and a core that left reset first could otherwise take a stray acknowledge
  // and load an undefined GUARD and PLANE_EN. A request already raised is
  // left to complete after the configuration reset (interface specification,
  // section 2).
  logic copy_needed;
  logic copy_ack_core_q;
  logic copy_start;
  logic copy_load;

  always_ff @(posedge clk) begin
    copy_ack_core_q <= copy_ack_core;
  end

  assign copy_start = ~copy_req & ~copy_ack_core & ~copy_ack_core_q & cfg_rst_n_core
                    & (copy_needed | update_core);
  assign copy_load  = copy_req & copy_ack_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_req <= 1'b0;
    end else if (copy_start) begin
      copy_req <= 1'b1;
    end else if (copy_load) begin
      copy_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_needed <= 1'b1;
    end else if (copy_load) begin
      copy_needed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (copy_load) begin
      shadow_valid <= 1'b1;
    end else if (copy_start) begin
      shadow_valid <= 1'b0;
    end
  end

  // Transfer register is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (copy_load) begin
      shadow_guard    <= transfer_guard;
      shadow_plane_en <= transfer_plane_en;
    end
  end

  // -------------------------------------------------------------- counters
  logic [15:0] clip_count;
  logic [15:0] slot_wait_count;
  logic [6:0]  slot_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_count <= 16'd0;
    end else if (stat_clip & ~&clip_count) begin
      clip_count <= clip_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_wait_count <= 16'd0;
    end else if (stat_slot_wait & ~&slot_wait_count) begin
      slot_wait_count <= slot_wait_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_peak <= 7'd0;
    end else if (slots_used > slot_peak) begin
      slot_peak <= slots_used;
    end
  end

  // -------------------------------------------------------------- snapshot
  // The acknowledge follows the request with no reset, so that a core reset
  // cannot reload the snapshot while the configuration side samples it.
  logic snapshot_load;

  assign snapshot_load = stat_req_core & ~stat_ack;

  always_ff @(posedge clk) begin
    stat_ack <= stat_req_core;
  end

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_idle         <= idle & ~rst;
      snapshot_shadow_valid <= shadow_valid & ~rst;
      snapshot_clip_count   <= rst ? 16'd0 : clip_count;
      snapshot_slot_wait    <= rst ? 16'd0 : slot_wait_count;
      snapshot_slot_peak    <= rst ? 7'd0 : slot_peak;
    end
  end

endmodule
