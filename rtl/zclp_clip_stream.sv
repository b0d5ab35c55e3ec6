// ============================================================================
// zclp_clip_stream.sv  Clip engine vertex-stream pipeline
// ============================================================================

module zclp_clip_stream
  import zclp_pkg::*;
#(
  parameter int POLY_CAP = POLY_MAX,
  parameter int FMA_LAT  = FMA_LATENCY,
  parameter int DIV_LAT  = DIV_LATENCY,
  // Report the earliest start of a pass on this pass's output
  parameter bit PASS_OVERLAP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  phase,
  input  logic [31:0] guard,

  // Slot issue, loaded at the end of phase 6
  input  logic        slot_load,
  input  logic        slot_v_valid,
  input  logic        slot_v_first,
  input  logic [5:0]  slot_v_addr,
  input  logic [5:0]  slot_v_plane,
  input  logic        slot_e_valid,
  input  logic        slot_e_closing,
  input  logic        slot_e_first,
  input  logic        slot_e_final,
  input  logic [1:0]  slot_e_ctx,
  input  logic [1:0]  slot_e_desc,
  input  logic [3:0]  slot_e_need,
  input  logic [2:0]  slot_e_src,
  input  logic [2:0]  slot_e_dest,
  input  logic [3:0]  slot_e_s_index,
  input  logic [3:0]  slot_e_e_index,

  // Tags of the region a newly allocated context fetches into
  input  logic        tag_init,
  input  logic [2:0]  tag_init_region,

  // Polygon buffer
  output logic        xy_re,
  output logic [5:0]  xy_raddr,
  input  logic [63:0] xy_rdata,
  output logic        xy_we,
  output logic [5:0]  xy_waddr,
  output logic [63:0] xy_wdata,
  output logic        zw_re,
  output logic [5:0]  zw_raddr,
  input  logic [63:0] zw_rdata,
  output logic        zw_we,
  output logic [5:0]  zw_waddr,
  output logic [63:0] zw_wdata,
  output logic        b_re,
  output logic [5:0]  b_raddr,
  input  logic [63:0] b_rdata,
  output logic        b_we,
  output logic [5:0]  b_waddr,
  output logic [63:0] b_wdata,

  // Phases in which the stream leaves every polygon buffer port free
  output logic [6:0]  read_free,
  output logic [6:0]  write_free,

  // End of the decisions of a pass
  output logic        end_valid,
  output logic        end_final,
  output logic [1:0]  end_ctx,
  output logic [1:0]  end_desc,
  output logic [3:0]  end_count,
  output logic [3:0]  end_new,
  output logic [17:0] end_tags,
  output logic [3:0]  end_spare,
  output logic [4:0]  end_wait,

  // Pass completion events
  output logic        drain_valid,
  output logic [1:0]  drain_ctx,
  output logic        release_final,
  output logic [2:0]  release_final_src,
  output logic        release_other,
  output logic [1:0]  release_other_ctx,

  // Output ring entries written
  output logic        ring_set,
  output logic [9:0]  ring_set_mask,

  output logic        busy
);

  // ================================================================ schedule
  // Times are cycles after the start of a slot, which is phase 0 of stage 0;
  // an event at time t happens in stage t / 7, phase t % 7. Each slot takes
  // one operation per unit and phase, which gives the fixed plan below:
  //   FMA A   plane distance in phase 3, the six lerps in phases 4..2
  //   FMA B   the six differences, den in the phase they leave free
  //   divider one quotient per slot
  // The plan follows from the two latencies and is built at elaboration.

  function automatic int mod7(input int value);
    return ((value % 7) + 7) % 7;
  endfunction

  // First time at or after t that falls in a phase
  function automatic int next_at(input int t, input int ph);
    return t + mod7(ph - t);
  endfunction

  function automatic int max2(input int x, input int y);
    return (x > y) ? x : y;
  endfunction

  localparam int L = FMA_LAT;
  localparam int D = DIV_LAT;

  localparam int T_DIST = 3;
  localparam int T_DRES = T_DIST + L;
  localparam int T_DEC1 = T_DRES + 1;
  localparam int T_DEC2 = T_DEC1 + 1;

  // The lerps start in phase 4 two or three cycles after the quotient.
  // Differences either feed their lerp directly or wait one cycle in a
  // hold register, whichever starts the lerps earlier.
  function automatic int den_time(input int hold);
    return next_at(T_DEC1 + 3, mod7(2 - L - hold));
  endfunction

  function automatic int lerp_time(input int hold);
    return next_at(den_time(hold) + L + 1 + D + 2, 4);
  endfunction

  localparam int HOLD     = (lerp_time(1) < lerp_time(0)) ? 1 : 0;
  localparam int T_DEN    = den_time(HOLD);
  localparam int T_DIV_LD = T_DEN + L;
  localparam int T_LERP   = lerp_time(HOLD);
  localparam int T_QUOT   = T_LERP - 2;
  localparam int T_DIV    = T_QUOT - D;

  function automatic int t_diff(input int comp);
    return T_LERP + comp - L - 1 - HOLD;
  endfunction

  // Read windows of bank k (xy, zw, b): In and Out must cover both
  // difference loads, and In must also last until its copy for the lerps.
  function automatic int in_first(input int k);
    return max2(t_diff(2 * k) - 8, T_LERP + 2 * k - 15);
  endfunction

  function automatic int out_first(input int k);
    return t_diff(2 * k) - 8;
  endfunction

  function automatic int read_last(input int k);
    return t_diff(2 * k) - 3;
  endfunction

  function automatic bit fits(input int first, input int last, input int ph);
    return next_at(first, ph) <= last;
  endfunction

  // In and Out reads of all banks use two phases (pa, pb), plus phase 0 for
  // the b bank, which takes no vertex read; the output stage reads in the
  // four phases left. Result: In phase * 8 + Out phase, or 0.
  function automatic int bank_phases(input int k, input int pa, input int pb);
    int choice [6][2];
    choice = '{'{pa, pb}, '{pb, pa}, '{0, pa}, '{pa, 0}, '{0, pb}, '{pb, 0}};
    for (int i = 0; i < ((k == 2) ? 6 : 2); i++) begin
      if (fits(in_first(k), read_last(k), choice[i][0])
          && fits(out_first(k), read_last(k), choice[i][1])) begin
        return choice[i][0] * 8 + choice[i][1];
      end
    end
    return 0;
  endfunction

  function automatic int read_pair();
    for (int pa = 1; pa < 7; pa++) begin
      for (int pb = pa + 1; pb < 7; pb++) begin
        if (bank_phases(0, pa, pb) != 0 && bank_phases(1, pa, pb) != 0
            && bank_phases(2, pa, pb) != 0) begin
          return pa * 8 + pb;
        end
      end
    end
    return 0;
  endfunction

  localparam int PAIR = read_pair();
  localparam int PA   = PAIR / 8;
  localparam int PB   = PAIR % 8;

  function automatic int t_read_in(input int k);
    return next_at(in_first(k), bank_phases(k, PA, PB) / 8);
  endfunction

  function automatic int t_read_out(input int k);
    return next_at(out_first(k), bank_phases(k, PA, PB) % 8);
  endfunction

  localparam int T_IN_XY  = t_read_in(0);
  localparam int T_IN_ZW  = t_read_in(1);
  localparam int T_IN_B   = t_read_in(2);
  localparam int T_OUT_XY = t_read_out(0);
  localparam int T_OUT_ZW = t_read_out(1);
  localparam int T_OUT_B  = t_read_out(2);

  // In copies for the lerps
  localparam int T_INL_XY = max2(T_IN_XY + 2, T_LERP - 7);
  localparam int T_INL_ZW = max2(T_IN_ZW + 2, T_LERP + 2 - 7);
  localparam int T_INL_B  = max2(T_IN_B + 2, T_LERP + 4 - 7);

  // New vertex writes once the second component of a bank is out. Each
  // bank copies E in the phase of another bank's new-vertex write, so the
  // writes take three phases and the fetch keeps four.
  localparam int T_NEW_XY = T_LERP + 1 + L;
  localparam int T_NEW_ZW = T_LERP + 3 + L;
  localparam int T_NEW_B  = T_LERP + 5 + L;

  localparam int T_COPY_XY = next_at(T_IN_XY + 2, mod7(T_NEW_ZW));
  localparam int T_COPY_ZW = next_at(T_IN_ZW + 2, mod7(T_NEW_B));
  localparam int T_COPY_B  = next_at(T_IN_B + 2, mod7(T_NEW_XY));

  // The next pass of a context reads its source, this pass's output, from
  // its first slot on: xy and zw at once, b from its first b read. It may
  // start in the first slot in which every bank is read after its last
  // write, so the context is freed in phase 3 before that slot. A final
  // pass frees its source region after its last read.
  localparam int T_WRITE_END = T_NEW_B;
  localparam int T_LAST_XY   = max2(T_NEW_XY, T_COPY_XY);
  localparam int T_LAST_ZW   = max2(T_NEW_ZW, T_COPY_ZW);
  localparam int T_LAST_B    = max2(T_NEW_B, T_COPY_B);
  localparam int T_FIRST_B   = (T_IN_B < T_OUT_B) ? T_IN_B : T_OUT_B;

  function automatic int next_pass_start();
    int start;
    start = 7;
    while (start <= T_LAST_XY || start <= T_LAST_ZW || start + T_FIRST_B <= T_LAST_B) begin
      start = start + 7;
    end
    return start;
  endfunction

  localparam int T_DRAIN = next_pass_start() - 4;
  localparam int T_READ_END  = max2(max2(max2(T_IN_XY, T_IN_ZW), max2(T_IN_B, T_OUT_XY)),
                                    max2(T_OUT_ZW, T_OUT_B));

  localparam int NST = max2(T_WRITE_END, T_DRAIN) / 7 + 1;
  localparam int VST = T_DRES / 7 + 1;

  // Stage and phase in which the enable of an event at time t is armed
  function automatic int arm_stage(input int t);
    return (t - 1) / 7;
  endfunction

  function automatic int arm_phase(input int t);
    return (t - 1) % 7;
  endfunction

  assign read_free  = ~(7'd1 | (7'd1 << PA) | (7'd1 << PB));
  assign write_free = ~((7'd1 << mod7(T_NEW_XY)) | (7'd1 << mod7(T_NEW_ZW))
                        | (7'd1 << mod7(T_NEW_B)));

  // ============================================================ slot record
  typedef struct packed {
    logic        v_first;
    logic [5:0]  v_addr;
    logic [5:0]  v_plane;
    logic        e_closing;
    logic        e_first;
    logic        e_final;
    logic [1:0]  e_ctx;
    logic [1:0]  e_desc;
    logic [3:0]  e_need;
    logic [2:0]  e_src;
    logic [2:0]  e_dest;
    logic [3:0]  e_s_index;
    logic [3:0]  e_e_index;
    logic        in_is_e;
    logic        keep_e;
    logic [3:0]  idx_i;
    logic [3:0]  idx_e;
    logic [31:0] d_in;
    logic [31:0] d_out;
    logic [5:0]  in_addr;
    logic [5:0]  out_addr;
    logic [5:0]  i_addr;
    logic [5:0]  e_addr;
    logic [9:0]  ring_mask;
  } slot_t;

  typedef struct packed {
    logic [31:0] d;
    logic        is_in;
    logic        nonzero;
  } dist_t;

  localparam logic [1:0] TAG_NEW   = 2'd3;
  localparam logic [5:0] RING_BASE = 6'd54;

  function automatic logic [5:0] region_base(input logic [2:0] region);
    logic [5:0] base;
    case (region)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd9;
      3'd2:    base = 6'd18;
      3'd3:    base = 6'd27;
      3'd4:    base = 6'd36;
      3'd5:    base = 6'd45;
      default: base = RING_BASE;
    endcase
    return base;
  endfunction

  function automatic logic [3:0] ring_next(input logic [3:0] index);
    return (index == 4'd9) ? 4'd0 : index + 4'd1;
  endfunction

  // DAZ comparisons: d >= 0 and d != 0
  function automatic logic is_inside(input logic [31:0] d);
    logic exp_zero;
    logic nan;
    exp_zero = (d[30:23] == 8'd0);
    nan      = (d[30:23] == 8'hFF) & (d[22:0] != 23'd0);
    return exp_zero | (~d[31] & ~nan);
  endfunction

  function automatic logic is_nonzero(input logic [7:0] exponent);
    return exponent != 8'd0;
  endfunction

  localparam int S_DRES = T_DRES / 7;
  localparam int S_DEC1 = T_DEC1 / 7;
  localparam int S_DEC2 = T_DEC2 / 7;

  logic at_dres;
  logic at_dec1;
  logic at_dec2;

  assign at_dres = phase[T_DRES % 7];
  assign at_dec1 = phase[T_DEC1 % 7];
  assign at_dec2 = phase[T_DEC2 % 7];

  // ============================================================ stage chain
  // Stage j holds the slot that started 7j cycles ago. Updates are applied
  // first, then the chain shifts at the end of phase 6.
  slot_t st     [NST];
  slot_t st_upd [NST];
  slot_t slot_in;

  logic [VST-1:0] vtx_valid;
  logic [NST-1:0] edge_valid;
  logic [NST-1:0] new_keep;
  logic [NST-1:0] copy_keep;
  logic [NST-1:0] new_keep_upd;
  logic [NST-1:0] copy_keep_upd;

  always_comb begin
    slot_in           = '0;
    slot_in.v_first   = slot_v_first;
    slot_in.v_addr    = slot_v_addr;
    slot_in.v_plane   = slot_v_plane;
    slot_in.e_closing = slot_e_closing;
    slot_in.e_first   = slot_e_first;
    slot_in.e_final   = slot_e_final;
    slot_in.e_ctx     = slot_e_ctx;
    slot_in.e_desc    = slot_e_desc;
    slot_in.e_need    = slot_e_need;
    slot_in.e_src     = slot_e_src;
    slot_in.e_dest    = slot_e_dest;
    slot_in.e_s_index = slot_e_s_index;
    slot_in.e_e_index = slot_e_e_index;
  end

  // ------------------------------------------------- decision, first half
  dist_t d_prev;
  dist_t d_cur;
  dist_t d_first;
  dist_t d_close;
  dist_t d_s;
  dist_t d_e;
  logic [3:0] count_q;
  logic [3:0] count_base;
  logic       emit_i;
  logic       keep_i;
  logic [3:0] idx_e;
  logic       keep_e;
  logic       dec1;

  assign dec1 = at_dec1 & edge_valid[S_DEC1];

  always_comb begin
    d_s        = d_prev;
    d_e        = st[S_DEC1].e_closing ? d_close : d_cur;
    emit_i     = d_s.is_in ? (~d_e.is_in & d_s.nonzero) : (d_e.is_in & d_e.nonzero);
    count_base = st[S_DEC1].e_first ? 4'd0 : count_q;
    keep_i     = emit_i & (count_base < 4'(POLY_CAP));
    idx_e      = count_base + {3'd0, keep_i};
    keep_e     = d_e.is_in & (idx_e < 4'(POLY_CAP));
  end

  // ------------------------------------------------ decision, second half
  slot_t       s2;
  logic        s2_keep_i;
  logic [1:0]  tag_e_q;
  logic [3:0]  ring_wp;
  logic [3:0]  new_q;
  logic [3:0]  used_q;
  logic [17:0] tags_q;
  logic        e_is_new;
  logic        ring_i;
  logic        ring_e;
  logic [3:0]  ring_i_index;
  logic [3:0]  ring_e_index;
  logic [3:0]  ring_wp_next;
  logic [3:0]  in_index;
  logic [3:0]  out_index;
  logic [3:0]  new_next;
  logic [3:0]  used_next;
  logic [17:0] tags_next;
  logic [5:0]  i_addr;
  logic [5:0]  e_addr;
  logic [5:0]  in_addr;
  logic [5:0]  out_addr;
  logic [9:0]  ring_mask;
  logic        copy_e;
  logic        dec2;

  assign dec2      = at_dec2 & edge_valid[S_DEC2];
  assign s2        = st[S_DEC2];
  assign s2_keep_i = new_keep[S_DEC2];

  always_comb begin
    e_is_new     = (tag_e_q == TAG_NEW);
    ring_i       = s2.e_final & s2_keep_i;
    ring_e       = s2.e_final & s2.keep_e & e_is_new;
    ring_i_index = ring_wp;
    ring_e_index = ring_i ? ring_next(ring_wp) : ring_wp;
    ring_wp_next = ring_e ? ring_next(ring_e_index) : ring_e_index;

    in_index  = s2.in_is_e ? s2.e_e_index : s2.e_s_index;
    out_index = s2.in_is_e ? s2.e_s_index : s2.e_e_index;
    in_addr   = region_base(s2.e_src) + {2'd0, in_index};
    out_addr  = region_base(s2.e_src) + {2'd0, out_index};

    if (s2.e_final) begin
      i_addr = RING_BASE + {2'd0, ring_i_index};
      e_addr = RING_BASE + {2'd0, ring_e_index};
      copy_e = ring_e;
    end else begin
      i_addr = region_base(s2.e_dest) + {2'd0, s2.idx_i};
      e_addr = region_base(s2.e_dest) + {2'd0, s2.idx_e};
      copy_e = s2.keep_e;
    end

    ring_mask = '0;
    if (ring_i) begin
      ring_mask[ring_i_index] = 1'b1;
    end
    if (ring_e) begin
      ring_mask[ring_e_index] = 1'b1;
    end

    new_next  = (s2.e_first ? 4'd0 : new_q) + {3'd0, s2_keep_i} + {3'd0, s2.keep_e & e_is_new};
    used_next = (s2.e_first ? 4'd0 : used_q) + {3'd0, ring_i} + {3'd0, ring_e};
    // Each position is written by a compare, not by a variable part-select
    for (int k = 0; k < 9; k++) begin
      logic [1:0] tag;
      tag = s2.e_first ? 2'd0 : tags_q[2 * k +: 2];
      if (s2_keep_i && (s2.idx_i == 4'(k))) begin
        tag = TAG_NEW;
      end
      if (s2.keep_e && (s2.idx_e == 4'(k))) begin
        tag = tag_e_q;
      end
      tags_next[2 * k +: 2] = tag;
    end
  end

  // ----------------------------------------------------------- stage update
  always_comb begin
    for (int j = 0; j < NST; j++) begin
      st_upd[j] = st[j];
    end
    new_keep_upd  = new_keep;
    copy_keep_upd = copy_keep;

    if (dec1) begin
      st_upd[S_DEC1].in_is_e = d_e.is_in;
      st_upd[S_DEC1].keep_e  = keep_e;
      st_upd[S_DEC1].idx_i   = count_base;
      st_upd[S_DEC1].idx_e   = idx_e;
      st_upd[S_DEC1].d_in    = d_e.is_in ? d_e.d : d_s.d;
      st_upd[S_DEC1].d_out   = d_e.is_in ? d_s.d : d_e.d;
      new_keep_upd[S_DEC1]   = keep_i;
    end
    if (dec2) begin
      st_upd[S_DEC2].in_addr   = in_addr;
      st_upd[S_DEC2].out_addr  = out_addr;
      st_upd[S_DEC2].i_addr    = i_addr;
      st_upd[S_DEC2].e_addr    = e_addr;
      st_upd[S_DEC2].ring_mask = ring_mask;
      copy_keep_upd[S_DEC2]    = copy_e;
    end
  end

  // Stage flags are the only stage state with a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_valid  <= '0;
      edge_valid <= '0;
      new_keep   <= '0;
      copy_keep  <= '0;
    end else if (phase[6]) begin
      vtx_valid  <= VST'({vtx_valid, slot_load & slot_v_valid});
      edge_valid <= NST'({edge_valid, slot_load & slot_e_valid});
      new_keep   <= NST'({new_keep_upd, 1'b0});
      copy_keep  <= NST'({copy_keep_upd, 1'b0});
    end else begin
      new_keep   <= new_keep_upd;
      copy_keep  <= copy_keep_upd;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      st[0] <= slot_in;
      for (int j = 1; j < NST; j++) begin
        st[j] <= st_upd[j - 1];
      end
    end else if (dec1 || dec2) begin
      for (int j = 0; j < NST; j++) begin
        st[j] <= st_upd[j];
      end
    end
  end

  // ------------------------------------------------------------ pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      ring_wp <= '0;
    end else begin
      if (dec1) begin
        count_q <= idx_e + {3'd0, keep_e};
      end
      if (dec2) begin
        ring_wp <= ring_wp_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec2) begin
      new_q  <= new_next;
      used_q <= used_next;
      tags_q <= tags_next;
    end
  end

  // Pass end report, valid the cycle after the second half of the closing
  // decision
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= dec2 & s2.e_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (dec2 && s2.e_closing) begin
      end_final <= s2.e_final;
      end_ctx   <= s2.e_ctx;
      end_desc  <= s2.e_desc;
      end_count <= count_q;
      end_new   <= new_next;
      end_tags  <= tags_next;
      end_spare <= s2.e_need - used_next;
    end
  end

  // ------------------------------------------------------ next-pass wait
  // Slots from the start of a pass to the earliest start of the next pass
  // of its context. That pass reads output j in its slot j, xy and zw in
  // phase 0 and b from T_FIRST_B on. Output j comes from edge k in slot k,
  // so the wait is the largest k - j plus the slots that the later of its
  // written banks needs.
  function automatic int wait_slots(input int t_xy, input int t_zw, input int t_b);
    int slots;
    slots = 0;
    while (7 * slots <= t_xy || 7 * slots <= t_zw || 7 * slots + T_FIRST_B <= t_b) begin
      slots = slots + 1;
    end
    return slots;
  endfunction

  localparam int WAIT_NEW  = wait_slots(T_NEW_XY, T_NEW_ZW, T_NEW_B);
  localparam int WAIT_COPY = wait_slots(T_COPY_XY, T_COPY_ZW, T_COPY_B);

  if (PASS_OVERLAP) begin : g_wait
    logic [4:0] wait_q;
    logic [4:0] wait_i;
    logic [4:0] wait_e;
    logic [4:0] wait_next;
    logic [4:0] edge_number;

    always_comb begin
      edge_number = {1'b0, s2.e_s_index} + 5'd1;
      wait_i      = edge_number + 5'(WAIT_NEW) - {1'b0, s2.idx_i};
      wait_e      = edge_number + 5'(WAIT_COPY) - {1'b0, s2.idx_e};
      wait_next   = s2.e_first ? 5'd0 : wait_q;
      if (s2_keep_i && wait_i > wait_next) begin
        wait_next = wait_i;
      end
      if (s2.keep_e && wait_e > wait_next) begin
        wait_next = wait_e;
      end
    end

    always_ff @(posedge clk) begin
      if (dec2) begin
        wait_q <= wait_next;
      end
      if (dec2 && s2.e_closing) begin
        end_wait <= wait_next;
      end
    end
  end else begin : g_no_wait
    assign end_wait = '0;
  end

  // ------------------------------------------------------------- tag store
  // Tags of each polygon region, 2 bits per vertex (0..2 original, 3 new).
  // The pass end report still names the destination in stage S_DEC2.
  logic [17:0] region_tags [6];
  logic [2:0]  end_dest;

  always_ff @(posedge clk) begin
    if (dec2 && s2.e_closing) begin
      end_dest <= s2.e_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_init) begin
      region_tags[tag_init_region] <= {12'd0, 2'd2, 2'd1, 2'd0};
    end
    if (end_valid && !end_final) begin
      region_tags[end_dest] <= end_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (at_dres && edge_valid[S_DRES]) begin
      tag_e_q <= region_tags[st[S_DRES].e_src][2 * st[S_DRES].e_e_index +: 2];
    end
  end

  // ======================================================== FP32 arithmetic
  logic        fma_a_go;
  logic [31:0] fma_a_a;
  logic [31:0] fma_a_b;
  logic [31:0] fma_a_c;
  logic        fma_a_valid;
  logic [31:0] fma_a_result;
  logic        fma_b_go;
  logic [31:0] fma_b_a;
  logic [31:0] fma_b_b;
  logic [31:0] fma_b_c;
  logic        fma_b_valid;
  logic [31:0] fma_b_result;
  logic        div_go;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic        div_valid;
  logic [31:0] div_result;

  zclp_fp_fma u_fma_a (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fma_a_go),
    .a         (fma_a_a),
    .b         (fma_a_b),
    .c         (fma_a_c),
    .out_valid (fma_a_valid),
    .result    (fma_a_result)
  );

  zclp_fp_fma u_fma_b (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fma_b_go),
    .a         (fma_b_a),
    .b         (fma_b_b),
    .c         (fma_b_c),
    .out_valid (fma_b_valid),
    .result    (fma_b_result)
  );

  zclp_fp_div u_div (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (div_go),
    .a         (div_a),
    .b         (div_b),
    .out_valid (div_valid),
    .result    (div_result)
  );

  // ================================================================ events
  // Every load, read and write of the plan has its enable registered one
  // cycle ahead, so that wide muxes see only flops.
  typedef struct packed {
    logic       rd_v;
    logic       ld_v;
    logic       ld_dist;
    logic       ld_den;
    logic       ld_div;
    logic       go_div;
    logic [2:0] rd_out;
    logic [2:0] ld_out;
    logic [2:0] rd_in;
    logic [2:0] ld_in;
    logic [2:0] ld_inl;
    logic [5:0] ld_diff;
    logic [5:0] hold_diff;
    logic       ld_t;
    logic [5:0] ld_lerp;
    logic [2:0] hold_new;
    logic [2:0] wr_copy;
    logic [2:0] wr_new;
  } event_t;

  event_t ev;
  event_t ev_next;

  localparam int T_IN  [3] = '{T_IN_XY, T_IN_ZW, T_IN_B};
  localparam int T_OUT [3] = '{T_OUT_XY, T_OUT_ZW, T_OUT_B};
  localparam int T_INL [3] = '{T_INL_XY, T_INL_ZW, T_INL_B};
  localparam int T_COPY[3] = '{T_COPY_XY, T_COPY_ZW, T_COPY_B};
  localparam int T_NEW [3] = '{T_NEW_XY, T_NEW_ZW, T_NEW_B};

  logic [NST-1:0] read_in;

  assign read_in = new_keep | copy_keep;

  always_comb begin
    ev_next         = '0;
    ev_next.rd_v    = phase[6] & slot_load & slot_v_valid;
    ev_next.ld_v    = phase[0] & vtx_valid[0];
    ev_next.ld_dist = phase[1] & vtx_valid[0];
    ev_next.ld_den  = phase[arm_phase(T_DEN - 1)] & new_keep[arm_stage(T_DEN - 1)];
    ev_next.ld_div  = phase[arm_phase(T_DIV_LD)] & new_keep[arm_stage(T_DIV_LD)];
    ev_next.go_div  = phase[arm_phase(T_DIV)] & new_keep[arm_stage(T_DIV)];
    ev_next.ld_t    = phase[arm_phase(T_QUOT)] & new_keep[arm_stage(T_QUOT)];
    for (int k = 0; k < 3; k++) begin
      ev_next.rd_out[k]   = phase[arm_phase(T_OUT[k])] & new_keep[arm_stage(T_OUT[k])];
      ev_next.ld_out[k]   = phase[arm_phase(T_OUT[k] + 1)] & new_keep[arm_stage(T_OUT[k] + 1)];
      ev_next.rd_in[k]    = phase[arm_phase(T_IN[k])] & read_in[arm_stage(T_IN[k])];
      ev_next.ld_in[k]    = phase[arm_phase(T_IN[k] + 1)] & read_in[arm_stage(T_IN[k] + 1)];
      ev_next.ld_inl[k]   = phase[arm_phase(T_INL[k])] & new_keep[arm_stage(T_INL[k])];
      ev_next.wr_copy[k]  = phase[arm_phase(T_COPY[k])] & copy_keep[arm_stage(T_COPY[k])];
      ev_next.hold_new[k] = phase[arm_phase(T_NEW[k] - 1)] & new_keep[arm_stage(T_NEW[k] - 1)];
      ev_next.wr_new[k]   = phase[arm_phase(T_NEW[k])] & new_keep[arm_stage(T_NEW[k])];
    end
    for (int c = 0; c < 6; c++) begin
      ev_next.ld_diff[c]   = phase[arm_phase(t_diff(c) - 1)] & new_keep[arm_stage(t_diff(c) - 1)];
      ev_next.hold_diff[c] = phase[arm_phase(T_LERP + c - 2)] & new_keep[arm_stage(T_LERP + c - 2)]
                           & (HOLD != 0);
      ev_next.ld_lerp[c]   = phase[arm_phase(T_LERP + c - 1)] & new_keep[arm_stage(T_LERP + c - 1)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev <= '0;
    end else begin
      ev <= ev_next;
    end
  end

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Each result is taken in the cycle its unit presents it, the plan was
  // found at elaboration, and a valid slot is on one plane
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (PAIR != 0);
      assert (!(at_dres && vtx_valid[S_DRES]) || fma_a_valid);
      assert (!ev.ld_div || fma_b_valid);
      assert (!ev.ld_t || div_valid);
      assert (!ev.ld_lerp[0] || (HOLD != 0) || fma_b_valid);
      assert (!ev.hold_diff[0] || (HOLD == 0) || fma_b_valid);
      assert (!ev.wr_new[0] || fma_a_valid);
      assert (!ev.wr_new[2] || fma_a_valid);
      assert (!vtx_valid[0] || $onehot0({st[0].v_plane[PLANE_NEAR], st[0].v_plane[PLANE_FAR],
                                         st[0].v_plane[PLANE_RIGHT], st[0].v_plane[PLANE_BOTTOM],
                                         st[0].v_plane[PLANE_TOP]}));
    end
  end
`endif

  // ====================================================== vertex registers
  logic [127:0] v_xyzw;
  logic [63:0]  out_q  [3];
  logic [63:0]  in_q   [3];
  logic [63:0]  inl_q  [3];
  logic [31:0]  diff_q;
  logic [31:0]  t_q;
  logic [31:0]  hold_q;
  logic [63:0]  rdata  [3];

  assign rdata[0] = xy_rdata;
  assign rdata[1] = zw_rdata;
  assign rdata[2] = b_rdata;

  always_ff @(posedge clk) begin
    if (ev.ld_v) begin
      v_xyzw <= {zw_rdata, xy_rdata};
    end
    for (int k = 0; k < 3; k++) begin
      if (ev.ld_out[k]) begin
        out_q[k] <= rdata[k];
      end
      if (ev.ld_in[k]) begin
        in_q[k] <= rdata[k];
      end
      if (ev.ld_inl[k]) begin
        inl_q[k] <= in_q[k];
      end
    end
    if (ev.hold_diff != 6'd0) begin
      diff_q <= fma_b_result;
    end
    if (ev.ld_t) begin
      t_q <= div_result;
    end
    if (ev.hold_new != 3'd0) begin
      hold_q <= fma_a_result;
    end
  end

  // Distances of the current pass
  dist_t d_new;
  logic  d_step;

  always_comb begin
    d_new.d       = fma_a_result;
    d_new.is_in   = is_inside(fma_a_result);
    d_new.nonzero = is_nonzero(fma_a_result[30:23]);
  end

  assign d_step = at_dres & (vtx_valid[S_DRES] | edge_valid[S_DRES]);

  always_ff @(posedge clk) begin
    if (d_step) begin
      d_prev <= d_cur;
      if (st[S_DRES].e_closing) begin
        d_close <= d_first;
      end
      if (vtx_valid[S_DRES]) begin
        d_cur <= d_new;
      end
      if (vtx_valid[S_DRES] && st[S_DRES].v_first) begin
        d_first <= d_new;
      end
    end
  end

  // ------------------------------------------------------------ FMA A feed
  // Plane distance of the slot vertex, then the six interpolations
  logic [31:0] vx;
  logic [31:0] vy;
  logic [31:0] vz;
  logic [31:0] vw;
  logic [31:0] dist_a;
  logic [31:0] dist_b;
  logic [31:0] dist_c;
  logic [31:0] lerp_c;
  logic [31:0] diff_c;

  assign vx = v_xyzw[31:0];
  assign vy = v_xyzw[63:32];
  assign vz = v_xyzw[95:64];
  assign vw = v_xyzw[127:96];

  always_comb begin
    dist_a = guard;
    dist_b = vw;
    dist_c = vx;
    // One-hot for a valid slot, checked above. Other slots leave st[] at
    // any value, from power-up on.
    case (1'b1)
      st[0].v_plane[PLANE_NEAR]: begin
        dist_a = vz;
        dist_b = FP_ONE;
        dist_c = FP_MINUS_ZERO;
      end
      st[0].v_plane[PLANE_FAR]: begin
        dist_a = vz;
        dist_b = FP_MINUS_ONE;
        dist_c = vw;
      end
      st[0].v_plane[PLANE_RIGHT]:  dist_c = {~vx[31], vx[30:0]};
      st[0].v_plane[PLANE_BOTTOM]: dist_c = vy;
      st[0].v_plane[PLANE_TOP]:    dist_c = {~vy[31], vy[30:0]};
      default:                     dist_c = vx;
    endcase
  end

  // Component c of bank c / 2, low word first
  always_comb begin
    lerp_c = inl_q[2][63:32];
    diff_c = fma_b_result;
    for (int c = 0; c < 6; c++) begin
      if (ev.ld_lerp[c]) begin
        lerp_c = inl_q[c / 2][32 * (c % 2) +: 32];
      end
    end
    if (HOLD != 0) begin
      diff_c = diff_q;
    end
  end

  logic fma_a_load;
  logic fma_b_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      fma_a_load <= 1'b0;
      fma_b_load <= 1'b0;
    end else begin
      fma_a_load <= ev_next.ld_dist | (ev_next.ld_lerp != 6'd0);
      fma_b_load <= ev_next.ld_den | (ev_next.ld_diff != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fma_a_go <= 1'b0;
      fma_b_go <= 1'b0;
    end else begin
      fma_a_go <= fma_a_load;
      fma_b_go <= fma_b_load;
    end
  end

  assign div_go = ev.go_div;

  always_ff @(posedge clk) begin
    if (ev.ld_dist) begin
      fma_a_a <= dist_a;
      fma_a_b <= dist_b;
      fma_a_c <= dist_c;
    end else if (fma_a_load) begin
      fma_a_a <= t_q;
      fma_a_b <= diff_c;
      fma_a_c <= lerp_c;
    end
  end

  // ------------------------------------------------------------ FMA B feed
  // den, then the six differences c_out - c_in
  localparam int S_DEN = (T_DEN - 1) / 7;

  logic [31:0] diff_a;
  logic [31:0] diff_in_c;

  always_comb begin
    diff_a    = in_q[2][63:32];
    diff_in_c = out_q[2][63:32];
    for (int c = 0; c < 6; c++) begin
      if (ev.ld_diff[c]) begin
        diff_a    = in_q[c / 2][32 * (c % 2) +: 32];
        diff_in_c = out_q[c / 2][32 * (c % 2) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fma_b_load) begin
      fma_b_b <= FP_MINUS_ONE;
      if (ev.ld_den) begin
        fma_b_a <= st[S_DEN].d_out;
        fma_b_c <= st[S_DEN].d_in;
      end else begin
        fma_b_a <= diff_a;
        fma_b_c <= diff_in_c;
      end
    end
  end

  // --------------------------------------------------------------- divider
  localparam int S_DIV_LD = T_DIV_LD / 7;

  always_ff @(posedge clk) begin
    if (ev.ld_div) begin
      div_a <= st[S_DIV_LD].d_in;
      div_b <= fma_b_result;
    end
  end

  // ======================================================== polygon buffer
  // Vertex reads use xy and zw in phase 0; In and Out reads use two further
  // phases. Copies of E come from the In registers, new vertices from FMA A.
  localparam int S_IN_XY  = T_IN_XY / 7;
  localparam int S_IN_ZW  = T_IN_ZW / 7;
  localparam int S_IN_B   = T_IN_B / 7;
  localparam int S_OUT_XY = T_OUT_XY / 7;
  localparam int S_OUT_ZW = T_OUT_ZW / 7;
  localparam int S_OUT_B  = T_OUT_B / 7;
  localparam int S_COPY_XY = T_COPY_XY / 7;
  localparam int S_COPY_ZW = T_COPY_ZW / 7;
  localparam int S_COPY_B  = T_COPY_B / 7;
  localparam int S_NEW_XY  = T_NEW_XY / 7;
  localparam int S_NEW_ZW  = T_NEW_ZW / 7;
  localparam int S_NEW_B   = T_NEW_B / 7;

  assign xy_re    = ev.rd_v | ev.rd_in[0] | ev.rd_out[0];
  assign xy_raddr = ({6{ev.rd_v}} & st[0].v_addr)
                  | ({6{ev.rd_in[0]}} & st[S_IN_XY].in_addr)
                  | ({6{ev.rd_out[0]}} & st[S_OUT_XY].out_addr);

  assign zw_re    = ev.rd_v | ev.rd_in[1] | ev.rd_out[1];
  assign zw_raddr = ({6{ev.rd_v}} & st[0].v_addr)
                  | ({6{ev.rd_in[1]}} & st[S_IN_ZW].in_addr)
                  | ({6{ev.rd_out[1]}} & st[S_OUT_ZW].out_addr);

  assign b_re     = ev.rd_in[2] | ev.rd_out[2];
  assign b_raddr  = ({6{ev.rd_in[2]}} & st[S_IN_B].in_addr)
                  | ({6{ev.rd_out[2]}} & st[S_OUT_B].out_addr);

  assign xy_we    = ev.wr_copy[0] | ev.wr_new[0];
  assign xy_waddr = ev.wr_new[0] ? st[S_NEW_XY].i_addr : st[S_COPY_XY].e_addr;
  assign xy_wdata = ev.wr_new[0] ? {fma_a_result, hold_q} : in_q[0];

  assign zw_we    = ev.wr_copy[1] | ev.wr_new[1];
  assign zw_waddr = ev.wr_new[1] ? st[S_NEW_ZW].i_addr : st[S_COPY_ZW].e_addr;
  assign zw_wdata = ev.wr_new[1] ? {fma_a_result, hold_q} : in_q[1];

  assign b_we     = ev.wr_copy[2] | ev.wr_new[2];
  assign b_waddr  = ev.wr_new[2] ? st[S_NEW_B].i_addr : st[S_COPY_B].e_addr;
  assign b_wdata  = ev.wr_new[2] ? {fma_a_result, hold_q} : in_q[2];

`ifndef SYNTHESIS
  // Every polygon buffer address that a decided output will write is
  // pending from its decision to its write, and owned by the pass that
  // decided it. A later pass that reads a pending address would take the
  // value of an earlier polygon. An earlier pass may still read it, since
  // a final pass reads its source while the next triangle's first pass
  // decides into that region.
  int          pass_count;
  int          v_pass [NST];
  int          e_pass [NST];
  int          pend_owner [64];
  logic [63:0] pend_xy;
  logic [63:0] pend_zw;
  logic [63:0] pend_b;
  logic [63:0] pend_set;
  int          xy_reader;
  int          zw_reader;
  int          b_reader;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= 0;
    end else if (phase[6]) begin
      v_pass[0] <= pass_count + ((slot_load && slot_v_valid && slot_v_first) ? 1 : 0);
      e_pass[0] <= pass_count;
      for (int j = 1; j < NST; j++) begin
        v_pass[j] <= v_pass[j - 1];
        e_pass[j] <= e_pass[j - 1];
      end
      if (slot_load && slot_v_valid && slot_v_first) begin
        pass_count <= pass_count + 1;
      end
    end
  end

  always_comb begin
    pend_set = '0;
    if (dec2 && s2_keep_i) begin
      pend_set[i_addr] = 1'b1;
    end
    if (dec2 && copy_e) begin
      pend_set[e_addr] = 1'b1;
    end
    xy_reader = ev.rd_v ? v_pass[0] : ev.rd_in[0] ? e_pass[S_IN_XY] : e_pass[S_OUT_XY];
    zw_reader = ev.rd_v ? v_pass[0] : ev.rd_in[1] ? e_pass[S_IN_ZW] : e_pass[S_OUT_ZW];
    b_reader  = ev.rd_in[2] ? e_pass[S_IN_B] : e_pass[S_OUT_B];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_xy <= '0;
      pend_zw <= '0;
      pend_b  <= '0;
    end else begin
      pend_xy <= (pend_xy & ~({63'd0, xy_we} << xy_waddr)) | pend_set;
      pend_zw <= (pend_zw & ~({63'd0, zw_we} << zw_waddr)) | pend_set;
      pend_b  <= (pend_b & ~({63'd0, b_we} << b_waddr)) | pend_set;
      for (int a = 0; a < 64; a++) begin
        if (pend_set[a]) begin
          pend_owner[a] <= e_pass[S_DEC2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(xy_re && pend_xy[xy_raddr] && pend_owner[xy_raddr] < xy_reader))
        else $error("polygon buffer: xy read of %0d before its write", xy_raddr);
      assert (!(zw_re && pend_zw[zw_raddr] && pend_owner[zw_raddr] < zw_reader))
        else $error("polygon buffer: zw read of %0d before its write", zw_raddr);
      assert (!(b_re && pend_b[b_raddr] && pend_owner[b_raddr] < b_reader))
        else $error("polygon buffer: b read of %0d before its write", b_raddr);
      assert (!(xy_re && pend_set[xy_raddr] && e_pass[S_DEC2] < xy_reader))
        else $error("polygon buffer: xy read of %0d in the cycle of its decision", xy_raddr);
      assert ((pend_set & (pend_xy | pend_zw | pend_b)) == '0)
        else $error("polygon buffer: output decided for an address still waiting for its write");
    end
  end
`endif

  // ========================================================== pass events
  localparam int S_DRAIN = T_DRAIN / 7;
  localparam int S_WEND  = T_WRITE_END / 7;
  localparam int S_REND  = T_READ_END / 7;

  logic at_drain;
  logic at_wend;
  logic at_rend;

  assign at_drain = phase[T_DRAIN % 7];
  assign at_wend  = phase[T_WRITE_END % 7];
  assign at_rend  = phase[T_READ_END % 7];

  assign drain_valid = at_drain & edge_valid[S_DRAIN] & st[S_DRAIN].e_closing & ~st[S_DRAIN].e_final;
  assign drain_ctx   = st[S_DRAIN].e_ctx;

  assign release_final     = at_rend & edge_valid[S_REND] & st[S_REND].e_closing & st[S_REND].e_final;
  assign release_final_src = st[S_REND].e_src;
  assign release_other     = at_wend & edge_valid[S_WEND] & st[S_WEND].e_closing & ~st[S_WEND].e_final;
  assign release_other_ctx = st[S_WEND].e_ctx;

  assign ring_set      = at_wend & edge_valid[S_WEND] & (st[S_WEND].ring_mask != 10'd0);
  assign ring_set_mask = st[S_WEND].ring_mask;

  assign busy = (vtx_valid != '0) | (edge_valid != '0);

endmodule
