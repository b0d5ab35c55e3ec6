// ============================================================================
// zclp_intake.sv  Vertex intake, outcode and ring write
// ============================================================================

module zclp_intake
  import zclp_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         rst_hs,

  // Vertex pins
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,

  // Configuration and ring pointers
  input  logic [31:0]  guard,
  input  logic         shadow_valid,
  input  logic [8:0]   ring_tail,
  output logic [8:0]   wr_ptr,

  // Ring positions
  output logic         pos_wr_req,
  input  logic         pos_wr_gnt,
  output logic [7:0]   pos_wr_addr,
  output logic [127:0] pos_wr_xyzw,
  output logic [6:0]   pos_wr_outcode,

  // Ring attribute pairs
  output logic         attr_wr_req,
  input  logic         attr_wr_gnt,
  output logic [1:0]   attr_wr_pair,
  output logic [7:0]   attr_wr_addr,
  output logic [255:0] attr_wr_data,

  // Outcode table
  output logic         oc_we,
  output logic [7:0]   oc_waddr,
  output logic [6:0]   oc_wdata,

  output logic         busy
);

  localparam int SLOTS = 3;

  // A plane distance is outside when it is NaN or negative and not a zero
  // (subnormals read as zero)
  function automatic logic outside(input logic [31:0] d);
    outside = ((d[30:23] == 8'hFF) & (d[22:0] != 23'd0))
            | (d[31] & (d[30:23] != 8'h00));
  endfunction

  function automatic logic all_ones(input logic [7:0] exponent);
    all_ones = (exponent == 8'hFF);
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // ------------------------------------------------------------ ring pointers
  // A pointer is a full ring ahead of the tail when the index bits match and
  // the wrap bits differ.
  logic [8:0] in_ptr;
  logic       in_full;

  assign in_full = (in_ptr[8] != ring_tail[8]) & (in_ptr[7:0] == ring_tail[7:0]);

  // ------------------------------------------------------------ port count
  // The beat count at the pins decides vtx_ready, so that beat 0 of a vertex
  // is taken only once its ring entry is free. The ready flop is loaded a
  // cycle ahead, so while beat 4 waits and the next entry is not free, ready
  // is raised only every other cycle: beat 4 can then be taken, and beat 0
  // of the next vertex cannot follow it at once.
  logic [2:0] port_beat;
  logic [8:0] port_ptr;
  logic [8:0] port_ahead;
  logic [8:0] next_ahead;
  logic       port_allow;

  assign port_ahead = port_ptr - ring_tail;
  assign next_ahead = port_ahead + 9'd1;
  assign port_allow = ((port_beat != 3'd0) | ~port_ahead[8])
                    & ((port_beat != 3'd4) | ~next_ahead[8] | ~vtx_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_beat <= 3'd0;
      port_ptr  <= 9'd0;
    end else if (vtx_valid && vtx_ready) begin
      if (port_beat == 3'd4) begin
        port_beat <= 3'd0;
        port_ptr  <= port_ptr + 9'd1;
      end else begin
        port_beat <= port_beat + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------ skid buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         skid_busy;

  zclp_skid #(
    .WIDTH (256),
    .DEPTH (1)
  ) u_skid (
    .clk       (clk),
    .gclk      (gclk),
    .rst       (rst),
    .rst_hs    (rst_hs),
    .allow     (shadow_valid & port_allow),
    .in_valid  (vtx_valid),
    .in_ready  (vtx_ready),
    .in_data   (vtx_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .busy      (skid_busy)
  );

  // ------------------------------------------------------------ vertex slots
  // Three position slots, used in turn, hold a vertex from its beat 0 until
  // its position write. With three, the slot for a new beat 0 is always
  // known free from flops, so the wide slot load does not wait for a grant.
  logic         slot_valid [SLOTS];
  logic         slot_done  [SLOTS];
  logic [127:0] slot_xyzw  [SLOTS];
  logic [6:0]   slot_oc    [SLOTS];

  logic [1:0]   in_slot;
  logic [1:0]   wr_slot;
  logic         pos_fire;

  // ------------------------------------------------------------ beat control
  logic [2:0] beat;
  logic       beat0_take;
  logic       attr_fire;

  assign beat0_take = beat_valid & (beat == 3'd0) & ~in_full & ~slot_valid[in_slot];

  assign attr_wr_req  = beat_valid & (beat != 3'd0);
  assign attr_wr_pair = 2'(beat - 3'd1);
  assign attr_wr_addr = in_ptr[7:0];
  assign attr_wr_data = beat_data;
  assign attr_fire    = attr_wr_req & attr_wr_gnt;

  assign beat_ready = beat0_take | attr_fire;

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat    <= 3'd0;
      in_slot <= 2'd0;
    end else if (beat_ready) begin
      beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
      if (beat0_take) begin
        in_slot <= next_slot(in_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ptr <= 9'd0;
    end else if (beat_ready && (beat == 3'd4)) begin
      in_ptr <= in_ptr + 9'd1;
    end
  end

  // ------------------------------------------------------------ distance ops
  // Far goes first, straight from beat 0. Left, right, bottom and top follow
  // from the slot in the next four cycles, while the attribute beats arrive.
  logic        seq_active;
  logic [1:0]  seq_op;
  logic [1:0]  seq_slot;

  logic        fma_in_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic        fma_out_valid;
  logic [31:0] fma_result;

  logic [31:0] seq_x;
  logic [31:0] seq_y;
  logic [31:0] seq_w;
  logic [31:0] seq_c;

  assign seq_x = slot_xyzw[seq_slot][31:0];
  assign seq_y = slot_xyzw[seq_slot][63:32];
  assign seq_w = slot_xyzw[seq_slot][127:96];

  always_comb begin
    case (seq_op)
      2'd0:    seq_c = seq_x;
      2'd1:    seq_c = {~seq_x[31], seq_x[30:0]};
      2'd2:    seq_c = seq_y;
      default: seq_c = {~seq_y[31], seq_y[30:0]};
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      seq_active   <= 1'b0;
      seq_op       <= 2'd0;
      seq_slot     <= 2'd0;
      fma_in_valid <= 1'b0;
    end else begin
      fma_in_valid <= beat0_take | seq_active;
      if (beat0_take) begin
        seq_active <= 1'b1;
        seq_op     <= 2'd0;
        seq_slot   <= in_slot;
      end else if (seq_active) begin
        seq_op <= seq_op + 2'd1;
        if (seq_op == 2'd3) begin
          seq_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat0_take) begin
      fma_a <= beat_data[95:64];
      fma_b <= FP_MINUS_ONE;
      fma_c <= beat_data[127:96];
    end else if (seq_active) begin
      fma_a <= guard;
      fma_b <= seq_w;
      fma_c <= seq_c;
    end
  end

  zclp_fp_fma u_fma (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (fma_in_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .out_valid (fma_out_valid),
    .result    (fma_result)
  );

  // ------------------------------------------------------------ result merge
  // Results return in issue order, five per vertex, so a counter names the
  // plane and the slot.
  logic [2:0] res_op;
  logic [1:0] res_slot;
  logic       res_last;

  assign res_last = fma_out_valid & (res_op == 3'd4);

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_op   <= 3'd0;
      res_slot <= 2'd0;
    end else if (fma_out_valid) begin
      if (res_op == 3'd4) begin
        res_op   <= 3'd0;
        res_slot <= next_slot(res_slot);
      end else begin
        res_op <= res_op + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------ slot state
  logic [6:0] beat_oc;

  assign beat_oc = {all_ones(beat_data[30:23]) | all_ones(beat_data[62:55])
                    | all_ones(beat_data[94:87]) | all_ones(beat_data[126:119]),
                    5'd0,
                    outside(beat_data[95:64])};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge gclk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
        slot_done[s]  <= 1'b0;
      end else begin
        if (beat0_take && (in_slot == 2'(s))) begin
          slot_valid[s] <= 1'b1;
          slot_done[s]  <= 1'b0;
        end else if (pos_fire && (wr_slot == 2'(s))) begin
          slot_valid[s] <= 1'b0;
        end
        if (res_last && (res_slot == 2'(s))) begin
          slot_done[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (beat0_take && (in_slot == 2'(s))) begin
        slot_xyzw[s] <= beat_data[127:0];
      end
    end

    always_ff @(posedge gclk) begin
      if (beat0_take && (in_slot == 2'(s))) begin
        slot_oc[s] <= beat_oc;
      end else if (fma_out_valid && (res_slot == 2'(s))) begin
        slot_oc[s][res_op + 3'd1] <= outside(fma_result);
      end
    end
  end

  // ------------------------------------------------------------ position write
  // The position goes out once its outcode is complete and all four
  // attribute beats of the vertex have been written.
  assign pos_wr_req     = slot_valid[wr_slot] & slot_done[wr_slot] & (in_ptr != wr_ptr);
  assign pos_wr_addr    = wr_ptr[7:0];
  assign pos_wr_xyzw    = slot_xyzw[wr_slot];
  assign pos_wr_outcode = slot_oc[wr_slot];
  assign pos_fire       = pos_wr_req & pos_wr_gnt;

  assign oc_we    = pos_fire;
  assign oc_waddr = wr_ptr[7:0];
  assign oc_wdata = slot_oc[wr_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 9'd0;
    end else if (pos_fire) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      wr_slot <= 2'd0;
    end else if (pos_fire) begin
      wr_slot <= next_slot(wr_slot);
    end
  end

  assign busy = skid_busy | (beat != 3'd0) | slot_valid[0] | slot_valid[1] | slot_valid[2];

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // The next beat 0 cannot arrive before the four ops of the last one issued
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(beat0_take && seq_active));
      assert (!(res_last && !slot_valid[res_slot]));
    end
  end
`endif

endmodule
