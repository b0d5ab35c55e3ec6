// ============================================================================
// zclp_regs.sv  Configuration registers and register port
// ============================================================================

module zclp_regs #(
  parameter int L = 4
) (
  // Register port, cfg_clk domain
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst,
  input  logic        cfg_rst_hs,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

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

  import zclp_pkg::*;

  logic cfg_reset;

  assign cfg_reset = cfg_rst | cfg_rst_hs;

  // ---------------------------------------------------------------- decode
  logic is_guard;
  logic is_plane_en;
  logic is_core_read;

  assign is_guard     = (reg_addr == REG_GUARD);
  assign is_plane_en  = (reg_addr == REG_PLANE_EN);
  assign is_core_read = (reg_addr == REG_STATUS)
                      | (reg_addr == REG_CLIP_COUNT)
                      | (reg_addr == REG_SLOT_WAIT)
                      | (reg_addr == REG_SLOT_PEAK);

  // ------------------------------------------------------------- crossing
  logic [31:0] guard;
  logic [5:0]  plane_en;
  logic        update_write;
  logic        copy_wait;
  logic        copy_done;
  logic        stat_wait;
  logic        stat_done;
  logic        core_in_reset;
  logic        snapshot_idle;
  logic        snapshot_shadow_valid;
  logic [15:0] snapshot_clip_count;
  logic [15:0] snapshot_slot_wait;
  logic [6:0]  snapshot_slot_peak;

  zclp_reg_bridge u_bridge (
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_reset             (cfg_reset),
    .guard                 (guard),
    .plane_en              (plane_en),
    .update_write          (update_write),
    .copy_wait             (copy_wait),
    .copy_done             (copy_done),
    .stat_wait             (stat_wait),
    .stat_done             (stat_done),
    .core_in_reset         (core_in_reset),
    .snapshot_idle         (snapshot_idle),
    .snapshot_shadow_valid (snapshot_shadow_valid),
    .snapshot_clip_count   (snapshot_clip_count),
    .snapshot_slot_wait    (snapshot_slot_wait),
    .snapshot_slot_peak    (snapshot_slot_peak),
    .clk                   (clk),
    .rst                   (rst),
    .shadow_guard          (shadow_guard),
    .shadow_plane_en       (shadow_plane_en),
    .shadow_valid          (shadow_valid),
    .idle                  (idle),
    .stat_clip             (stat_clip),
    .stat_slot_wait        (stat_slot_wait),
    .slots_used            (slots_used)
  );

  // ----------------------------------------------------------- access state
  typedef enum logic [1:0] {
    ST_IDLE = 2'd0,
    ST_COPY = 2'd1,
    ST_STAT = 2'd2,
    ST_ACK  = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   start;
  logic   ack_load;
  logic   ack_with_data;

  assign start        = (state == ST_IDLE) & reg_req;
  assign update_write = start & reg_we & (is_guard | is_plane_en) & ~core_in_reset;
  assign copy_wait    = (state == ST_COPY);
  assign stat_wait    = (state == ST_STAT);

  // While the core is in reset a GUARD or PLANE_EN write is acknowledged at
  // once and a counter or STATUS read returns zero.
  always_comb begin
    state_next    = state;
    ack_load      = 1'b0;
    ack_with_data = 1'b0;
    case (state)
      ST_IDLE: begin
        if (update_write) begin
          state_next = ST_COPY;
        end else if (reg_req & ~reg_we & is_core_read & ~core_in_reset) begin
          state_next = ST_STAT;
        end else if (reg_req) begin
          state_next    = ST_ACK;
          ack_load      = 1'b1;
          ack_with_data = ~reg_we & ~is_core_read;
        end
      end
      ST_COPY: begin
        if (copy_done | core_in_reset) begin
          state_next = ST_ACK;
          ack_load   = 1'b1;
        end
      end
      ST_STAT: begin
        if (core_in_reset) begin
          state_next = ST_ACK;
          ack_load   = 1'b1;
        end else if (stat_done) begin
          state_next    = ST_ACK;
          ack_load      = 1'b1;
          ack_with_data = 1'b1;
        end
      end
      default: begin
        if (~reg_req) begin
          state_next = ST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state   <= ST_IDLE;
      reg_ack <= 1'b0;
    end else begin
      state   <= state_next;
      reg_ack <= (state_next == ST_ACK);
    end
  end

  // -------------------------------------------------------------- registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      guard <= GUARD_RESET;
    end else if (start & reg_we & is_guard) begin
      guard <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      plane_en <= 6'h3F;
    end else if (start & reg_we & is_plane_en) begin
      plane_en <= reg_wdata[5:0];
    end
  end

  // ------------------------------------------------------------- read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      REG_GUARD:      read_value = guard;
      REG_PLANE_EN:   read_value = {26'd0, plane_en};
      REG_STATUS:     read_value = {30'd0, snapshot_shadow_valid, snapshot_idle};
      REG_ID:         read_value = {ID_CODE, 8'h00, 8'(L)};
      REG_CLIP_COUNT: read_value = {16'd0, snapshot_clip_count};
      REG_SLOT_WAIT:  read_value = {16'd0, snapshot_slot_wait};
      REG_SLOT_PEAK:  read_value = {25'd0, snapshot_slot_peak};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_load) begin
      reg_rdata <= ack_with_data ? read_value : 32'd0;
    end
  end

endmodule
