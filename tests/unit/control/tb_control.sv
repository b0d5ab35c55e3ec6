// ============================================================================
// tb_control.sv  Classifier, allocator, output order and retire bench
// ============================================================================

`timescale 1ns/1ps

module tb_control;

  import zclp_pkg::*;

  // ------------------------------------------------------------------ clock
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst;
  logic        rst_hs;

  // Vertex producer
  logic [8:0]  wr_ptr;
  logic        oc_we;
  logic [7:0]  oc_waddr;
  logic [6:0]  oc_wdata;

  // Primitive source
  logic        prim_valid;
  logic        prim_ready;
  logic [7:0]  prim_idx0;
  logic [7:0]  prim_idx1;
  logic [7:0]  prim_idx2;
  logic [8:0]  prim_free;
  logic [5:0]  plane_en;

  // Internal wiring, as in the top level
  logic [7:0]  oc_raddr0, oc_raddr1, oc_raddr2;
  logic [6:0]  oc_rdata0, oc_rdata1, oc_rdata2;
  logic        ord_valid, ord_ready;
  logic [1:0]  ord_kind;
  logic [7:0]  ord_idx0, ord_idx1, ord_idx2;
  logic [8:0]  ord_free;
  logic        cl_clip_valid, cl_clip_ready;
  logic [7:0]  cl_clip_idx0, cl_clip_idx1, cl_clip_idx2;
  logic [5:0]  cl_clip_planes;
  logic        ce_in_ready;
  logic        rsv_ok, rsv_take;
  logic [6:0]  slot_head;
  logic        commit_valid;
  logic [3:0]  commit_count;
  logic        slot_free_valid;
  logic [3:0]  slot_free_count;
  logic [6:0]  slots_used;
  logic        res_valid, res_ready;
  logic [3:0]  res_count;
  logic [80:0] res_refs;
  logic [6:0]  res_slot_end;
  logic [6:0]  done_ptr;
  logic        tri_valid, tri_ready;
  logic [8:0]  tri_ref0, tri_ref1, tri_ref2;
  logic        tri_done;
  logic        ret_valid, ret_ready;
  logic [2:0]  ret_nout;
  logic [8:0]  ret_free;
  logic [3:0]  ret_nslots;
  logic [8:0]  ring_tail;
  logic        stat_clip, stat_slot_wait;
  logic        class_busy, order_busy, retire_busy;

  // ------------------------------------------------------------------ DUT
  zclp_outcode_table u_oc (
    .clk (clk), .we (oc_we), .waddr (oc_waddr), .wdata (oc_wdata),
    .raddr0 (oc_raddr0), .raddr1 (oc_raddr1), .raddr2 (oc_raddr2),
    .rdata0 (oc_rdata0), .rdata1 (oc_rdata1), .rdata2 (oc_rdata2)
  );

  zclp_classifier u_cls (
    .clk (clk), .gclk (clk), .rst (rst), .rst_hs (rst_hs),
    .prim_valid (prim_valid), .prim_ready (prim_ready),
    .prim_idx0 (prim_idx0), .prim_idx1 (prim_idx1), .prim_idx2 (prim_idx2),
    .prim_free (prim_free), .wr_ptr (wr_ptr), .plane_en (plane_en),
    .oc_raddr0 (oc_raddr0), .oc_raddr1 (oc_raddr1), .oc_raddr2 (oc_raddr2),
    .oc_rdata0 (oc_rdata0), .oc_rdata1 (oc_rdata1), .oc_rdata2 (oc_rdata2),
    .ord_valid (ord_valid), .ord_ready (ord_ready), .ord_kind (ord_kind),
    .ord_idx0 (ord_idx0), .ord_idx1 (ord_idx1), .ord_idx2 (ord_idx2), .ord_free (ord_free),
    .clip_valid (cl_clip_valid), .clip_ready (cl_clip_ready),
    .clip_idx0 (cl_clip_idx0), .clip_idx1 (cl_clip_idx1), .clip_idx2 (cl_clip_idx2),
    .clip_planes (cl_clip_planes),
    .stat_clip (stat_clip), .stat_slot_wait (stat_slot_wait), .busy (class_busy)
  );

  assign cl_clip_ready = ce_in_ready & rsv_ok;
  assign rsv_take      = cl_clip_valid & cl_clip_ready;

  zclp_allocator u_alloc (
    .clk (clk), .rst (rst),
    .rsv_ok (rsv_ok), .rsv_take (rsv_take), .slot_head (slot_head),
    .commit_valid (commit_valid), .commit_count (commit_count),
    .spare_valid (1'b0), .spare_count (6'd0),
    .slot_free_valid (slot_free_valid), .slot_free_count (slot_free_count),
    .slots_used (slots_used)
  );

  zclp_order u_ord (
    .clk (clk), .gclk (clk), .rst (rst), .rst_hs (rst_hs),
    .ord_valid (ord_valid), .ord_ready (ord_ready), .ord_kind (ord_kind),
    .ord_idx0 (ord_idx0), .ord_idx1 (ord_idx1), .ord_idx2 (ord_idx2), .ord_free (ord_free),
    .res_valid (res_valid), .res_ready (res_ready), .res_count (res_count),
    .res_refs (res_refs), .res_slot_end (res_slot_end), .done_ptr (done_ptr),
    .tri_valid (tri_valid), .tri_ready (tri_ready),
    .tri_ref0 (tri_ref0), .tri_ref1 (tri_ref1), .tri_ref2 (tri_ref2),
    .ret_valid (ret_valid), .ret_ready (ret_ready), .ret_nout (ret_nout),
    .ret_free (ret_free), .ret_nslots (ret_nslots), .busy (order_busy)
  );

  zclp_retire u_ret (
    .clk (clk), .gclk (clk), .rst (rst), .rst_hs (rst_hs), .tri_done (tri_done),
    .ret_valid (ret_valid), .ret_ready (ret_ready), .ret_nout (ret_nout),
    .ret_free (ret_free), .ret_nslots (ret_nslots), .ring_tail (ring_tail),
    .slot_free_valid (slot_free_valid), .slot_free_count (slot_free_count),
    .busy (retire_busy)
  );

  // ------------------------------------------------------------------ random
  int unsigned rng_state;
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction
  function automatic bit chance(input int percent);
    return (rnd() % 100) < percent;
  endfunction
  function automatic int range(input int lo, input int hi);
    return lo + int'(rnd() % unsigned'(hi - lo + 1));
  endfunction

  // ------------------------------------------------------------------ stream
  // Vertices and triangles of one phase, by sequence number since reset
  int vtx_oc   [$];
  int tri_v0   [$];
  int tri_v1   [$];
  int tri_v2   [$];
  int tri_free [$];
  int tri_tail [$];
  int tri_kind [$];
  int tri_nout [$];
  int tri_nslot[$];
  int tri_clip [$];
  int prefix_free [$];
  int nv;
  int ntri;

  function automatic int rand_outcode();
    int r;
    r = range(0, 99);
    if (r < 50) return 0;
    if (r < 80) return 1 << range(0, 5);
    if (r < 95) return (1 << range(0, 5)) | (1 << range(0, 5));
    return range(0, 127);
  endfunction

  function automatic int kind_of(input int o0, input int o1, input int o2);
    int m0, m1, m2;
    m0 = o0 & {1'b1, plane_en};
    m1 = o1 & {1'b1, plane_en};
    m2 = o2 & {1'b1, plane_en};
    if (((m0 | m1 | m2) & 64) != 0 || (m0 & m1 & m2 & 63) != 0) return int'(KIND_CULL);
    if (((m0 | m1 | m2) & 63) == 0) return int'(KIND_PASS);
    return int'(KIND_CLIP);
  endfunction

  task automatic add_tri(input int a, input int b, input int c);
    tri_v0.push_back(a);
    tri_v1.push_back(b);
    tri_v2.push_back(c);
  endtask

  task automatic add_vertices(input int count, input int mode, input int plane);
    for (int i = 0; i < count; i++) begin
      case (mode)
        0: vtx_oc.push_back(0);
        1: vtx_oc.push_back((1 << plane) | (chance(30) ? rand_outcode() & 63 : 0));
        2: vtx_oc.push_back(64 | rand_outcode());
        4: vtx_oc.push_back(chance(60) ? 1 << plane : 0);
        default: vtx_oc.push_back(rand_outcode());
      endcase
    end
  endtask

  // Segments of strips, soups, skipped vertices and wide triangles. The
  // freed count of each triangle is the longest run of oldest vertices that
  // no later triangle references.
  task automatic gen_stream(input int segments, input int mode);
    int base, len, w, m, r, plane, tail, f, window;
    int last_ref [$];
    int enabled [$];
    vtx_oc.delete(); tri_v0.delete(); tri_v1.delete(); tri_v2.delete();
    tri_free.delete(); tri_tail.delete(); tri_kind.delete(); tri_nout.delete();
    tri_nslot.delete(); tri_clip.delete(); prefix_free.delete();
    for (int p = 0; p < 6; p++) if (plane_en[p]) enabled.push_back(p);
    for (int s = 0; s < segments; s++) begin
      base = vtx_oc.size();
      r = (mode == 1) ? 0 : (mode == 2) ? ((s % 2 == 0) ? 0 : 75) : (mode == 3) ? 50 : range(0, 99);
      if (r < 22 || s == segments - 1) begin
        len = (mode == 1) ? 200 : range(1, 30);
        add_vertices(len + 2, 0, 0);
        for (int k = 0; k < len; k++) add_tri(base + k, base + k + 1 + (k & 1), base + k + 2 - (k & 1));
      end else if (r < 36) begin
        // Long culled strip, outside one enabled plane or non-finite
        len = range(20, 160);
        if (enabled.size() == 0 || chance(25)) begin
          add_vertices(len + 2, 2, 0);
        end else begin
          plane = enabled[range(0, enabled.size() - 1)];
          add_vertices(len + 2, 1, plane);
        end
        for (int k = 0; k < len; k++) add_tri(base + k, base + k + 1, base + k + 2);
      end else if (r < 70) begin
        w = range(4, 16);
        m = range(w, 3 * w);
        if (mode == 3 && enabled.size() > 0) begin
          add_vertices(w, 4, enabled[range(0, enabled.size() - 1)]);
        end else begin
          add_vertices(w, 3, 0);
        end
        for (int k = 0; k < m; k++) begin
          int a, b, c;
          a = base + range(0, w - 1);
          do b = base + range(0, w - 1); while (b == a);
          do c = base + range(0, w - 1); while (c == a || c == b);
          add_tri(a, b, c);
        end
      end else if (r < 80) begin
        add_vertices(range(1, 5), 3, 0);
      end else if (r < 88) begin
        window = range(100, 240);
        add_vertices(window + 1, 3, 0);
        add_tri(base, base + window / 2, base + window);
      end else begin
        len = range(5, 40);
        add_vertices(len + 2, 3, 0);
        for (int k = 0; k < len; k++) add_tri(base + k, base + k + 1, base + k + 2);
      end
    end
    nv = vtx_oc.size();
    ntri = tri_v0.size();
    for (int v = 0; v < nv; v++) last_ref.push_back(-1);
    for (int t = 0; t < ntri; t++) begin
      last_ref[tri_v0[t]] = t;
      last_ref[tri_v1[t]] = t;
      last_ref[tri_v2[t]] = t;
    end
    tail = 0;
    prefix_free.push_back(0);
    for (int t = 0; t < ntri; t++) begin
      f = 0;
      tri_tail.push_back(tail);
      while (tail < nv && last_ref[tail] <= t) begin
        tail++;
        f++;
      end
      if (f > 256) $fatal(1, "generator: free %0d over the ring", f);
      if (tri_v0[t] - tri_tail[t] > 255 || tri_v1[t] - tri_tail[t] > 255 || tri_v2[t] - tri_tail[t] > 255)
        $fatal(1, "generator: triangle %0d spans more than the ring", t);
      tri_free.push_back(f);
      prefix_free.push_back(prefix_free[t] + f);
      tri_kind.push_back(kind_of(vtx_oc[tri_v0[t]], vtx_oc[tri_v1[t]], vtx_oc[tri_v2[t]]));
      tri_nout.push_back(tri_kind[t] == int'(KIND_PASS) ? 1 : 0);
      tri_nslot.push_back(0);
      tri_clip.push_back(-1);
    end
  endtask

  // ------------------------------------------------------------------ knobs
  int p_vtx;
  int p_prim;
  int p_ce_ready;
  int p_tri_ready;
  int p_done_adv;
  int ce_delay_max;
  int done_delay_max;
  int bad;
  bit vtx_hold;

  // ------------------------------------------------------------------ state
  int  cycle;
  int  errors;
  int  prod_seq;          // vertices issued by the producer
  int  wr_seq;            // vertices written, as the DUT sees wr_ptr
  int  wr_seq_prev;
  int  src_t;             // next triangle to offer
  int  s0_seq;
  int  cls_seq;
  int  exp_t;
  int  exp_k;
  int  out_count;
  int  ret_seq;
  int  dones_driven;
  int  done_due [$];
  int  last_due;
  int  low_run;
  int  first_take_run;
  bit  watch_first;
  bit  reset_noise;
  int  need_done;

  // Clip engine model
  int          ce_tri [$];
  int          ce_idx [$];
  int          ce_wait;
  int          clip_tri_of [$];
  int          clip_n      [$];
  logic [80:0] clip_refs   [$];
  logic [6:0]  clip_end    [$];
  logic [6:0]  committed_end;
  int          resq_c [$];
  logic [6:0]  slot_seq;
  logic [6:0]  commit_base;
  logic [6:0]  free_seq;
  bit          live [64];
  int          model_in_use;
  int          model_reserved;
  int          slot_frees [$];

  // Coverage
  int free_hold;
  int idx_hold;
  int ring_full;
  int slot_wait;
  int empty_clips;
  int cull_run;
  int cull_run_max;
  int stat_clips;

  logic        tri_ready_r;
  logic        commit_valid_r;
  logic [3:0]  commit_count_r;

  assign tri_ready    = tri_ready_r;
  assign commit_valid = commit_valid_r;
  assign commit_count = commit_count_r;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [8:0] ring_ref(input int seq);
    return {1'b0, 8'(seq)};
  endfunction

  // Next expected output, walking the stream in input order
  function automatic logic [26:0] next_expected(output bit ok);
    logic [26:0] tri_refs;
    ok = 1'b0;
    tri_refs = '0;
    while (exp_t < ntri) begin
      if (tri_kind[exp_t] == int'(KIND_CULL)) begin
        exp_t++;
      end else if (tri_kind[exp_t] == int'(KIND_PASS)) begin
        tri_refs = {ring_ref(tri_v2[exp_t]), ring_ref(tri_v1[exp_t]), ring_ref(tri_v0[exp_t])};
        exp_t++;
        ok = 1'b1;
        return tri_refs;
      end else begin
        int c;
        c = tri_clip[exp_t];
        if (c < 0) return tri_refs;
        if (clip_n[c] == 0) begin
          exp_t++;
        end else begin
          tri_refs = {clip_refs[c][9*(exp_k+2) +: 9], clip_refs[c][9*(exp_k+1) +: 9], clip_refs[c][8:0]};
          exp_k++;
          if (exp_k == clip_n[c] - 2) begin
            exp_k = 0;
            exp_t++;
          end
          ok = 1'b1;
          return tri_refs;
        end
      end
    end
    return tri_refs;
  endfunction

  // ------------------------------------------------------------------ models
  always @(posedge clk) begin
    cycle++;
    low_run <= rst ? 0 : low_run + 1;

    if (rst) begin
      if (prim_ready || tri_valid) fail("handshake pin high in reset");
      prod_seq = 0;
      wr_seq = 0;
      wr_seq_prev = 0;
      wr_ptr <= 9'd0;
      oc_we <= 1'b0;
      src_t = 0;
      s0_seq = 0; cls_seq = 0;
      exp_t = 0; exp_k = 0; out_count = 0; ret_seq = 0; need_done = 0;
      dones_driven = 0; done_due.delete(); last_due = 0;
      // Done pulses in reset must be ignored
      tri_done <= reset_noise & chance(50);
      tri_ready_r <= chance(50);
      ce_tri.delete(); ce_idx.delete(); ce_wait = 0;
      clip_tri_of.delete(); clip_n.delete(); clip_refs.delete(); clip_end.delete(); resq_c.delete();
      slot_seq = 0; free_seq = 0; committed_end <= 7'd0;
      for (int i = 0; i < 64; i++) live[i] = 1'b0;
      model_in_use = 0; model_reserved = 0;
      slot_frees.delete();
      commit_valid_r <= 1'b0;
      res_valid <= 1'b0;
      ce_in_ready <= 1'b0;
      done_ptr <= 7'd0;
      cull_run = 0;
    end else begin
      // ---------------------------------------------------- invariants
      if (int'(9'(wr_ptr - ring_tail)) > 256) fail("ring tail passed the write pointer");
      if (int'(9'(wr_ptr - ring_tail)) == 256) ring_full++;
      if (ring_tail != 9'(prefix_free[ret_seq]))
        fail($sformatf("ring_tail %0d, expected %0d after %0d retires", ring_tail,
                       9'(prefix_free[ret_seq]), ret_seq));
      if (int'(slots_used) != model_in_use + model_reserved)
        fail($sformatf("slots_used %0d, expected %0d + %0d", slots_used, model_in_use, model_reserved));
      if (rsv_ok != (model_in_use + model_reserved <= 55)) fail("rsv_ok does not match the free slots");
      if (slot_head != slot_seq && !commit_valid) fail("slot_head out of step");
      if (stat_slot_wait && !rsv_ok) slot_wait++;
      if (stat_clip) stat_clips++;
      if (stat_clip != (cl_clip_valid && cl_clip_ready)) fail("stat_clip differs from the clip pushes");

      // A clip result leaves only once the clip store has written its slots
      if ((u_ord.skid_push || res_ready) && u_ord.h_kind == KIND_CLIP && 7'(done_ptr - res_slot_end) >= 7'd64)
        fail($sformatf("clip result used with done_ptr %0d before slot end %0d", done_ptr, res_slot_end));

      // ---------------------------------------------------- stage 0 check
      // The freed range may be judged on the written count of one cycle ago
      if (u_cls.head_valid && !u_cls.head_ok && s0_seq < ntri) begin
        if (tri_v0[s0_seq] < wr_seq && tri_v1[s0_seq] < wr_seq && tri_v2[s0_seq] < wr_seq) begin
          if (tri_tail[s0_seq] + tri_free[s0_seq] > wr_seq_prev) begin
            free_hold++;
          end else begin
            fail($sformatf("triangle %0d held although written", s0_seq));
          end
        end else begin
          idx_hold++;
        end
      end
      if (u_cls.head_ready) begin
        if (s0_seq >= ntri) begin
          fail("classified a triangle that was not sent");
        end else begin
          if (tri_v0[s0_seq] >= wr_seq || tri_v1[s0_seq] >= wr_seq || tri_v2[s0_seq] >= wr_seq)
            fail($sformatf("triangle %0d classified before its vertices were written", s0_seq));
          if (tri_tail[s0_seq] + tri_free[s0_seq] > wr_seq)
            fail($sformatf("triangle %0d classified before its freed range was written", s0_seq));
        end
        s0_seq++;
      end

      // ---------------------------------------------------- classifier output
      if (ord_valid && ord_ready) begin
        int t;
        t = cls_seq;
        if (t >= ntri) begin
          fail("order push beyond the stream");
        end else begin
          if (ord_idx0 != 8'(tri_v0[t]) || ord_idx1 != 8'(tri_v1[t]) || ord_idx2 != 8'(tri_v2[t]))
            fail($sformatf("triangle %0d indices", t));
          if (int'(ord_free) != tri_free[t]) fail($sformatf("triangle %0d free", t));
          if (int'(ord_kind) != tri_kind[t])
            fail($sformatf("triangle %0d kind %0d, expected %0d", t, ord_kind, tri_kind[t]));
          if (tri_kind[t] == int'(KIND_CULL)) begin
            cull_run++;
            if (cull_run > cull_run_max) cull_run_max = cull_run;
          end else begin
            cull_run = 0;
          end
          if (ord_kind == KIND_CLIP) begin
            int o0, o1, o2;
            o0 = vtx_oc[tri_v0[t]] & {1'b1, plane_en};
            o1 = vtx_oc[tri_v1[t]] & {1'b1, plane_en};
            o2 = vtx_oc[tri_v2[t]] & {1'b1, plane_en};
            if (!(cl_clip_valid && cl_clip_ready)) begin
              fail("clip triangle not pushed to the clip engine");
            end else begin
              ce_tri.push_back(t);
              ce_idx.push_back({8'(ord_idx2), 8'(ord_idx1), 8'(ord_idx0)});
            end
            if (int'(cl_clip_planes) != ((o0 | o1 | o2) & 63)) fail($sformatf("triangle %0d planes", t));
            if (cl_clip_idx0 != ord_idx0 || cl_clip_idx1 != ord_idx1 || cl_clip_idx2 != ord_idx2)
              fail("clip indices differ from the order entry");
          end
        end
        cls_seq++;
      end
      if (cl_clip_valid && cl_clip_ready && !(ord_valid && ord_ready && ord_kind == KIND_CLIP))
        fail("clip push without its order entry");

      // ---------------------------------------------------- allocator model
      if (rsv_take) model_reserved += 9;
      if (commit_valid) begin
        if (slot_head != commit_base) fail("slot_head differs at commit");
        model_reserved -= 9;
        model_in_use += int'(commit_count);
        committed_end <= commit_base + 7'(commit_count);
      end
      if (slot_free_valid) begin
        if (slot_frees.size() == 0) begin
          fail("slot free without a retired clip triangle");
        end else begin
          if (int'(slot_free_count) != slot_frees[0])
            fail($sformatf("slot free of %0d, expected %0d", slot_free_count, slot_frees[0]));
          void'(slot_frees.pop_front());
        end
        for (int i = 0; i < int'(slot_free_count); i++) begin
          if (!live[free_seq[5:0]]) fail($sformatf("slot %0d freed but not in use", free_seq[5:0]));
          live[free_seq[5:0]] = 1'b0;
          free_seq = free_seq + 7'd1;
        end
        model_in_use -= int'(slot_free_count);
      end
      if (model_in_use + model_reserved > 64) fail("more than 64 slots in use");

      // ---------------------------------------------------- clip engine model
      // In order, a random delay per triangle, a commit of its new slots and
      // a result queue of two
      if (res_valid && res_ready) void'(resq_c.pop_front());
      commit_valid_r <= 1'b0;
      if (ce_tri.size() > 0 && ce_wait == 0) ce_wait = range(1, ce_delay_max);
      if (ce_tri.size() > 0) begin
        ce_wait--;
        if (ce_wait == 0 && resq_c.size() < 2 && !commit_valid_r) begin
          int n, m, used, t;
          logic [80:0] refs;
          logic [23:0] idx;
          t = ce_tri.pop_front();
          idx = 24'(ce_idx.pop_front());
          n = chance(12) ? 0 : range(3, 9);
          m = 0;
          used = 0;
          refs = '0;
          for (int k = 0; k < n; k++) begin
            if (used < 3 && chance(40)) begin
              refs[9*k +: 9] = {1'b0, idx[8*used +: 8]};
              used++;
            end else begin
              logic [5:0] slot;
              slot = 6'(slot_seq + 7'(m));
              if (live[slot]) fail($sformatf("slot %0d taken while in use", slot));
              live[slot] = 1'b1;
              refs[9*k +: 9] = {3'b100, slot};
              m++;
            end
          end
          commit_base = slot_seq;
          commit_valid_r <= 1'b1;
          commit_count_r <= 4'(m);
          slot_seq = slot_seq + 7'(m);
          tri_clip[t] = clip_tri_of.size();
          clip_tri_of.push_back(t);
          clip_n.push_back(n);
          clip_refs.push_back(refs);
          clip_end.push_back(slot_seq);
          resq_c.push_back(clip_tri_of.size() - 1);
          tri_nout[t] = (n == 0) ? 0 : n - 2;
          tri_nslot[t] = m;
          if (n == 0) empty_clips++;
        end else if (ce_wait == 0) begin
          ce_wait = 1;
        end
      end
      ce_in_ready <= (ce_tri.size() < 3) && chance(p_ce_ready);
      if (resq_c.size() > 0) begin
        res_valid    <= 1'b1;
        res_count    <= 4'(clip_n[resq_c[0]]);
        res_refs     <= clip_refs[resq_c[0]];
        res_slot_end <= clip_end[resq_c[0]];
      end else begin
        res_valid <= 1'b0;
      end

      // Clip store: committed slots become written one per cycle, in order
      if (done_ptr != committed_end && chance(p_done_adv)) begin
        done_ptr <= done_ptr + 7'd1;
      end

      // ---------------------------------------------------- setup model
      if (tri_valid && tri_ready) begin
        bit ok;
        int due;
        logic [26:0] expect_refs;
        expect_refs = next_expected(ok);
        if (out_count == bad) expect_refs[8:0] = expect_refs[8:0] ^ 9'd1;
        if (!ok) begin
          fail("output with no expected triangle");
        end else if ({tri_ref2, tri_ref1, tri_ref0} != expect_refs) begin
          fail($sformatf("output %0d: %03x %03x %03x, expected %03x %03x %03x", out_count,
                         tri_ref0, tri_ref1, tri_ref2, expect_refs[8:0], expect_refs[17:9],
                         expect_refs[26:18]));
        end
        if ((tri_ref0[8] && !live[tri_ref0[5:0]]) || (tri_ref1[8] && !live[tri_ref1[5:0]])
            || (tri_ref2[8] && !live[tri_ref2[5:0]]))
          fail("output names a slot not in use");
        out_count++;
        due = cycle + range(1, done_delay_max);
        last_due = (due > last_due) ? due : last_due + 1;
        done_due.push_back(last_due);
      end
      if (tri_done) dones_driven++;
      if (done_due.size() > 0 && done_due[0] <= cycle) begin
        tri_done <= 1'b1;
        void'(done_due.pop_front());
      end else begin
        tri_done <= 1'b0;
      end
      tri_ready_r <= chance(p_tri_ready);

      // ---------------------------------------------------- retire check
      if (u_ret.retire) begin
        if (ret_seq >= ntri) begin
          fail("retire beyond the stream");
        end else begin
          need_done += tri_nout[ret_seq];
          if (int'(u_ret.h_nout) != tri_nout[ret_seq] || int'(u_ret.h_free) != tri_free[ret_seq]
              || int'(u_ret.h_nslots) != tri_nslot[ret_seq])
            fail($sformatf("retire entry %0d: nout %0d free %0d slots %0d, expected %0d %0d %0d",
                           ret_seq, u_ret.h_nout, u_ret.h_free, u_ret.h_nslots,
                           tri_nout[ret_seq], tri_free[ret_seq], tri_nslot[ret_seq]));
          if (need_done > dones_driven - (tri_done ? 1 : 0))
            fail($sformatf("triangle %0d retired before its outputs were done", ret_seq));
          if (tri_nslot[ret_seq] > 0) slot_frees.push_back(tri_nslot[ret_seq]);
        end
        ret_seq++;
      end

      // ---------------------------------------------------- vertex producer
      wr_seq_prev = wr_seq;
      if (oc_we) begin
        wr_ptr <= wr_ptr + 9'd1;
        wr_seq++;
      end
      if (prod_seq < nv && !vtx_hold && int'(9'(9'(prod_seq) - ring_tail)) < 256 && chance(p_vtx)) begin
        oc_we    <= 1'b1;
        oc_waddr <= 8'(prod_seq);
        oc_wdata <= 7'(vtx_oc[prod_seq]);
        prod_seq++;
      end else begin
        oc_we <= 1'b0;
      end
    end

    // ------------------------------------------------------ primitive source
    // Valid is held until taken and is also driven through reset
    if (prim_valid && prim_ready && !rst) begin
      if (watch_first) begin
        first_take_run <= low_run + 1;
        watch_first <= 1'b0;
      end
      src_t++;
    end
    if (src_t < ntri && ((prim_valid && !prim_ready) || chance(p_prim))) begin
      prim_valid <= 1'b1;
      prim_idx0  <= 8'(tri_v0[src_t]);
      prim_idx1  <= 8'(tri_v1[src_t]);
      prim_idx2  <= 8'(tri_v2[src_t]);
      prim_free  <= 9'(tri_free[src_t]);
    end else begin
      prim_valid <= 1'b0;
    end
  end


  // ------------------------------------------------------------------ phases
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic enter_reset();
    rst_hs <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
  endtask

  task automatic leave_reset();
    reset_noise = 1'b1;
    wait_cycles(3);
    reset_noise = 1'b0;
    wait_cycles(1);
    rst    <= 1'b0;
    rst_hs <= 1'b0;
    @(posedge clk);
  endtask

  task automatic drain(input string name);
    int start;
    start = cycle;
    while (cycle - start < 200000 &&
           (src_t < ntri || ret_seq < ntri || class_busy || order_busy || retire_busy
            || wr_ptr != ring_tail || slots_used != 7'd0 || commit_valid)) begin
      @(posedge clk);
    end
    if (ret_seq != ntri || src_t != ntri) begin
      fail($sformatf("%s: stuck with %0d of %0d sent, %0d retired", name, src_t, ntri, ret_seq));
    end
    if (wr_ptr != 9'(nv) || ring_tail != 9'(nv)) fail($sformatf("%s: ring pointers at the end", name));
    if (class_busy || order_busy || retire_busy) fail($sformatf("%s: busy at the end", name));
    if (exp_t != ntri) fail($sformatf("%s: %0d of %0d triangles produced their outputs", name, exp_t, ntri));
  endtask

  initial begin
    int seed;
    int t0;
    int n0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bad=%d", bad)) bad = -1;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    plane_en = (seed % 2 == 1) ? 6'h3F : 6'(range(0, 63));
    $display("control: seed %0d, plane_en %02x", seed, plane_en);

    rst = 1'b1;
    rst_hs = 1'b1;
    prim_valid = 1'b0;
    vtx_hold = 1'b0;
    cull_run_max = 0;
    reset_noise = 1'b1;

    // Mixed traffic, then a reset in the middle of it
    p_vtx = 60; p_prim = 70; p_ce_ready = 70; p_tri_ready = 70; p_done_adv = 60;
    ce_delay_max = 30; done_delay_max = 40;
    gen_stream(120, 0);
    wait_cycles(3);
    reset_noise = 1'b0;
    wait_cycles(1);
    rst <= 1'b0;
    rst_hs <= 1'b0;
    @(posedge clk);
    wait_cycles(range(1500, 2500));
    // Reset while both handshake pins are up, with the output held, so the
    // early fall through rst_hs is visible
    for (int attempt = 0; attempt < 500; attempt++) begin
      p_tri_ready = 70;
      wait_cycles(range(1, 20));
      p_tri_ready = 0;
      wait_cycles(2);
      if (tri_valid && prim_ready) break;
    end
    if (!(tri_valid && prim_ready)) fail("no cycle with both handshake pins up before the reset");
    $display("control: reset after %0d of %0d triangles out of the order unit", exp_t, ntri);
    enter_reset();
    p_tri_ready = 70;
    gen_stream(400, 0);
    p_prim = 100;
    watch_first <= 1'b1;
    first_take_run <= -1;
    leave_reset();
    wait_cycles(4);
    if (first_take_run != 2)
      fail($sformatf("first transfer after reset in cycle %0d after release, expected 2", first_take_run));

    // The same stream with stalls everywhere: paused or slow vertices, slow
    // and fast setup
    p_prim = 80;
    for (int i = 0; i < 8; i++) begin
      vtx_hold = 1'b1;
      wait_cycles(range(50, 400));
      vtx_hold = 1'b0;
      case (i % 4)
        0:       begin p_vtx = 60; p_tri_ready = 20;  done_delay_max = 400; end
        1:       begin p_vtx = 60; p_tri_ready = 95;  done_delay_max = 30;  end
        2:       begin p_vtx = 5;  p_tri_ready = 100; done_delay_max = 3;   end
        default: begin p_vtx = 60; p_tri_ready = 50;  done_delay_max = 30;  end
      endcase
      wait_cycles(range(500, 1500));
    end
    p_vtx = 60;
    p_tri_ready = 80;
    done_delay_max = 20;
    drain("mixed");
    $display("control: mixed stream of %0d triangles, %0d vertices, %0d outputs", ntri, nv, out_count);

    // Pass path rate: everything ready, one triangle per cycle expected
    enter_reset();
    gen_stream(3, 1);
    p_vtx = 100; p_prim = 0; p_tri_ready = 100; done_delay_max = 4;
    leave_reset();
    // Let the producer fill the ring first, since it writes one vertex per cycle
    wait_cycles(300);
    p_prim = 100;
    while (out_count < 20) @(posedge clk);
    t0 = cycle;
    n0 = out_count;
    wait_cycles(400);
    $display("control: pass path %0d triangles in %0d cycles, interval %.3f cycles",
             out_count - n0, cycle - t0, real'(cycle - t0) / real'(out_count - n0));
    if (out_count - n0 < 399) fail("pass path below one triangle per cycle");
    drain("pass");

    // Clip-heavy stream with slow setup, so triangles wait for clip slots
    enter_reset();
    gen_stream(40, 3);
    p_vtx = 60; p_prim = 90; p_tri_ready = 40; done_delay_max = 300; ce_delay_max = 10;
    leave_reset();
    drain("clip");

    // Short strips between unreferenced vertices, with a slow producer: the
    // last triangle of each strip frees vertices not yet written
    enter_reset();
    gen_stream(60, 2);
    p_vtx = 10; p_prim = 90; p_tri_ready = 90; done_delay_max = 10;
    leave_reset();
    drain("hold");

    $display("control: %0d free holds, %0d index holds, %0d ring-full cycles, %0d slot-wait cycles",
             free_hold, idx_hold, ring_full, slot_wait);
    $display("control: %0d clip results with nothing left, longest culled run %0d, %0d clip pushes",
             empty_clips, cull_run_max, stat_clips);
    if (free_hold == 0) fail("no triangle waited for its freed range");
    if (ring_full == 0) fail("ring never filled");
    if (slot_wait == 0) fail("no triangle waited for clip slots");
    if (empty_clips == 0) fail("no triangle was clipped to nothing");
    if (cull_run_max < 100) fail("no long culled run");
    if (errors == 0) begin
      $display("control: 1 passed, 0 failed");
    end else begin
      $display("control: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
