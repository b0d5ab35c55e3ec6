// ============================================================================
// zclp_clip_engine.sv  Sutherland-Hodgman clip engine
// ============================================================================

module zclp_clip_engine
  import zclp_pkg::*;
#(
  // Vertices kept per pass; only lowered by the unit bench, to reach the
  // discard rule that exact polygons never trigger
  parameter int POLY_CAP = POLY_MAX,
  // Latencies of the FP units, which set the stream's schedule
  parameter int FMA_LAT  = FMA_LATENCY,
  parameter int DIV_LAT  = DIV_LATENCY,
  // Start a pass before the previous pass of its context has drained, and
  // return the reservation beyond a bound on the final polygon before the
  // final pass
  parameter bit PASS_OVERLAP = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // Triangles from the classifier
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_idx0,
  input  logic [7:0]   in_idx1,
  input  logic [7:0]   in_idx2,
  input  logic [5:0]   in_planes,
  input  logic [31:0]  guard,

  // Ring position reads
  output logic         pos_rd_req,
  input  logic         pos_rd_gnt,
  output logic [7:0]   pos_rd_addr,
  input  logic [127:0] pos_rd_xyzw,

  // Slot allocator; the head result is walked and committed only in turn
  input  logic [6:0]   slot_head,
  input  logic         commit_turn,
  output logic         commit_valid,
  output logic [3:0]   commit_count,
  output logic         spare_valid,
  output logic [4:0]   spare_count,

  // Clip position writes
  output logic         cpw_valid,
  input  logic         cpw_ready,
  output logic [5:0]   cpw_slot,
  output logic [191:0] cpw_data,

  // Interpolation jobs
  output logic         job_valid,
  input  logic         job_ready,
  output logic [5:0]   job_slot,
  output logic [7:0]   job_idx0,
  output logic [7:0]   job_idx1,
  output logic [7:0]   job_idx2,
  output logic [31:0]  job_b1,
  output logic [31:0]  job_b2,

  // Results to the output order unit
  output logic         res_valid,
  input  logic         res_ready,
  output logic [3:0]   res_count,
  output logic [80:0]  res_refs,
  output logic [6:0]   res_slot_end,

  output logic         busy
);

  localparam int         CTX_COUNT  = 3;
  localparam int         DESC_DEPTH = 4;
  localparam int         RING_SIZE  = 10;
  localparam logic [1:0] KIND_POLY  = 2'd0;
  localparam logic [1:0] KIND_DEAD  = 2'd1;
  localparam logic [1:0] KIND_ORIG  = 2'd2;

  function automatic logic [5:0] region_base(input logic [2:0] region);
    logic [5:0] base;
    case (region)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd9;
      3'd2:    base = 6'd18;
      3'd3:    base = 6'd27;
      3'd4:    base = 6'd36;
      3'd5:    base = 6'd45;
      default: base = 6'd54;
    endcase
    return base;
  endfunction

  function automatic logic [1:0] ctx_next(input logic [1:0] ctx);
    return (ctx == 2'd2) ? 2'd0 : ctx + 2'd1;
  endfunction

  // ------------------------------------------------------------ slot phase
  // One-hot phase of the 7-cycle slot; every slot starts in phase 0
  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 7'd1;
    end else begin
      phase <= {phase[5:0], phase[6]};
    end
  end

  // ------------------------------------------------------------ input queue
  logic [23:0] queue_idx    [2];
  logic [5:0]  queue_planes [2];
  logic        queue_wptr;
  logic        queue_rptr;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // Low in reset so that nothing offered then is taken as accepted
  assign in_ready   = (queue_count != 2'd2) & ~rst;
  assign queue_push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wptr  <= 1'b0;
      queue_rptr  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_wptr <= ~queue_wptr;
      end
      if (queue_pop) begin
        queue_rptr <= ~queue_rptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_idx[queue_wptr]    <= {in_idx2, in_idx1, in_idx0};
      queue_planes[queue_wptr] <= in_planes;
    end
  end

  // --------------------------------------------------------------- contexts
  logic [CTX_COUNT-1:0] ctx_valid;
  logic [CTX_COUNT-1:0] ctx_fetched;
  logic [CTX_COUNT-1:0] ctx_pushed;
  logic [CTX_COUNT-1:0] ctx_dead;
  logic [CTX_COUNT-1:0] ctx_busy;
  logic [1:0]           ctx_writes [CTX_COUNT];
  logic [CTX_COUNT-1:0] ctx_region;
  logic [5:0]           region_reading;
  logic [5:0]           ctx_planes [CTX_COUNT];
  logic [3:0]           ctx_n      [CTX_COUNT];
  logic [3:0]           ctx_m      [CTX_COUNT];
  logic [23:0]          ctx_idx    [CTX_COUNT];
  logic [1:0]           alloc_ptr;
  logic [1:0]           head_ptr;
  logic [1:0]           push_ptr;
  logic [3:0]           credit;

  logic         alloc;
  logic         release_head;
  logic         null_push;
  logic [1:0]   null_kind;

  // Stream and output interfaces
  logic         end_valid;
  logic         end_final;
  logic [1:0]   end_ctx;
  logic [1:0]   end_desc;
  logic [3:0]   end_count;
  logic [3:0]   end_new;
  logic [17:0]  end_tags;
  logic [3:0]   end_spare;
  logic [4:0]   end_wait;
  logic         drain_valid;
  logic [1:0]   drain_ctx;
  logic         release_final;
  logic [2:0]   release_final_src;
  logic         release_other;
  logic [1:0]   release_other_ctx;
  logic [6:0]   read_free;
  logic [6:0]   write_free;
  logic         ring_set;
  logic [9:0]   ring_set_mask;
  logic         ring_re;
  logic [5:0]   ring_raddr;
  logic         ring_pop;
  logic [1:0]   desc_wptr;
  logic [2:0]   desc_count;
  logic         fetch_wr_valid;
  logic [1:0]   fetch_wr_ctx;
  logic [1:0]   fetch_wr_vertex;
  logic [127:0] fetch_wr_xyzw;

  // A context is handed on once its final pass has started: that pass only
  // reads its source region, so the next triangle fetches into the other
  // one. A region still read by a final pass takes no fetch and no pass
  // output until the reads are over.
  assign alloc        = ~ctx_valid[alloc_ptr] & (queue_count != 2'd0)
                      & ~region_reading[{alloc_ptr, ctx_region[alloc_ptr]}];
  assign queue_pop    = alloc;
  assign release_head = ctx_valid[head_ptr] & ctx_pushed[head_ptr] & ctx_fetched[head_ptr]
                      & (ctx_writes[head_ptr] == 2'd0);

  // ------------------------------------------------------------ pass issue
  // Phase 4 finds the contexts that may start a pass, phase 5 picks the
  // oldest, phase 6 loads the next slot. A final pass only starts in
  // input order, with room in the output ring for its worst case.
  logic [CTX_COUNT-1:0] single_plane;
  logic [3:0]           ring_need [CTX_COUNT];
  logic [CTX_COUNT-1:0] eligible;
  logic [CTX_COUNT-1:0] eligible_q;
  logic [CTX_COUNT-1:0] ctx_wait_done;

  always_comb begin
    for (int c = 0; c < CTX_COUNT; c++) begin
      logic [4:0] bound;
      single_plane[c] = ((ctx_planes[c] & (ctx_planes[c] - 6'd1)) == 6'd0);
      bound           = {1'b0, ctx_m[c]} + {1'b0, ctx_n[c][3:1], 1'b0};
      ring_need[c]    = (bound > 5'(POLY_CAP)) ? 4'(POLY_CAP) : bound[3:0];
      eligible[c]     = ctx_valid[c] & ctx_fetched[c] & ~ctx_busy[c] & ~ctx_dead[c] & ~ctx_pushed[c]
                      & ctx_wait_done[c] & (ctx_planes[c] != 6'd0)
                      & ((~single_plane[c] & ~region_reading[{2'(c), ~ctx_region[c]}])
                         | ((push_ptr == 2'(c)) & (credit >= ring_need[c])
                            & (desc_count != 3'(DESC_DEPTH))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible_q <= '0;
    end else if (phase[4]) begin
      eligible_q <= eligible;
    end
  end

  // Current pass of the stream
  logic       cur_active;
  logic [1:0] cur_ctx;
  logic       cur_final;
  logic [1:0] cur_desc;
  logic [3:0] cur_need;
  logic [2:0] cur_src;
  logic [2:0] cur_dest;
  logic [3:0] cur_n;
  logic [3:0] cur_k;
  logic [5:0] cur_plane;

  // Selection
  logic       want_new;
  logic       pick_valid;
  logic [1:0] pick_ctx;
  logic       sel_valid;
  logic [1:0] sel_ctx;
  logic       sel_final;
  logic [3:0] sel_need;
  logic [2:0] sel_src;
  logic [2:0] sel_dest;
  logic [3:0] sel_n;
  logic [5:0] sel_plane;

  assign want_new = ~cur_active | (cur_k == cur_n);

  always_comb begin
    logic [1:0] age1;
    logic [1:0] age2;
    age1       = ctx_next(head_ptr);
    age2       = ctx_next(age1);
    pick_valid = 1'b1;
    if (eligible_q[head_ptr]) begin
      pick_ctx = head_ptr;
    end else if (eligible_q[age1]) begin
      pick_ctx = age1;
    end else begin
      pick_ctx   = age2;
      pick_valid = eligible_q[age2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else if (phase[5]) begin
      sel_valid <= want_new & pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[5]) begin
      sel_ctx   <= pick_ctx;
      sel_final <= single_plane[pick_ctx];
      sel_need  <= ring_need[pick_ctx];
      sel_src   <= {pick_ctx, ctx_region[pick_ctx]};
      sel_dest  <= single_plane[pick_ctx] ? 3'd6 : {pick_ctx, ~ctx_region[pick_ctx]};
      sel_n     <= ctx_n[pick_ctx];
      sel_plane <= ctx_planes[pick_ctx] & ~(ctx_planes[pick_ctx] - 6'd1);
    end
  end

  // Slot formation in phase 6
  logic       slot_mid;
  logic       slot_closing;
  logic       slot_new;
  logic       slot_load;
  logic       final_issue;
  logic       slot_v_first;
  logic [5:0] slot_v_addr;
  logic [5:0] slot_v_plane;

  assign slot_mid     = cur_active & (cur_k != cur_n);
  assign slot_closing = cur_active & (cur_k == cur_n);
  assign slot_new     = phase[6] & sel_valid;
  assign slot_load    = phase[6] & (cur_active | sel_valid);
  assign final_issue  = slot_new & sel_final;

  always_comb begin
    if (slot_mid) begin
      slot_v_first = 1'b0;
      slot_v_addr  = region_base(cur_src) + {2'd0, cur_k};
      slot_v_plane = cur_plane;
    end else begin
      slot_v_first = 1'b1;
      slot_v_addr  = region_base(sel_src);
      slot_v_plane = sel_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
    end else if (phase[6]) begin
      if (slot_new) begin
        cur_active <= 1'b1;
      end else if (slot_closing) begin
        cur_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      if (slot_mid) begin
        cur_k <= cur_k + 4'd1;
      end
      if (slot_new) begin
        cur_ctx   <= sel_ctx;
        cur_final <= sel_final;
        cur_desc  <= desc_wptr;
        cur_need  <= sel_need;
        cur_src   <= sel_src;
        cur_dest  <= sel_dest;
        cur_n     <= sel_n;
        cur_k     <= 4'd1;
        cur_plane <= sel_plane;
      end
    end
  end

  // ------------------------------------------------------- context updates
  logic [1:0] null_ctx;

  assign null_ctx  = push_ptr;
  assign null_push = ctx_valid[null_ctx] & ~ctx_pushed[null_ctx]
                   & (ctx_dead[null_ctx] | (ctx_planes[null_ctx] == 6'd0))
                   & (desc_count != 3'(DESC_DEPTH)) & ~final_issue;
  assign null_kind = ctx_dead[null_ctx] ? KIND_DEAD : KIND_ORIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid      <= '0;
      ctx_fetched    <= '0;
      ctx_pushed     <= '0;
      ctx_dead       <= '0;
      ctx_busy       <= '0;
      ctx_region     <= '0;
      region_reading <= '0;
      alloc_ptr      <= '0;
      head_ptr       <= '0;
      push_ptr       <= '0;
      credit         <= 4'(RING_SIZE);
      for (int c = 0; c < CTX_COUNT; c++) begin
        ctx_writes[c] <= '0;
      end
    end else begin
      credit <= credit - (final_issue ? sel_need : 4'd0)
                       + ((end_valid && end_final) ? end_spare : 4'd0)
                       + {3'd0, ring_pop};

      if (alloc) begin
        ctx_valid[alloc_ptr]   <= 1'b1;
        ctx_fetched[alloc_ptr] <= 1'b0;
        ctx_pushed[alloc_ptr]  <= 1'b0;
        ctx_dead[alloc_ptr]    <= 1'b0;
        ctx_busy[alloc_ptr]    <= 1'b0;
        alloc_ptr              <= ctx_next(alloc_ptr);
      end

      if (release_head) begin
        ctx_valid[head_ptr] <= 1'b0;
        head_ptr            <= ctx_next(head_ptr);
      end

      if (fetch_wr_valid && fetch_wr_vertex == 2'd2) begin
        ctx_fetched[fetch_wr_ctx] <= 1'b1;
      end

      if (end_valid && !end_final && end_count < 4'd3) begin
        ctx_dead[end_ctx] <= 1'b1;
      end

      if (PASS_OVERLAP ? (end_valid && !end_final) : drain_valid) begin
        ctx_busy[PASS_OVERLAP ? end_ctx : drain_ctx] <= 1'b0;
      end

      if (release_final) begin
        region_reading[release_final_src] <= 1'b0;
      end

      // Passes of a context still writing its regions: the next pass may
      // start before the last write of the previous one
      for (int c = 0; c < CTX_COUNT; c++) begin
        ctx_writes[c] <= ctx_writes[c]
                       + {1'b0, slot_new & ~sel_final & (sel_ctx == 2'(c))}
                       - {1'b0, release_other & (release_other_ctx == 2'(c))};
      end

      if (null_push) begin
        ctx_pushed[null_ctx] <= 1'b1;
        push_ptr             <= ctx_next(push_ptr);
      end

      // A final pass marks its source region as read, any other pass holds
      // the context until its last write
      if (slot_new) begin
        ctx_busy[sel_ctx]   <= 1'b1;
        ctx_region[sel_ctx] <= ~ctx_region[sel_ctx];
        if (sel_final) begin
          ctx_pushed[sel_ctx]     <= 1'b1;
          push_ptr                <= ctx_next(push_ptr);
          region_reading[sel_src] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      ctx_idx[alloc_ptr]    <= queue_idx[queue_rptr];
      ctx_planes[alloc_ptr] <= queue_planes[queue_rptr];
      ctx_n[alloc_ptr]      <= 4'd3;
      ctx_m[alloc_ptr]      <= 4'd0;
    end
    if (slot_new) begin
      ctx_planes[sel_ctx] <= ctx_planes[sel_ctx] & ~sel_plane;
    end
    if (end_valid && !end_final) begin
      ctx_n[end_ctx] <= end_count;
      ctx_m[end_ctx] <= end_new;
    end
  end

  // Largest polygon after the planes left: a pass over n vertices emits at
  // most n + n / 2, a bound that holds for the non-convex polygons of
  // rounded arithmetic too, and never more than POLY_CAP
  function automatic logic [3:0] final_bound(input logic [3:0] count, input logic [5:0] planes);
    logic [3:0] bound;
    bound = count;
    for (int p = 0; p < 6; p++) begin
      if (planes[p]) begin
        bound = bound + {1'b0, bound[3:1]};
        if (bound > 4'(POLY_CAP)) begin
          bound = 4'(POLY_CAP);
        end
      end
    end
    return bound;
  endfunction

  // Reservation given back as soon as the final polygon is known, for an
  // allocator that returns it before the commit
  if (PASS_OVERLAP) begin : g_overlap
    logic [3:0] ctx_age  [CTX_COUNT];
    logic [4:0] ctx_wait [CTX_COUNT];
    logic [3:0] ctx_keep [CTX_COUNT];
    logic [3:0] desc_keep [DESC_DEPTH];
    logic [3:0] end_bound;
    logic [3:0] end_keep;
    logic       end_early;

    // Slots since the context's last pass started, against the wait that
    // pass reported
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int c = 0; c < CTX_COUNT; c++) begin
          ctx_age[c]  <= '0;
          ctx_wait[c] <= '0;
        end
      end else begin
        for (int c = 0; c < CTX_COUNT; c++) begin
          if (slot_new && sel_ctx == 2'(c)) begin
            ctx_age[c] <= '0;
          end else if (phase[6] && ctx_age[c] != 4'd15) begin
            ctx_age[c] <= ctx_age[c] + 4'd1;
          end
        end
        if (alloc) begin
          ctx_wait[alloc_ptr] <= '0;
        end
        if (end_valid && !end_final) begin
          ctx_wait[end_ctx] <= end_wait;
        end
      end
    end

    for (genvar c = 0; c < CTX_COUNT; c++) begin : g_wait_done
      assign ctx_wait_done[c] = ({1'b0, ctx_age[c]} + 5'd1) >= ctx_wait[c];
    end

    // Slots still reserved by each context's triangle. The context passes
    // to the next triangle once its final pass has started, so that pass
    // keeps its count by descriptor.
    assign end_bound = final_bound(end_count, ctx_planes[end_ctx]);
    assign end_keep  = end_final ? desc_keep[end_desc] : ctx_keep[end_ctx];
    assign end_early = end_valid & ~end_final & (end_count >= 4'd3) & (end_bound < end_keep);

    always_ff @(posedge clk) begin
      if (alloc) begin
        ctx_keep[alloc_ptr] <= 4'(SLOT_RESERVE);
      end
      if (end_early) begin
        ctx_keep[end_ctx] <= end_bound;
      end
      if (final_issue) begin
        desc_keep[desc_wptr] <= ctx_keep[sel_ctx];
      end
    end

    assign spare_valid = (end_valid & end_final) | end_early | null_push;
    assign spare_count = ((end_valid && end_final) ? 5'(end_keep) - ((end_count >= 4'd3) ? 5'(end_new) : 5'd0)
                                                   : 5'd0)
                       + (end_early ? 5'(end_keep) - 5'(end_bound) : 5'd0)
                       + (null_push ? 5'(ctx_keep[null_ctx]) : 5'd0);
  end else begin : g_drain
    logic unused_wait;
    assign unused_wait   = ^end_wait;
    assign ctx_wait_done = '1;
    assign spare_valid   = (end_valid & end_final) | null_push;
    assign spare_count   = ((end_valid && end_final) ? 5'(SLOT_RESERVE) - ((end_count >= 4'd3) ? 5'(end_new) : 5'd0)
                                                     : 5'd0)
                         + (null_push ? 5'(SLOT_RESERVE) : 5'd0);
  end

  // --------------------------------------------------------- position fetch
  // A context stays allocated while its fetch is outstanding, which keeps
  // busy high
  zclp_clip_fetch u_fetch (
    .clk         (clk),
    .rst         (rst),
    .phase       (phase),
    .write_free  (write_free),
    .alloc       (alloc),
    .ctx_idx     ({ctx_idx[2], ctx_idx[1], ctx_idx[0]}),
    .pos_rd_req  (pos_rd_req),
    .pos_rd_gnt  (pos_rd_gnt),
    .pos_rd_addr (pos_rd_addr),
    .pos_rd_xyzw (pos_rd_xyzw),
    .wr_valid    (fetch_wr_valid),
    .wr_ctx      (fetch_wr_ctx),
    .wr_vertex   (fetch_wr_vertex),
    .wr_xyzw     (fetch_wr_xyzw)
  );

  // ----------------------------------------------------------- vertex stream
  logic        st_xy_re;
  logic [5:0]  st_xy_raddr;
  logic        st_xy_we;
  logic [5:0]  st_xy_waddr;
  logic [63:0] st_xy_wdata;
  logic        st_zw_re;
  logic [5:0]  st_zw_raddr;
  logic        st_zw_we;
  logic [5:0]  st_zw_waddr;
  logic [63:0] st_zw_wdata;
  logic        st_b_re;
  logic [5:0]  st_b_raddr;
  logic        st_b_we;
  logic [5:0]  st_b_waddr;
  logic [63:0] st_b_wdata;
  logic [63:0] xy_rdata;
  logic [63:0] zw_rdata;
  logic [63:0] b_rdata;
  logic        stream_busy;

  zclp_clip_stream #(
    .POLY_CAP     (POLY_CAP),
    .FMA_LAT      (FMA_LAT),
    .DIV_LAT      (DIV_LAT),
    .PASS_OVERLAP (PASS_OVERLAP)
  ) u_stream (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .guard          (guard),
    .slot_load      (slot_load),
    .slot_v_valid   (slot_mid | slot_new),
    .slot_v_first   (slot_v_first),
    .slot_v_addr    (slot_v_addr),
    .slot_v_plane   (slot_v_plane),
    .slot_e_valid   (cur_active),
    .slot_e_closing (slot_closing),
    .slot_e_first   (cur_k == 4'd1),
    .slot_e_final   (cur_final),
    .slot_e_ctx     (cur_ctx),
    .slot_e_desc    (cur_desc),
    .slot_e_need    (cur_need),
    .slot_e_src     (cur_src),
    .slot_e_dest    (cur_dest),
    .slot_e_s_index (cur_k - 4'd1),
    .slot_e_e_index (slot_closing ? 4'd0 : cur_k),
    .tag_init        (alloc),
    .tag_init_region ({alloc_ptr, ctx_region[alloc_ptr]}),
    .xy_re          (st_xy_re),
    .xy_raddr       (st_xy_raddr),
    .xy_rdata       (xy_rdata),
    .xy_we          (st_xy_we),
    .xy_waddr       (st_xy_waddr),
    .xy_wdata       (st_xy_wdata),
    .zw_re          (st_zw_re),
    .zw_raddr       (st_zw_raddr),
    .zw_rdata       (zw_rdata),
    .zw_we          (st_zw_we),
    .zw_waddr       (st_zw_waddr),
    .zw_wdata       (st_zw_wdata),
    .b_re           (st_b_re),
    .b_raddr        (st_b_raddr),
    .b_rdata        (b_rdata),
    .b_we           (st_b_we),
    .b_waddr        (st_b_waddr),
    .b_wdata        (st_b_wdata),
    .read_free      (read_free),
    .write_free     (write_free),
    .end_valid      (end_valid),
    .end_final      (end_final),
    .end_ctx        (end_ctx),
    .end_desc       (end_desc),
    .end_count      (end_count),
    .end_new        (end_new),
    .end_tags       (end_tags),
    .end_spare      (end_spare),
    .end_wait       (end_wait),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .release_final     (release_final),
    .release_final_src (release_final_src),
    .release_other     (release_other),
    .release_other_ctx (release_other_ctx),
    .ring_set       (ring_set),
    .ring_set_mask  (ring_set_mask),
    .busy           (stream_busy)
  );

  // ------------------------------------------------------- polygon buffer
  // The stream and the output stage read in disjoint phases; the stream
  // and the position fetch write in disjoint phases.
  logic [5:0]  fetch_waddr;
  logic [63:0] fetch_b;

  assign fetch_waddr = region_base({fetch_wr_ctx, ctx_region[fetch_wr_ctx]}) + {4'd0, fetch_wr_vertex};

  always_comb begin
    case (fetch_wr_vertex)
      2'd1:    fetch_b = {32'd0, FP_ONE};
      2'd2:    fetch_b = {FP_ONE, 32'd0};
      default: fetch_b = 64'd0;
    endcase
  end

  zclp_rf_64x64 u_poly_xy (
    .clk   (clk),
    .re    (st_xy_re | ring_re),
    .raddr (st_xy_re ? st_xy_raddr : ring_raddr),
    .rdata (xy_rdata),
    .we    (st_xy_we | fetch_wr_valid),
    .waddr (st_xy_we ? st_xy_waddr : fetch_waddr),
    .wdata (st_xy_we ? st_xy_wdata : fetch_wr_xyzw[63:0])
  );

  zclp_rf_64x64 u_poly_zw (
    .clk   (clk),
    .re    (st_zw_re | ring_re),
    .raddr (st_zw_re ? st_zw_raddr : ring_raddr),
    .rdata (zw_rdata),
    .we    (st_zw_we | fetch_wr_valid),
    .waddr (st_zw_we ? st_zw_waddr : fetch_waddr),
    .wdata (st_zw_we ? st_zw_wdata : fetch_wr_xyzw[127:64])
  );

  zclp_rf_64x64 u_poly_b (
    .clk   (clk),
    .re    (st_b_re | ring_re),
    .raddr (st_b_re ? st_b_raddr : ring_raddr),
    .rdata (b_rdata),
    .we    (st_b_we | fetch_wr_valid),
    .waddr (st_b_we ? st_b_waddr : fetch_waddr),
    .wdata (st_b_we ? st_b_wdata : fetch_b)
  );

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Port sharing is conflict-free by construction of the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(ring_re && (st_xy_re || st_zw_re || st_b_re)));
      assert (!(fetch_wr_valid && (st_xy_we || st_zw_we || st_b_we)));
    end
  end
`endif

  // ------------------------------------------------------------ output stage
  logic output_busy;

  zclp_clip_output u_output (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .read_free     (read_free),
    .push_valid    (final_issue | null_push),
    .push_kind     (final_issue ? KIND_POLY : null_kind),
    .push_idx      (final_issue ? ctx_idx[sel_ctx] : ctx_idx[null_ctx]),
    .desc_wptr     (desc_wptr),
    .desc_count    (desc_count),
    .fill_valid    (end_valid & end_final),
    .fill_desc     (end_desc),
    .fill_count    (end_count),
    .fill_tags     (end_tags),
    .ring_set      (ring_set),
    .ring_set_mask (ring_set_mask),
    .ring_re       (ring_re),
    .ring_raddr    (ring_raddr),
    .xy_rdata      (xy_rdata),
    .zw_rdata      (zw_rdata),
    .b_rdata       (b_rdata),
    .ring_pop      (ring_pop),
    .slot_head     (slot_head),
    .walk_turn     (commit_turn),
    .commit_valid  (commit_valid),
    .commit_count  (commit_count),
    .cpw_valid     (cpw_valid),
    .cpw_ready     (cpw_ready),
    .cpw_slot      (cpw_slot),
    .cpw_data      (cpw_data),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_slot      (job_slot),
    .job_idx0      (job_idx0),
    .job_idx1      (job_idx1),
    .job_idx2      (job_idx2),
    .job_b1        (job_b1),
    .job_b2        (job_b2),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_count     (res_count),
    .res_refs      (res_refs),
    .res_slot_end  (res_slot_end),
    .busy          (output_busy)
  );

  assign busy = (queue_count != 2'd0) | (ctx_valid != '0) | stream_busy | output_busy;

endmodule
