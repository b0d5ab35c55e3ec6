// ============================================================================
// zermatt_clp_tb.sv  Self-checking top-level testbench of Zermatt-CLP
// ============================================================================

`timescale 1ns/1ps

module zermatt_clp_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  // Largest scenario the arrays hold
  localparam int MAX_VERTICES  = 4096;
  localparam int MAX_TRIANGLES = 4096;
  localparam int MAX_OUTPUTS   = 8192;
  localparam int MAX_CLIP      = 4096;

  localparam int RING_DEPTH   = 256;
  localparam int SLOT_COUNT   = 64;
  localparam int SLOT_RESERVE = 9;
  localparam int READ_LATENCY = 5;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_CYCLES      = 400000;
  localparam int REG_TIMEOUT     = 400;
  localparam int COPY_TIMEOUT    = 2000;
  localparam int RESET_CYCLES    = 10;
  localparam int IDLE_CYCLES     = 3000;

  localparam logic [7:0] REG_GUARD      = 8'h00;
  localparam logic [7:0] REG_PLANE_EN   = 8'h04;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_ID         = 8'h0C;
  localparam logic [7:0] REG_CLIP_COUNT = 8'h10;
  localparam logic [7:0] REG_SLOT_WAIT  = 8'h14;
  localparam logic [7:0] REG_SLOT_PEAK  = 8'h18;

  localparam logic [31:0] GUARD_RESET    = 32'h4000_0000;
  localparam logic [31:0] PLANE_EN_RESET = 32'h0000_003F;
  localparam logic [15:0] ID_CODE        = 16'h5A43;

  // ==========================================================================
  // Pins and block
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [255:0] vtx_data  = '0;

  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [7:0]   prim_idx0  = '0;
  logic [7:0]   prim_idx1  = '0;
  logic [7:0]   prim_idx2  = '0;
  logic [8:0]   prim_free  = '0;

  logic         tri_valid;
  logic         tri_ready = 1'b0;
  logic [8:0]   tri_ref0;
  logic [8:0]   tri_ref1;
  logic [8:0]   tri_ref2;
  logic         tri_done  = 1'b0;

  logic         rd_valid = 1'b0;
  logic [8:0]   rd_ref   = '0;
  logic [2:0]   rd_beat  = '0;
  logic         rd_data_valid;
  logic [255:0] rd_data;

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // The testbench drives inputs on the clock edge with nonblocking
  // assignments. A zero-delay netlist in Verilator can take such a change
  // in the same edge, so the block sees each input 50 ps later.
  localparam realtime INPUT_DELAY = 0.05;

  wire         vtx_valid_pin;
  wire [255:0] vtx_data_pin;
  wire         prim_valid_pin;
  wire [7:0]   prim_idx0_pin;
  wire [7:0]   prim_idx1_pin;
  wire [7:0]   prim_idx2_pin;
  wire [8:0]   prim_free_pin;
  wire         tri_ready_pin;
  wire         tri_done_pin;
  wire         rd_valid_pin;
  wire [8:0]   rd_ref_pin;
  wire [2:0]   rd_beat_pin;
  wire         reg_req_pin;
  wire         reg_we_pin;
  wire [7:0]   reg_addr_pin;
  wire [31:0]  reg_wdata_pin;
  wire         scan_en_pin;
  wire [7:0]   scan_in_pin;

  assign #(INPUT_DELAY) vtx_valid_pin  = vtx_valid;
  assign #(INPUT_DELAY) vtx_data_pin   = vtx_data;
  assign #(INPUT_DELAY) prim_valid_pin = prim_valid;
  assign #(INPUT_DELAY) prim_idx0_pin  = prim_idx0;
  assign #(INPUT_DELAY) prim_idx1_pin  = prim_idx1;
  assign #(INPUT_DELAY) prim_idx2_pin  = prim_idx2;
  assign #(INPUT_DELAY) prim_free_pin  = prim_free;
  assign #(INPUT_DELAY) tri_ready_pin  = tri_ready;
  assign #(INPUT_DELAY) tri_done_pin   = tri_done;
  assign #(INPUT_DELAY) rd_valid_pin   = rd_valid;
  assign #(INPUT_DELAY) rd_ref_pin     = rd_ref;
  assign #(INPUT_DELAY) rd_beat_pin    = rd_beat;
  assign #(INPUT_DELAY) reg_req_pin    = reg_req;
  assign #(INPUT_DELAY) reg_we_pin     = reg_we;
  assign #(INPUT_DELAY) reg_addr_pin   = reg_addr;
  assign #(INPUT_DELAY) reg_wdata_pin  = reg_wdata;
  assign #(INPUT_DELAY) scan_en_pin    = scan_en;
  assign #(INPUT_DELAY) scan_in_pin    = scan_in;

  zermatt_clp dut (
    .*,
    .vtx_valid  (vtx_valid_pin),
    .vtx_data   (vtx_data_pin),
    .prim_valid (prim_valid_pin),
    .prim_idx0  (prim_idx0_pin),
    .prim_idx1  (prim_idx1_pin),
    .prim_idx2  (prim_idx2_pin),
    .prim_free  (prim_free_pin),
    .tri_ready  (tri_ready_pin),
    .tri_done   (tri_done_pin),
    .rd_valid   (rd_valid_pin),
    .rd_ref     (rd_ref_pin),
    .rd_beat    (rd_beat_pin),
    .reg_req    (reg_req_pin),
    .reg_we     (reg_we_pin),
    .reg_addr   (reg_addr_pin),
    .reg_wdata  (reg_wdata_pin),
    .scan_en    (scan_en_pin),
    .scan_in    (scan_in_pin)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk starts at an odd offset so that its edges drift against clk
  initial begin
    #1.313;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int n);
    if (n <= 0) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [255:0] rand256();
    return {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string scenario_name = "setup";

  task automatic bench_fail(input string item, input string detail);
    $display("BENCH FAIL scenario %s, %s: %s (at %0.3f ns)", scenario_name, item, detail, $realtime);
    $fatal(1, "testbench check failed");
  endtask

  function automatic string hex256(input logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  // ==========================================================================
  // Scenario data
  // ==========================================================================

  logic [31:0]  cfg_mem  [0:7];
  logic [255:0] vtx_mem  [0:5*MAX_VERTICES-1];
  logic [35:0]  prim_mem [0:MAX_TRIANGLES-1];   // {3'b0, prim_free, idx2, idx1, idx0}
  logic [26:0]  tri_mem  [0:MAX_OUTPUTS-1];
  logic [255:0] clip_mem [0:5*MAX_CLIP-1];

  int          nv;
  int          np;
  int          nt;
  int          nc;
  int          preload;
  logic [31:0] scenario_guard;
  logic [31:0] scenario_plane_en;

  // Derived from the files
  int prim_tail   [0:MAX_TRIANGLES-1];
  int prim_need   [0:MAX_TRIANGLES-1];
  bit prim_slow   [0:MAX_VERTICES-1];
  int out_clip    [0:3*MAX_OUTPUTS-1];
  bit out_new     [0:3*MAX_OUTPUTS-1];
  int new_upto    [0:MAX_OUTPUTS-1];
  int out_vertex_low  [0:3*MAX_OUTPUTS-1];
  int out_vertex_high [0:3*MAX_OUTPUTS-1];
  int group_first [0:MAX_OUTPUTS-1];
  int group_size  [0:MAX_OUTPUTS-1];
  bit group_fan   [0:MAX_OUTPUTS-1];
  int group_early [0:MAX_OUTPUTS-1];
  int group_total;
  int free_total;
  int fan_count;
  int clip_expected;
  bit clip_exact;
  bit grouping_valid;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [8:0] out_ref(input int t, input int j);
    return tri_mem[t][9*j +: 9];
  endfunction

  task automatic load_scenario(input string name);
    string base;
    string suffixes [5];
    suffixes = '{".cfg.hex", ".vtx.hex", ".prim.hex", ".tri.hex", ".clip.hex"};
    scenario_name = name;
    base = {"tests/cases/", name};
    foreach (suffixes[i])
      if (!file_exists({base, suffixes[i]}))
        bench_fail("case files", {"missing ", base, suffixes[i]});

    for (int i = 0; i < 8; i++) cfg_mem[i] = '0;
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    scenario_guard    = cfg_mem[0];
    scenario_plane_en = cfg_mem[1];
    nv      = int'(cfg_mem[2]);
    np      = int'(cfg_mem[3]);
    nt      = int'(cfg_mem[4]);
    nc      = int'(cfg_mem[5]);
    preload = int'(cfg_mem[6]);
    if (nv > MAX_VERTICES || np > MAX_TRIANGLES || nt > MAX_OUTPUTS || nc > MAX_CLIP || preload > nv)
      bench_fail("case files", $sformatf("counts NV %0d NP %0d NT %0d NC %0d preload %0d exceed the bench limits",
                                         nv, np, nt, nc, preload));

    if (nv > 0) $readmemh({base, ".vtx.hex"}, vtx_mem, 0, 5*nv - 1);
    if (np > 0) $readmemh({base, ".prim.hex"}, prim_mem, 0, np - 1);
    if (nt > 0) $readmemh({base, ".tri.hex"}, tri_mem, 0, nt - 1);
    if (nc > 0) $readmemh({base, ".clip.hex"}, clip_mem, 0, 5*nc - 1);

    analyse_scenario();
    $display("scenario %s: %0d vertices, %0d triangles, %0d output triangles, %0d clip vertices, preload %0d, GUARD %08h, PLANE_EN %08h",
             name, nv, np, nt, nc, preload, scenario_guard, scenario_plane_en);
  endtask

  // --------------------------------------------------------------------------
  // Clip vertex numbers, tails and output grouping
  // --------------------------------------------------------------------------

  // The k-th new clip vertex takes slot k mod 64 and first appears in output
  // order, so a slot equal to the next free one is new and any other slot
  // belongs to one of the last nine new vertices.
  task automatic analyse_scenario();
    int next_k;
    int tail;
    int back;
    logic [8:0] ref_value;

    tail = 0;
    for (int i = 0; i < np; i++) begin
      prim_tail[i] = tail;
      tail += int'(prim_mem[i][32:24]);
    end
    free_total = tail;
    if (free_total > nv)
      bench_fail("case files", $sformatf("prim_free adds up to %0d but only %0d vertices are sent", free_total, nv));

    next_k = 0;
    for (int t = 0; t < nt; t++) begin
      for (int j = 0; j < 3; j++) begin
        ref_value = out_ref(t, j);
        out_clip[3*t + j] = -1;
        out_new[3*t + j]  = 1'b0;
        if (ref_value[8]) begin
          if (ref_value[7:6] != 2'b00)
            bench_fail($sformatf("expected output triangle %0d", t), "clip reference with bits 7:6 set");
          if (int'(ref_value[5:0]) == next_k % SLOT_COUNT) begin
            out_clip[3*t + j] = next_k;
            out_new[3*t + j]  = 1'b1;
            next_k++;
          end else begin
            back = (next_k % SLOT_COUNT - int'(ref_value[5:0]) + SLOT_COUNT) % SLOT_COUNT;
            if (back < 1 || back > SLOT_RESERVE || next_k - back < 0)
              bench_fail($sformatf("expected output triangle %0d", t),
                         $sformatf("clip slot %0d is neither new nor one of the last nine", ref_value[5:0]));
            out_clip[3*t + j] = next_k - back;
          end
        end
      end
      new_upto[t] = next_k;
    end
    if (next_k != nc)
      bench_fail("case files", $sformatf("output triangles name %0d new clip vertices, NC is %0d", next_k, nc));

    group_outputs();
    classify_scenario();
    mark_slow_vertices();
  endtask

  function automatic bit ring_in(input logic [8:0] ref_value, input logic [35:0] prim);
    if (ref_value[8]) return 1'b1;
    return ref_value[7:0] == prim[7:0] || ref_value[7:0] == prim[15:8] || ref_value[7:0] == prim[23:16];
  endfunction

  function automatic bit fan_fits(input int t, input logic [35:0] prim);
    return ring_in(out_ref(t, 0), prim) && ring_in(out_ref(t, 1), prim) && ring_in(out_ref(t, 2), prim);
  endfunction

  // Splits the expected output into groups, one per input triangle with
  // output. A fan triangle repeats p0 and the last vertex and adds one fresh
  // vertex, and a clipped polygon keeps at most two original vertices (they
  // can share an index in a degenerate triangle), so a triangle of three ring
  // references is always a passed one. Each group is then matched to the
  // earliest input triangle that fits it.
  task automatic group_outputs();
    int length;
    int i;
    logic [8:0] refs [3];
    logic [8:0] first;
    logic [8:0] last;
    int originals;
    bit fan;
    bit grow;

    group_total = 0;
    fan_count = 0;
    grouping_valid = 1'b1;
    length = 0;
    for (int t = 0; t < nt; t++) begin
      for (int j = 0; j < 3; j++) refs[j] = out_ref(t, j);

      grow = group_total > 0 && group_fan[group_total - 1] && length < 7 && refs[0] == first && refs[1] == last;
      if (grow && refs[2][8]) grow = out_new[3*t + 2];
      if (grow && !refs[2][8]) grow = originals < 2;
      if (grow) begin
        group_size[group_total - 1]++;
        if (!refs[2][8]) originals++;
        last = refs[2];
        length++;
        continue;
      end

      fan = refs[0][8] || refs[1][8] || refs[2][8];
      group_first[group_total] = t;
      group_size[group_total]  = 1;
      group_fan[group_total]   = fan;
      group_total++;
      if (fan) begin
        fan_count++;
        first  = refs[0];
        last   = refs[2];
        length = 1;
        originals = 0;
        for (int j = 0; j < 3; j++) begin
          if (refs[j][8] && !out_new[3*t + j]) grouping_valid = 1'b0;
          if (!refs[j][8]) originals++;
        end
      end
    end

    i = 0;
    for (int g = 0; g < group_total && grouping_valid; g++) begin
      while (i < np && !group_fits(g, i)) i++;
      if (i >= np) grouping_valid = 1'b0;
      group_early[g] = i;
      i++;
    end

    if (!grouping_valid) begin
      $display("note: %s output triangles could not all be matched to input triangles, so ring references are checked against the ring contents only and the clipped count is a lower bound",
               scenario_name);
      return;
    end
    bound_ring_vertices();
  endtask

  function automatic bit group_fits(input int g, input int i);
    logic [35:0] prim;
    prim = prim_mem[i];
    if (!group_fan[g])
      return tri_mem[group_first[g]] == {1'b0, prim[23:16], 1'b0, prim[15:8], 1'b0, prim[7:0]};
    for (int t = group_first[g]; t < group_first[g] + group_size[g]; t++)
      if (!fan_fits(t, prim)) return 1'b0;
    return 1'b1;
  endfunction

  // Matching the groups again from the end gives the latest input triangle of
  // each. A ring reference must then name a vertex between the ones that its
  // index means for the earliest and the latest input triangle, which is a
  // single vertex unless repeated index sets leave the match open.
  task automatic bound_ring_vertices();
    int i;
    int g_late;
    logic [8:0] ref_value;

    i = np - 1;
    for (int g = group_total - 1; g >= 0; g--) begin
      while (i >= 0 && !group_fits(g, i)) i--;
      if (i < group_early[g])
        bench_fail("case files", $sformatf("output triangle %0d has no consistent input triangle", group_first[g]));
      g_late = i;
      for (int t = group_first[g]; t < group_first[g] + group_size[g]; t++)
        for (int j = 0; j < 3; j++) begin
          ref_value = out_ref(t, j);
          out_vertex_low[3*t + j]  = index_vertex(group_early[g], int'(ref_value[7:0]));
          out_vertex_high[3*t + j] = index_vertex(g_late, int'(ref_value[7:0]));
        end
      i--;
    end
  endtask

  // Vertices that no triangle references are the ones prim_early sends
  // late. prim_need counts the vertices sent up to a triangle's last one.
  task automatic mark_slow_vertices();
    int vertex;
    for (int n = 0; n < nv; n++) prim_slow[n] = 1'b1;
    for (int i = 0; i < np; i++) begin
      prim_need[i] = 0;
      for (int j = 0; j < 3; j++) begin
        vertex = index_vertex(i, int'(prim_mem[i][8*j +: 8]));
        if (vertex < nv) prim_slow[vertex] = 1'b0;
        if (vertex + 1 > prim_need[i]) prim_need[i] = vertex + 1;
      end
    end
  endtask

  // Vertex number meant by ring index idx of input triangle i
  function automatic int index_vertex(input int i, input int idx);
    return prim_tail[i] + ((idx - prim_tail[i]) & (RING_DEPTH - 1));
  endfunction

  // --------------------------------------------------------------------------
  // Classification count for CLIP_COUNT
  // --------------------------------------------------------------------------

  // FP32 to double, with subnormals read as zero
  function automatic real fp_value(input logic [31:0] bits);
    if (bits[30:23] == 8'd0) return 0.0;
    return $bitstoreal({bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'd0});
  endfunction

  function automatic bit fp_nonfinite(input logic [31:0] bits);
    return bits[30:23] == 8'hFF;
  endfunction

  // Outside test of FMA(a, b, c) for finite operands. The product is exact in
  // double precision, so the double sum has the sign of the exact one, and a
  // magnitude below 2^-126 - 2^-151 rounds to a zero, which is inside.
  function automatic bit fma_outside(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    real sum;
    real tiny;
    tiny = $bitstoreal({1'b0, 11'd897, 52'd0}) - $bitstoreal({1'b0, 11'd872, 52'd0});
    sum = fp_value(a) * fp_value(b) + fp_value(c);
    return sum < 0.0 && -sum >= tiny;
  endfunction

  // Guard-band planes, FMA(G, w, c), also for an infinite or NaN GUARD
  function automatic bit guard_outside(input logic [31:0] w, input logic [31:0] c);
    if (!fp_nonfinite(scenario_guard)) return fma_outside(scenario_guard, w, c);
    if (scenario_guard[22:0] != 0 || fp_value(w) == 0.0) return 1'b1;
    return scenario_guard[31] ^ w[31];
  endfunction

  function automatic logic [6:0] outcode(input int vertex);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    logic [6:0]  code;
    {w, z, y, x} = vtx_mem[5*vertex][127:0];
    code = '0;
    code[6] = fp_nonfinite(x) || fp_nonfinite(y) || fp_nonfinite(z) || fp_nonfinite(w);
    if (code[6]) return code;
    code[0] = fp_value(z) < 0.0;
    code[1] = fma_outside(z, 32'hBF80_0000, w);
    code[2] = guard_outside(w, x);
    code[3] = guard_outside(w, x ^ 32'h8000_0000);
    code[4] = guard_outside(w, y);
    code[5] = guard_outside(w, y ^ 32'h8000_0000);
    return code;
  endfunction

  // The files do not show triangles clipped to nothing, so the input
  // triangles are classified here. The count is used only when the passed
  // triangles agree with the passed groups of the expected output.
  task automatic classify_scenario();
    logic [6:0] codes [3];
    logic [5:0] all_out;
    logic [5:0] any_out;
    int passed;

    passed = 0;
    clip_expected = 0;
    for (int i = 0; i < np; i++) begin
      for (int j = 0; j < 3; j++) codes[j] = outcode(index_vertex(i, int'(prim_mem[i][8*j +: 8])));
      all_out = codes[0][5:0] & codes[1][5:0] & codes[2][5:0] & scenario_plane_en[5:0];
      any_out = (codes[0][5:0] | codes[1][5:0] | codes[2][5:0]) & scenario_plane_en[5:0];
      if (codes[0][6] || codes[1][6] || codes[2][6] || all_out != 0) continue;
      if (any_out == 0) passed++;
      else clip_expected++;
    end
    clip_exact = grouping_valid && passed == group_total - fan_count && clip_expected >= fan_count;
    if (!clip_exact)
      $display("note: %s classification (%0d passed, %0d clipped) does not match the expected output, so CLIP_COUNT is only bounded",
               scenario_name, passed, clip_expected);
  endtask

  function automatic logic [255:0] expected_beat(input bit clip, input int vertex, input int beat);
    logic [255:0] value;
    if (beat > 4) return '0;
    if (clip) return clip_mem[5*vertex + beat];
    value = vtx_mem[5*vertex + beat];
    if (beat == 0) value[255:128] = '0;
    return value;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {DRIVE_IDLE, DRIVE_AGENTS, DRIVE_PROBE, DRIVE_PRIMS} drive_e;
  typedef enum int {DONE_PROMPT, DONE_RANDOM, DONE_RING_HOLD, DONE_LONG_HOLD, DONE_SHORT} done_e;
  typedef enum int {READ_NONE, READ_ONE, READ_NEW_CLIP, READ_RANDOM, READ_EVERY, READ_ATTR_MAJOR} read_e;

  typedef struct packed {
    logic        checked;
    logic        maybe;
    logic        early;
    logic        clip;
    logic [2:0]  beat;
    logic [8:0]  ref_value;
    logic [31:0] vertex;
    logic [31:0] out_index;
    logic [63:0] edge_no;
  } read_t;

  drive_e drive_mode = DRIVE_IDLE;
  done_e  done_mode  = DONE_RANDOM;
  read_e  read_mode  = READ_NONE;

  // Traffic shape
  int  vtx_idle_pct;
  int  vtx_long_gap_pct;
  int  vtx_gap_max;
  int  vtx_start_delay;
  int  slow_vertex_delay;
  int  prim_idle_pct;
  int  prim_long_gap_pct;
  int  tri_stall_pct;
  int  tri_stall_max;
  int  done_delay_max;
  int  done_short_max;
  int  hold_min;
  int  hold_gap;
  int  clip_cycles_max = 216;
  int  batch_size;
  int  first_done_hold;
  int  read_pct;
  bit  scramble;
  bit  draining;

  // Phased traffic: what the agents may send, and dones held back
  int  beat_limit;
  int  prim_limit;
  bit  done_hold;
  int  done_limit;
  bit  lockstep;
  int  lockstep_outputs [0:MAX_TRIANGLES-1];
  bit  prim_follows;

  // Idle gaps between transfers, taken in turn from gap_list by each port
  int  gap_list [$];
  int  done_gap_list [$];
  int  vtx_gap_step;
  int  prim_gap_step;
  int  read_gap_step;
  int  done_gap_step;
  int  read_gap;
  int  done_gap;

  // Transfers that must not stall after an idle phase
  int  wake_beats;
  int  wake_prims;

  // Progress
  longint cycle;
  longint agents_start;
  longint last_progress;
  longint last_take;
  int     vtx_beat;
  int     vtx_complete;
  int     vtx_wait;
  int     vtx_blocked;
  int     vtx_blocked_total;
  int     prim_next;
  int     prim_wait;
  int     tri_taken;
  int     tri_stall;
  int     done_decided;
  int     done_seen;
  int     release_count;
  bit     releasing;
  longint first_vtx_edge;
  longint first_prim_edge;

  // Ring contents as sent, and what each taken reference means
  int     ring_vertex  [RING_DEPTH];
  bit     ring_filling [RING_DEPTH];
  int     out_vertex   [0:3*MAX_OUTPUTS-1];
  int     pending_reads [0:MAX_OUTPUTS-1];
  longint done_due     [0:MAX_OUTPUTS-1];
  longint take_cycle   [0:MAX_OUTPUTS-1];
  longint done_cycle   [0:MAX_OUTPUTS-1];
  longint prim_cycle   [0:MAX_TRIANGLES-1];
  realtime take_time   [0:MAX_OUTPUTS-1];

  // Read port
  read_t  read_plan    [$];
  read_t  read_pending [$];
  read_t  read_batch   [$];
  read_t  read_driven;
  longint batch_last_add;
  int     read_burst;
  int     rd_latency_max;
  int     reads_checked;
  int     reads_at_start;
  bit     post_reset_served = 1'b0;

  // Core reset as seen at the pins; outputs are not judged before the first
  // reset has acted
  int rst_low_edges    = 0;
  int rst_high_edges   = 0;
  bit core_reset_acted = 1'b0;

  // ==========================================================================
  // Per-edge bench work on clk
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    track_core_reset();
    check_quiet_ports();
    if (core_reset_acted) check_read_responses();
    record_read_request();

    case (drive_mode)
      DRIVE_AGENTS: begin
        observe_transfers();
        drive_agents();
      end
      DRIVE_PROBE: begin
        drive_probe();
      end
      DRIVE_PRIMS: begin
        drive_prims_only();
      end
      default: begin
        observe_idle();
        drive_idle();
      end
    endcase

    if (drive_mode == DRIVE_AGENTS && !draining && cycle - last_progress > WATCHDOG_CYCLES)
      bench_fail("watchdog", $sformatf("no transfer for %0d cycles: %0d of %0d beats, %0d of %0d triangles sent, %0d of %0d output triangles taken, %0d done",
                                       WATCHDOG_CYCLES, vtx_beat, 5*nv, prim_next, np, tri_taken, nt, done_seen));
    if (cycle > RUN_CYCLES)
      bench_fail("watchdog", $sformatf("run exceeded %0d cycles", RUN_CYCLES));
  end

  // --------------------------------------------------------------------------
  // Core reset tracking and quiet ports
  // --------------------------------------------------------------------------

  // Edges are counted from the first one that samples the new rst_n level
  task automatic track_core_reset();
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      post_reset_served = 1'b0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges == 4) begin
      read_pending.delete();
      core_reset_acted = 1'b1;
    end
  endtask

  function automatic bit core_quiet();
    return rst_low_edges >= 4 || (rst_high_edges >= 1 && rst_high_edges <= 3);
  endfunction

  task automatic check_quiet_ports();
    if (core_quiet()) begin
      quiet_ports: assert (!vtx_ready && !prim_ready && !tri_valid && !rd_data_valid)
        else bench_fail("core reset",
                        $sformatf("handshake outputs must be low, vtx_ready %b prim_ready %b tri_valid %b rd_data_valid %b",
                                  vtx_ready, prim_ready, tri_valid, rd_data_valid));
    end
    if (rst_high_edges > 3) begin
      known_outputs: assert (!$isunknown({vtx_ready, prim_ready, tri_valid, rd_data_valid}))
        else bench_fail("outputs", "X on a handshake output after reset");
      if (tri_valid)
        known_refs: assert (!$isunknown({tri_ref2, tri_ref1, tri_ref0}))
          else bench_fail("outputs", "X on tri_ref while tri_valid");
    end
  endtask

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  task automatic check_read_responses();
    read_t head;
    logic [255:0] expected;
    longint latency;

    // Requests sampled during the reset release are dropped when they are not
    // served, but only ahead of the first served one.
    while (read_pending.size() > 0 && read_pending[0].maybe && read_pending[0].edge_no + READ_LATENCY < cycle) begin
      if (post_reset_served)
        bench_fail("read port", $sformatf("request sampled at cycle %0d after the reset was dropped after an earlier one was served",
                                          read_pending[0].edge_no));
      void'(read_pending.pop_front());
    end

    if (rd_data_valid) begin
      if (read_pending.size() == 0)
        bench_fail("read port", "rd_data_valid without an outstanding request");
      head = read_pending.pop_front();
      latency = cycle - head.edge_no;
      if (int'(latency) > rd_latency_max) rd_latency_max = int'(latency);
      read_latency: assert (latency == READ_LATENCY)
        else bench_fail(read_item(head), $sformatf("read latency expected %0d cycles, actual %0d", READ_LATENCY, latency));
      if (head.early)
        bench_fail(read_item(head), "a request sampled while the core was in reset was served");
      post_reset_served = 1'b1;
      last_progress = cycle;
      if (head.checked) begin
        expected = expected_beat(head.clip, int'(head.vertex), int'(head.beat));
        if (rd_data !== expected)
          bench_fail(read_item(head), $sformatf("expected %s, actual %s", hex256(expected), hex256(rd_data)));
        reads_checked++;
      end
    end

    if (read_pending.size() > 0 && !read_pending[0].maybe && read_pending[0].edge_no + READ_LATENCY < cycle)
      bench_fail(read_item(read_pending[0]), $sformatf("no read data %0d cycles after the request", READ_LATENCY));
  endtask

  function automatic string read_item(input read_t r);
    if (!r.checked)
      return $sformatf("read request at cycle %0d (reference %03h beat %0d, unchecked)", r.edge_no, r.ref_value, r.beat);
    return $sformatf("read of output triangle %0d reference %03h beat %0d (%s %0d), requested at cycle %0d",
                     r.out_index, r.ref_value, r.beat, r.clip ? "clip vertex" : "ring vertex", r.vertex, r.edge_no);
  endfunction

  task automatic record_read_request();
    read_t r;
    if (rd_valid && rst_n) begin
      r = read_driven;
      r.edge_no = 64'(cycle);
      r.maybe   = rst_high_edges <= 3;
      r.early   = rst_high_edges <= 2;
      read_pending.push_back(r);
    end
  endtask

  // --------------------------------------------------------------------------
  // Observed transfers
  // --------------------------------------------------------------------------

  task automatic observe_transfers();
    int taken_before;
    int vertex;
    int beat;
    int entry;

    taken_before = tri_taken;

    if (vtx_valid && !vtx_ready && wake_beats > 0)
      bench_fail("vertex port after idle", $sformatf("beat %0d of vertex %0d was stalled, the port takes one beat per cycle",
                                                     vtx_beat % 5, vtx_beat / 5));
    if (prim_valid && !prim_ready && wake_prims > 0)
      bench_fail("triangle port after idle", $sformatf("triangle %0d was stalled with nothing ahead of it", prim_next));

    if (vtx_valid && vtx_ready) begin
      if (wake_beats > 0) wake_beats--;
      vertex = vtx_beat / 5;
      beat   = vtx_beat % 5;
      entry  = vertex % RING_DEPTH;
      if (first_vtx_edge < 0) first_vtx_edge = cycle;
      if (beat == 0) ring_filling[entry] = 1'b1;
      if (beat == 4) begin
        ring_vertex[entry]  = vertex;
        ring_filling[entry] = 1'b0;
        vtx_complete = vertex + 1;
        vtx_wait = rand_below(vtx_gap_max + 1);
        if (chance(vtx_long_gap_pct)) vtx_wait += rand_range(20, 120);
        if (vtx_complete < nv && prim_slow[vtx_complete]) vtx_wait += slow_vertex_delay;
      end
      vtx_wait += next_gap(vtx_gap_step);
      vtx_beat++;
      last_progress = cycle;
    end
    vtx_blocked = (vtx_valid && !vtx_ready) ? vtx_blocked + 1 : 0;
    if (vtx_valid && !vtx_ready) vtx_blocked_total++;

    if (prim_valid && prim_ready) begin
      if (wake_prims > 0) wake_prims--;
      if (first_prim_edge < 0) first_prim_edge = cycle;
      prim_cycle[prim_next] = cycle;
      prim_next++;
      if (chance(prim_long_gap_pct)) prim_wait = rand_range(10, 80);
      if (!lockstep) prim_wait += next_gap(prim_gap_step);
      last_progress = cycle;
    end

    // tri_done sampled while the core is still in reset is ignored by the block
    if (tri_done && !core_quiet()) begin
      done_count: assert (done_seen < taken_before)
        else bench_fail("tri_done", $sformatf("pulse %0d outnumbers the %0d triangles taken", done_seen + 1, taken_before));
      done_cycle[done_seen] = cycle;
      done_seen++;
      last_progress = cycle;
    end

    if (tri_valid && tri_ready) take_triangle();

    // In lockstep a triangle waits for every output of the ones before it
    if (lockstep && tri_taken > taken_before && prim_next < np && tri_taken == lockstep_outputs[prim_next])
      prim_wait = next_gap(prim_gap_step);
  endtask

  function automatic int next_gap(inout int step);
    int gap;
    if (gap_list.size() == 0) return 0;
    gap = gap_list[step % gap_list.size()];
    step++;
    return gap;
  endfunction

  task automatic observe_idle();
    if (core_reset_acted && tri_valid && tri_ready)
      bench_fail("output triangle", $sformatf("tri_valid taken while no scenario runs (refs %03h %03h %03h)",
                                              tri_ref0, tri_ref1, tri_ref2));
  endtask

  task automatic take_triangle();
    int t;
    int entry;
    int vertex;
    logic [26:0] actual;
    logic [8:0] ref_value;
    read_t r;

    t = tri_taken;
    actual = {tri_ref2, tri_ref1, tri_ref0};
    if (t >= nt)
      bench_fail($sformatf("output triangle %0d", t),
                 $sformatf("not expected, the scenario has %0d; actual refs %03h %03h %03h", nt, tri_ref0, tri_ref1, tri_ref2));
    if (actual !== tri_mem[t])
      bench_fail($sformatf("output triangle %0d", t),
                 $sformatf("expected refs %03h %03h %03h, actual %03h %03h %03h",
                           tri_mem[t][8:0], tri_mem[t][17:9], tri_mem[t][26:18], tri_ref0, tri_ref1, tri_ref2));

    for (int j = 0; j < 3; j++) begin
      ref_value = out_ref(t, j);
      if (ref_value[8]) begin
        out_vertex[3*t + j] = out_clip[3*t + j];
      end else begin
        entry = int'(ref_value[7:0]);
        vertex = ring_vertex[entry];
        if (vertex < 0 || ring_filling[entry])
          bench_fail($sformatf("output triangle %0d", t),
                     $sformatf("ring entry %0d %s", entry,
                               vertex < 0 ? "has not been written" : "is being written with a later vertex"));
        if (grouping_valid && (vertex < out_vertex_low[3*t + j] || vertex > out_vertex_high[3*t + j]))
          bench_fail($sformatf("output triangle %0d", t),
                     $sformatf("ring entry %0d should hold vertex %0d%s, but it holds vertex %0d",
                               entry, out_vertex_low[3*t + j],
                               out_vertex_high[3*t + j] != out_vertex_low[3*t + j] ? $sformatf(" to %0d", out_vertex_high[3*t + j]) : "",
                               vertex));
        out_vertex[3*t + j] = vertex;
      end
    end

    take_cycle[t]    = cycle;
    take_time[t]     = $realtime;
    pending_reads[t] = 0;
    last_progress    = cycle;
    last_take        = cycle;

    case (done_mode)
      DONE_PROMPT:    done_due[t] = cycle;
      DONE_RANDOM:    done_due[t] = cycle + (chance(70) ? rand_below(5) : chance(80) ? rand_range(5, 40) : rand_range(40, done_delay_max));
      DONE_LONG_HOLD: done_due[t] = cycle + hold_min;
      DONE_SHORT:     done_due[t] = cycle + rand_range(1, done_short_max);
      default:        done_due[t] = cycle;
    endcase
    if (t == 0) done_due[t] += first_done_hold;

    case (read_mode)
      READ_ONE: begin
        r = make_read(t, rand_below(3), rand_below(5));
        read_plan.push_back(r);
        pending_reads[t]++;
      end
      READ_NEW_CLIP: begin
        for (int j = 0; j < 3; j++)
          if (out_new[3*t + j])
            for (int beat = 0; beat < 5; beat++) begin
              r = make_read(t, j, beat);
              read_plan.push_back(r);
              pending_reads[t]++;
            end
      end
      READ_ATTR_MAJOR: begin
        for (int j = 0; j < 3; j++)
          if (out_new[3*t + j]) begin
            read_batch.push_back(make_read(t, j, 0));
            pending_reads[t] += 5;
            batch_last_add = cycle;
          end
      end
      default: ;
    endcase

    tri_taken++;
  endtask

  function automatic read_t make_read(input int t, input int j, input int beat);
    read_t r;
    r = '0;
    r.checked   = 1'b1;
    r.ref_value = out_ref(t, j);
    r.clip      = r.ref_value[8];
    r.vertex    = 32'(out_vertex[3*t + j]);
    r.out_index = 32'(t);
    r.beat      = 3'(beat);
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Driving
  // --------------------------------------------------------------------------

  task automatic drive_agents();
    drive_vertex_port();
    drive_prim_port();
    drive_tri_ready();
    drive_done();
    drive_read();
  endtask

  task automatic drive_vertex_port();
    bit present;
    if (vtx_valid && !vtx_ready) return;
    present = vtx_beat < 5*nv && vtx_beat < beat_limit;
    if (present && vtx_beat == 0 && cycle < agents_start + vtx_start_delay) present = 1'b0;
    if (present && vtx_wait > 0) begin
      vtx_wait--;
      present = 1'b0;
    end
    if (present && chance(vtx_idle_pct)) present = 1'b0;
    vtx_valid <= present;
    if (present && scramble && vtx_beat % 5 == 0)
      vtx_data <= {rand32(), rand32(), rand32(), rand32(), vtx_mem[vtx_beat][127:0]};
    else if (present)
      vtx_data <= vtx_mem[vtx_beat];
    else if (scramble)
      vtx_data <= rand256();
  endtask

  task automatic drive_prim_port();
    bit present;
    if (prim_valid && !prim_ready) return;
    present = prim_next < np && prim_next < prim_limit && (prim_next > 0 || vtx_complete >= preload);
    if (present && lockstep && tri_taken < lockstep_outputs[prim_next]) present = 1'b0;
    if (present && prim_follows && vtx_complete < prim_need[prim_next]) present = 1'b0;
    if (present && prim_wait > 0) begin
      prim_wait--;
      present = 1'b0;
    end
    if (present && chance(prim_idle_pct)) present = 1'b0;
    prim_valid <= present;
    if (present) {prim_free, prim_idx2, prim_idx1, prim_idx0} <= prim_mem[prim_next][32:0];
    else if (scramble) {prim_free, prim_idx2, prim_idx1, prim_idx0} <= 33'({rand32(), rand32()});
  endtask

  task automatic drive_tri_ready();
    if (draining || tri_stall_pct == 0) begin
      tri_ready <= 1'b1;
    end else if (tri_stall > 0) begin
      tri_stall--;
      tri_ready <= 1'b0;
    end else if (chance(tri_stall_pct)) begin
      tri_stall = chance(10) ? rand_range(10, tri_stall_max) : rand_range(0, 3);
      tri_ready <= 1'b0;
    end else begin
      tri_ready <= 1'b1;
    end
  endtask

  // Decided before the read so that a triangle is never read in the cycle of
  // its own tri_done or later
  task automatic drive_done();
    bit due;
    bit pulse;
    int t;
    t = done_decided;
    due = t < tri_taken && t < done_limit && pending_reads[t] == 0 && cycle >= done_due[t];
    case (done_mode)
      DONE_RANDOM:    pulse = due && chance(85);
      DONE_RING_HOLD: pulse = due && ring_release();
      DONE_LONG_HOLD: pulse = due && long_release();
      default:        pulse = due;
    endcase
    if (done_hold) pulse = 1'b0;
    if (done_gap > 0) begin
      done_gap--;
      pulse = 1'b0;
    end
    if (pulse && done_gap_list.size() > 0) begin
      done_gap = done_gap_list[done_gap_step % done_gap_list.size()];
      done_gap_step++;
    end
    if (done_mode == DONE_LONG_HOLD && !due) releasing = 1'b0;
    tri_done <= pulse;
    if (pulse) done_decided++;
  endtask

  // Dones wait until the vertex port has been blocked for a while, so the
  // ring stays full, and then go out in a short burst
  function automatic bit ring_release();
    if (release_count > 0) begin
      release_count--;
      return 1'b1;
    end
    if (vtx_blocked >= 24 || vtx_beat >= 5*nv || cycle - last_progress > 64) begin
      release_count = rand_below(8);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Dones wait until the output has stopped, which happens once the clip
  // slots run out, and then every triangle held long enough goes out
  function automatic bit long_release();
    if (cycle - last_take > hold_gap || tri_taken == nt) releasing = 1'b1;
    return releasing;
  endfunction

  task automatic drive_read();
    read_t r;
    bit issue;
    int first;
    int t;

    if (read_mode == READ_ATTR_MAJOR && read_batch.size() > 0 && read_plan.size() == 0
        && (read_batch.size() >= batch_size || cycle - batch_last_add > 40)) begin
      for (int beat = 1; beat <= 5; beat++)
        foreach (read_batch[i]) begin
          r = read_batch[i];
          r.beat = 3'(beat % 5);
          read_plan.push_back(r);
        end
      read_batch.delete();
    end

    issue = 1'b0;
    r = '0;
    first = done_decided;
    if (read_plan.size() > 0 && read_gap > 0) begin
      read_gap--;
    end else if (read_plan.size() > 0) begin
      r = read_plan.pop_front();
      pending_reads[r.out_index]--;
      issue = 1'b1;
      read_gap = next_gap(read_gap_step);
    end else if (read_mode == READ_RANDOM || read_mode == READ_EVERY) begin
      if (read_burst > 0) read_burst--;
      else if (chance(2)) read_burst = rand_range(10, 80);
      issue = read_mode == READ_EVERY || read_burst > 0 || chance(read_pct);
      if (draining || done_decided == nt) issue = 1'b0;
      if (issue && first < tri_taken) begin
        t = rand_range(first, tri_taken - 1);
        r = make_read(t, rand_below(3), chance(85) ? rand_below(5) : rand_range(5, 7));
      end else if (issue && read_mode == READ_RANDOM) begin
        issue = 1'b0;
      end else if (issue) begin
        r.ref_value = 9'(rand32());
        r.beat      = 3'(rand32());
      end
    end

    // The read port ignores bits 7:6 of a clip reference
    if (issue && r.clip && chance(30)) r.ref_value[7:6] = 2'(rand32());

    rd_valid <= issue;
    if (issue) begin
      rd_ref  <= r.ref_value;
      rd_beat <= r.beat;
    end else if (scramble) begin
      rd_ref  <= 9'(rand32());
      rd_beat <= 3'(rand32());
    end
    read_driven = issue ? r : '0;
  endtask

  // Core reset probe: every input presents a transfer that must not happen
  task automatic drive_probe();
    vtx_valid  <= 1'b1;
    vtx_data   <= nv > 0 ? vtx_mem[0] : '0;
    prim_valid <= np > 0;
    {prim_free, prim_idx2, prim_idx1, prim_idx0} <= prim_mem[0][32:0];
    tri_ready  <= 1'b1;
    tri_done   <= !rst_n && chance(50);
    rd_valid   <= 1'b1;
    rd_ref     <= 9'(rand32());
    rd_beat    <= 3'(rand32());
    read_driven = '0;
  endtask

  // Triangles without their vertices, so that only the classifier holds work
  task automatic drive_prims_only();
    if (prim_valid && prim_ready) prim_next++;
    drive_prim_port();
    vtx_valid  <= 1'b0;
    tri_ready  <= 1'b1;
    tri_done   <= 1'b0;
    rd_valid   <= 1'b0;
    read_driven = '0;
  endtask

  task automatic drive_idle();
    vtx_valid  <= 1'b0;
    prim_valid <= 1'b0;
    tri_ready  <= 1'b1;
    tri_done   <= 1'b0;
    rd_valid   <= 1'b0;
    read_driven = '0;
  endtask

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  bit core_unsettled;
  assign core_unsettled = !rst_n || rst_high_edges <= 4;

  tri_hold: assert property (@(posedge clk) disable iff (core_unsettled)
                             tri_valid && !tri_ready |=> tri_valid && $stable({tri_ref2, tri_ref1, tri_ref0}))
    else bench_fail("output triangle", "tri_valid or tri_ref changed while tri_ready was low");

  vtx_hold: assert property (@(posedge clk) disable iff (core_unsettled || drive_mode != DRIVE_AGENTS)
                             vtx_valid && !vtx_ready |=> vtx_valid && $stable(vtx_data))
    else bench_fail("vertex port", "testbench changed a stalled beat");

  prim_hold: assert property (@(posedge clk) disable iff (core_unsettled || drive_mode != DRIVE_AGENTS)
                              prim_valid && !prim_ready |=> prim_valid && $stable({prim_free, prim_idx2, prim_idx1, prim_idx0}))
    else bench_fail("triangle port", "testbench changed a stalled triangle");

  // Register port, four-phase order
  int cfg_low_edges  = 0;
  int cfg_high_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (cfg_low_edges >= 4 || (cfg_high_edges >= 1 && cfg_high_edges <= 3))
      cfg_quiet: assert (!reg_ack) else bench_fail("register port", "reg_ack high during the configuration reset");
    if (cfg_high_edges > 3)
      cfg_known: assert (!$isunknown(reg_ack)) else bench_fail("register port", "X on reg_ack");
  end

  bit cfg_unsettled;
  assign cfg_unsettled = !cfg_rst_n || cfg_high_edges <= 3;

  ack_after_req: assert property (@(posedge cfg_clk) disable iff (cfg_unsettled) $rose(reg_ack) |-> $past(reg_req))
    else bench_fail("register port", "reg_ack rose without a request");

  ack_holds: assert property (@(posedge cfg_clk) disable iff (cfg_unsettled) reg_req && reg_ack |=> reg_ack)
    else bench_fail("register port", "reg_ack fell while reg_req was still high");

  req_after_ack: assert property (@(posedge cfg_clk) disable iff (cfg_unsettled) $rose(reg_req) |-> !reg_ack)
    else bench_fail("register port", "testbench raised reg_req while reg_ack was high");

  // ==========================================================================
  // Register port access
  // ==========================================================================

  realtime reg_free_at = -1.0;
  int      reg_last_wait;

  function automatic string reg_item(input bit write, input logic [7:0] addr);
    return $sformatf("register %s of address %02h", write ? "write" : "read", addr);
  endfunction

  // A call made right after the previous access returns starts in the same
  // cfg_clk cycle, which gives back-to-back requests
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit = REG_TIMEOUT);
    int waited;
    if ($realtime != reg_free_at) @(posedge cfg_clk);
    waited = 0;
    while (reg_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > limit) bench_fail(reg_item(write, addr), "reg_ack stays high before the request");
    end

    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= write ? wdata : rand32();

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > limit) bench_fail(reg_item(write, addr), $sformatf("no reg_ack within %0d cfg_clk cycles", limit));
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_last_wait = waited;

    reg_req   <= 1'b0;
    reg_we    <= 1'(rand32());
    reg_addr  <= 8'(rand32());
    reg_wdata <= rand32();
    if (write && rdata !== 32'h0)
      bench_fail(reg_item(write, addr), $sformatf("reg_rdata after a write expected 00000000, actual %08h", rdata));

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > limit) bench_fail(reg_item(write, addr), "reg_ack stays high after reg_req fell");
    end while (reg_ack);
    reg_free_at = $realtime;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("register %02h %s", addr, what),
                 $sformatf("expected %08h (mask %08h), actual %08h", expected, mask, value));
  endtask

  task automatic configure(input logic [31:0] guard, input logic [31:0] plane_en);
    reg_write(REG_GUARD, guard);
    reg_write(REG_PLANE_EN, plane_en);
    reg_expect(REG_GUARD, guard, 32'hFFFF_FFFF, "GUARD after configuration");
    reg_expect(REG_PLANE_EN, plane_en, 32'h0000_003F, "PLANE_EN after configuration");
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  typedef enum int {STYLE_WORKLOAD_UNCLIPPED, STYLE_WORKLOAD_CLIP, STYLE_RANDOM, STYLE_RING_FULL,
                    STYLE_SLOT_ORDER, STYLE_PRIM_EARLY, STYLE_READ_EVERY, STYLE_PROMPT, STYLE_STREAM,
                    STYLE_CLIP_RATE} style_e;

  string test_name;
  int    seed;
  bit    cfg_reset_seen;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic agents_clear();
    read_plan.delete();
    read_pending.delete();
    read_batch.delete();
    read_driven       = '0;
    vtx_beat          = 0;
    vtx_complete      = 0;
    vtx_wait          = 0;
    vtx_blocked       = 0;
    vtx_blocked_total = 0;
    reads_at_start    = reads_checked;
    prim_next         = 0;
    prim_wait         = 0;
    tri_taken         = 0;
    tri_stall         = 0;
    done_decided      = 0;
    done_seen         = 0;
    release_count     = 0;
    releasing         = 1'b0;
    read_burst        = 0;
    draining          = 1'b0;
    beat_limit        = 5*MAX_VERTICES;
    prim_limit        = MAX_TRIANGLES;
    done_hold         = 1'b0;
    done_limit        = MAX_OUTPUTS;
    lockstep          = 1'b0;
    prim_follows      = 1'b0;
    vtx_gap_step      = 0;
    prim_gap_step     = 0;
    read_gap_step     = 0;
    done_gap_step     = 0;
    read_gap          = 0;
    done_gap          = 0;
    wake_beats        = 0;
    wake_prims        = 0;
    first_vtx_edge    = -1;
    first_prim_edge   = -1;
    agents_start      = cycle;
    last_progress     = cycle;
    last_take         = cycle;
    for (int e = 0; e < RING_DEPTH; e++) begin
      ring_vertex[e]  = -1;
      ring_filling[e] = 1'b0;
    end
  endtask

  task automatic set_style(input style_e style);
    vtx_idle_pct      = 0;
    vtx_long_gap_pct  = 0;
    vtx_gap_max       = 0;
    vtx_start_delay   = 0;
    slow_vertex_delay = 0;
    prim_idle_pct     = 0;
    prim_long_gap_pct = 0;
    tri_stall_pct     = 0;
    tri_stall_max     = 0;
    done_delay_max    = 200;
    done_short_max    = 4;
    hold_min          = 0;
    hold_gap          = 0;
    batch_size        = 12;
    first_done_hold   = 0;
    read_pct          = 0;
    scramble          = 1'b1;
    done_mode         = DONE_RANDOM;
    read_mode         = READ_RANDOM;
    gap_list.delete();
    done_gap_list.delete();

    case (style)
      STYLE_WORKLOAD_UNCLIPPED: begin
        done_mode = DONE_PROMPT;
        read_mode = READ_ONE;
        scramble  = 1'b0;
      end
      STYLE_WORKLOAD_CLIP: begin
        done_mode = DONE_PROMPT;
        read_mode = READ_NEW_CLIP;
        scramble  = 1'b0;
      end
      STYLE_RANDOM, STYLE_READ_EVERY: begin
        vtx_idle_pct      = rand_range(0, 50);
        vtx_long_gap_pct  = 2;
        prim_idle_pct     = rand_range(0, 50);
        prim_long_gap_pct = 2;
        tri_stall_pct     = rand_range(5, 30);
        tri_stall_max     = 150;
        read_pct          = rand_range(20, 70);
        if (style == STYLE_READ_EVERY) read_mode = READ_EVERY;
      end
      STYLE_RING_FULL: begin
        vtx_idle_pct  = rand_range(0, 10);
        prim_idle_pct = rand_range(0, 10);
        tri_stall_pct = rand_range(0, 10);
        tri_stall_max = 40;
        read_pct      = rand_range(20, 60);
        done_mode     = DONE_RING_HOLD;
      end
      STYLE_SLOT_ORDER: begin
        done_mode  = DONE_LONG_HOLD;
        read_mode  = READ_ATTR_MAJOR;
        hold_min   = rand_range(200, 400);
        hold_gap   = rand_range(2 * clip_cycles_max, 3 * clip_cycles_max);
        batch_size = rand_range(8, 16);
      end
      STYLE_PROMPT: begin
        done_mode = DONE_PROMPT;
        read_mode = READ_NONE;
      end
      STYLE_STREAM: begin
        done_mode = DONE_SHORT;
        read_mode = READ_NONE;
      end
      STYLE_CLIP_RATE: begin
        done_mode = DONE_SHORT;
        read_mode = READ_NONE;
        scramble  = 1'b0;
        if (!$value$plusargs("done_max=%d", done_short_max)) done_short_max = 4;
        if (done_short_max < 1) bench_fail("plusargs", "+done_max must be at least 1");
      end
      STYLE_PRIM_EARLY: begin
        vtx_start_delay   = 60;
        vtx_idle_pct      = 60;
        vtx_gap_max       = 30;
        slow_vertex_delay = 400;
        tri_stall_pct     = 10;
        tri_stall_max     = 40;
        read_pct          = 50;
      end
      default: ;
    endcase
  endtask

  task automatic start_agents(input style_e style);
    @(negedge clk);
    set_style(style);
    agents_clear();
    drive_mode = DRIVE_AGENTS;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    drive_mode = DRIVE_IDLE;
    rst_n = 1'b0;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_vtx_ready(input string what);
    int waited;
    waited = 0;
    while (!vtx_ready) begin
      @(negedge clk);
      waited++;
      if (waited > COPY_TIMEOUT) bench_fail(what, $sformatf("vtx_ready did not rise within %0d cycles", COPY_TIMEOUT));
    end
  endtask

  // Reset, copy, configuration and an optional idle phase
  task automatic open_scenario(input string name, input int idle_cycles = 0);
    load_scenario(name);
    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after reset");
    configure(scenario_guard, scenario_plane_en);
    wait_clk(idle_cycles);
  endtask

  function automatic bit scenario_complete();
    return vtx_beat == 5*nv && prim_next == np && tri_taken == nt && done_seen == nt
           && read_pending.size() == 0 && read_plan.size() == 0 && read_batch.size() == 0;
  endfunction

  task automatic wait_complete();
    while (!scenario_complete()) @(negedge clk);
  endtask

  // Drain with tri_ready high, then check the block went idle
  task automatic close_scenario(input bit exact_clip_count = 1'b0);
    logic [31:0] status;
    logic [31:0] clip_count;
    logic [31:0] slot_peak;
    logic [31:0] slot_wait;
    bit idle_expected;
    int tries;

    draining = 1'b1;
    wait_clk(100);
    @(negedge clk);
    drive_mode = DRIVE_IDLE;

    idle_expected = free_total == nv;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[0] !== idle_expected && tries < 20);
    if (status[0] !== idle_expected)
      bench_fail("STATUS.IDLE at the end", $sformatf("expected %0d, actual %0d (STATUS %08h)", idle_expected, status[0], status));
    if (!cfg_reset_seen && status[1] !== 1'b1)
      bench_fail("STATUS.SHADOW_VALID at the end", $sformatf("expected 1, actual STATUS %08h", status));

    reg_read(REG_CLIP_COUNT, clip_count);
    reg_read(REG_SLOT_PEAK, slot_peak);
    reg_read(REG_SLOT_WAIT, slot_wait);
    if (clip_exact && clip_count != (clip_expected > 32'hFFFF ? 32'hFFFF : clip_expected))
      bench_fail("CLIP_COUNT", $sformatf("expected %0d triangles sent to clipping, actual %0d", clip_expected, clip_count));
    if (clip_count < fan_count || clip_count > np)
      bench_fail("CLIP_COUNT", $sformatf("expected between %0d and %0d, actual %0d", fan_count, np, clip_count));
    if (exact_clip_count && !grouping_valid)
      bench_fail("CLIP_COUNT", "the expected output cannot be split into input triangles");
    if (exact_clip_count && clip_count != fan_count)
      bench_fail("CLIP_COUNT", $sformatf("expected %0d clipped triangles, actual %0d", fan_count, clip_count));

    // Each clipped triangle holds or reserves at most nine slots, and a wait
    // means that fewer than nine were free
    if (slot_peak > SLOT_COUNT || slot_peak > SLOT_RESERVE * clip_count || (clip_count > 0 && slot_peak < SLOT_RESERVE))
      bench_fail("SLOT_PEAK", $sformatf("expected %0d to %0d for %0d clipped triangles, actual %0d",
                                        clip_count > 0 ? SLOT_RESERVE : 0, SLOT_RESERVE * clip_count, clip_count, slot_peak));
    if (slot_wait > 0 && slot_peak <= SLOT_COUNT - SLOT_RESERVE)
      bench_fail("SLOT_PEAK", $sformatf("SLOT_WAIT is %0d, so SLOT_PEAK must exceed %0d, actual %0d",
                                        slot_wait, SLOT_COUNT - SLOT_RESERVE, slot_peak));
    if (SLOT_RESERVE * clip_count <= SLOT_COUNT - SLOT_RESERVE && slot_wait != 0)
      bench_fail("SLOT_WAIT", $sformatf("%0d clipped triangles can never run out of slots, actual %0d", clip_count, slot_wait));

    $display("scenario %s passed: %0d output triangles, %0d reads checked, vertex port blocked %0d cycles, CLIP_COUNT %0d, SLOT_PEAK %0d, SLOT_WAIT %0d, %0d cycles",
             scenario_name, nt, reads_checked - reads_at_start, vtx_blocked_total, clip_count, slot_peak, slot_wait, cycle - agents_start);
  endtask

  task automatic run_scenario(input string name, input style_e style);
    open_scenario(name);
    start_agents(style);
    wait_complete();
    close_scenario();
  endtask

  task automatic initial_reset(input bit keep_core_reset = 1'b0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clk(RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    if (!keep_core_reset) begin
      @(negedge clk);
      rst_n = 1'b1;
      wait_vtx_ready("copy after the first reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint tri_span;
    longint clip_span;
    int     clip_vertices;
    int     lanes;
    longint tri_milli;
    longint clip_milli;
    real    idle_end_ns;
    real    unclipped_start_ns;
    real    unclipped_end_ns;
    logic [31:0] id;

    initial_reset();
    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);

    // Idle phase, then the sustained unclipped phase
    open_scenario("wl_unclipped", 2000);
    idle_end_ns = $realtime;
    start_agents(STYLE_WORKLOAD_UNCLIPPED);
    wait_complete();
    if (nt < 2) bench_fail("tri_interval_milli", "needs at least two output triangles");
    tri_span = take_cycle[nt-1] - take_cycle[0];
    tri_milli = (1000 * tri_span + (nt - 1) / 2) / (nt - 1);
    unclipped_start_ns = take_time[0];
    unclipped_end_ns   = take_time[nt-1];
    close_scenario();

    // clip_interval_milli = round(1000 * (C_last - C_first) / (NC - V0)),
    // with C_first and C_last the take cycles of the first output triangle of
    // the first and of the last input triangle, and V0 the new clip vertices
    // of the first input triangle. A clipped triangle leaves only once all its
    // new vertices are written, so C_first and C_last mark the completion of
    // the two triangles and the other NC - V0 vertices are written between
    // them. The later triangles of the last fan are left out because they
    // follow one per cycle and say nothing about the vertex rate.
    open_scenario("wl_clip");
    start_agents(STYLE_WORKLOAD_CLIP);
    wait_complete();
    if (nt < 2) bench_fail("clip_interval_milli", "needs at least two output triangles");
    if (!grouping_valid || group_total < 2) bench_fail("clip_interval_milli", "needs the expected output split into input triangles");
    clip_span = take_cycle[group_first[group_total - 1]] - take_cycle[0];
    clip_vertices = nc - new_upto[group_first[1] - 1];
    if (clip_vertices <= 0) bench_fail("clip_interval_milli", "no new clip vertex between the first and last output triangle");
    $display("wl_clip: %0d cycles from the first to the last clipped triangle, %0d new clip vertices written in between",
             clip_span, clip_vertices);
    clip_milli = (1000 * clip_span + clip_vertices / 2) / clip_vertices;
    close_scenario();

    $display("FIGURE tri_interval_milli %0d", tri_milli);
    $display("FIGURE clip_interval_milli %0d", clip_milli);
    $display("FIGURE fma_lanes %0d", lanes);
    $display("FIGURE rd_latency_max %0d", rd_latency_max);
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    $display("FIGURE unclipped_start_ns %0d", longint'(unclipped_start_ns));
    $display("FIGURE unclipped_end_ns %0d", longint'(unclipped_end_ns));
  endtask

  // Clip-vertex interval of a scenario of clipped triangles sent back to back
  // after their vertices, with tri_ready high, tri_done 1 to 4 cycles after
  // each output (1 to N with +done_max=N) and no reads. It runs from the
  // first output of input triangle 4 to the first output of the last one,
  // over the new vertices of triangles 5 to the last, which are all written
  // in between. The first triangles are left out because they start from an
  // empty engine.
  localparam int RATE_SKIP = 4;

  // A window of N new vertices meets the rate of one new vertex per 96/L
  // cycles when it spans at most 96 N / L cycles rounded up to a whole
  // cycle, since it starts and ends on clock edges (interface
  // specification, section 10). One cycle more misses.
  function automatic longint rate_limit_span(input int vertices, input int lanes);
    return (96 * longint'(vertices) + lanes - 1) / lanes;
  endfunction

  // +rate_span_add=N lengthens each measured rate window by N cycles, as if
  // the block lost N cycles in it. Only the rate check's fault mode
  // (scripts/check_rate.sh fault) gives it.
  function automatic longint rate_span_add();
    int cycles;
    if (!$value$plusargs("rate_span_add=%d", cycles)) cycles = 0;
    return longint'(cycles);
  endfunction

  task automatic test_clip_rate_case(input string name);
    logic [31:0] id;
    longint span;
    int     vertices;
    int     lanes;
    longint milli;
    longint limit_span;
    longint limit;

    initial_reset();
    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);
    if (lanes == 0) bench_fail("register 0c ID", "lane count is 0");
    open_scenario(name);
    start_agents(STYLE_CLIP_RATE);
    wait_complete();
    if (!grouping_valid || group_total != np || np <= RATE_SKIP + 1)
      bench_fail("clip_rate_milli", "needs one output group for each input triangle");
    span       = take_cycle[group_first[np - 1]] - take_cycle[group_first[RATE_SKIP]] + rate_span_add();
    vertices   = nc - new_upto[group_first[RATE_SKIP + 1] - 1];
    milli      = (1000 * span + vertices / 2) / vertices;
    limit_span = rate_limit_span(vertices, lanes);
    limit      = (1000 * limit_span + vertices / 2) / vertices;
    $display("%s: %0d cycles from triangle %0d to triangle %0d, %0d new clip vertices written in between, at most %0d cycles allowed",
             name, span, RATE_SKIP, np - 1, vertices, limit_span);
    $display("rate window: %0d cycles, %0d new vertices, at most %0d cycles", span, vertices, limit_span);
    $display("FIGURE clip_rate_milli %0d", milli);
    $display("FIGURE clip_rate_limit_milli %0d", limit);
    close_scenario();
    if (span > limit_span)
      bench_fail("clip_rate_milli", $sformatf("%0d milli-cycles a new vertex, %0d cycles for %0d new vertices, more than 96 N / L = %0d cycles rounded up at L = %0d",
                                              milli, span, vertices, limit_span, lanes));
  endtask

  // Each round starts from reset with a fresh traffic shape
  task automatic test_plain(input string name, input style_e style, input int rounds = 1);
    initial_reset();
    for (int round = 0; round < rounds; round++) run_scenario(name, style);
  endtask

  // The dones are held until the output has stopped for longer than two
  // clips of nine vertices at the specified rate of one per 96/L cycles
  task automatic test_slot_order();
    logic [31:0] slot_wait;
    logic [31:0] id;
    initial_reset();
    reg_read(REG_ID, id);
    if (id[7:0] == 0) bench_fail("register 0c ID", "lane count is 0");
    clip_cycles_max = SLOT_RESERVE * 96 / int'(id[7:0]);
    for (int round = 0; round < 2; round++) begin
      run_scenario("slot_order", STYLE_SLOT_ORDER);
      reg_read(REG_SLOT_WAIT, slot_wait);
      if (slot_wait == 0)
        bench_fail("SLOT_WAIT", "the triangles held back their tri_done until the output stopped, so some clipped triangle must have waited for slots");
    end
  endtask

  // clip_empty holds triangles that a pass before the last leaves with two
  // vertices, and ones whose last pass keeps one or two new vertices. Their
  // reserved slots must come back unused, which the slot numbers of the
  // triangles after them show.
  task automatic test_culled_strip();
    test_plain("culled_strip", STYLE_RANDOM, 2);
    for (int round = 0; round < 2; round++) begin
      open_scenario("clip_empty");
      if (!clip_exact) bench_fail("case files", "clip_empty must give an exact CLIP_COUNT");
      start_agents(round == 0 ? STYLE_RANDOM : STYLE_READ_EVERY);
      wait_complete();
      close_scenario();
    end
  endtask

  // The hand-made cases add a beat 0 whose upper half must read back as zero
  task automatic test_smoke();
    test_plain("smoke", STYLE_READ_EVERY, 3);
    run_scenario("tb_pass", STYLE_READ_EVERY);
    run_scenario("tb_cull", STYLE_READ_EVERY);
    run_scenario("tb_clip", STYLE_READ_EVERY);
  endtask

  // --------------------------------------------------------------------------
  // Traffic after idle phases
  // --------------------------------------------------------------------------

  task automatic wait_for(input string what, input int limit, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) bench_fail(what, $sformatf("reached %0d of %0d within %0d cycles", counter, target, limit));
    end
  endtask

  task automatic wait_taken(input int count);
    wait_for("output triangles", WATCHDOG_CYCLES, tri_taken, count);
  endtask

  task automatic wait_reads_done();
    int waited;
    waited = 0;
    while (read_plan.size() > 0 || read_pending.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) bench_fail("read port", "planned reads were not all answered");
    end
  endtask

  // With every done held, the block stops its output once its queues of
  // triangles in flight are full
  task automatic wait_output_stall(input int count);
    longint since;
    int     taken;
    since = cycle;
    taken = tri_taken;
    while (tri_taken < count && cycle - since < 300) begin
      @(negedge clk);
      if (tri_taken != taken) begin
        since = cycle;
        taken = tri_taken;
      end
    end
  endtask

  // Every beat of every vertex that the taken triangles from first_output
  // on reference, once
  bit resident_read [longint];

  task automatic plan_resident_reads(input int first_output = 0, input int beats = 5);
    longint key;
    logic [8:0] ref_value;
    if (first_output == 0) resident_read.delete();
    for (int t = first_output; t < tri_taken; t++)
      for (int j = 0; j < 3; j++) begin
        ref_value = out_ref(t, j);
        key = {31'd0, ref_value[8], 32'(out_vertex[3*t + j])};
        if (resident_read.exists(key)) continue;
        resident_read[key] = 1'b1;
        for (int beat = 0; beat < beats; beat++) begin
          read_plan.push_back(make_read(t, j, beat));
          pending_reads[t]++;
        end
      end
  endtask

  task automatic plan_read(input int t, input int j, input int beat);
    read_plan.push_back(make_read(t, j, beat));
    pending_reads[t]++;
  endtask

  // Reads every resident vertex, then lets the held dones go and drains
  task automatic finish_held_scenario();
    plan_resident_reads();
    wait_reads_done();
    done_hold = 1'b0;
    wait_complete();
    close_scenario();
  endtask

  // Outputs of all triangles before each one, for scenarios where every
  // input triangle has output triangles
  task automatic set_lockstep();
    if (!grouping_valid || group_total != np)
      bench_fail("case files", $sformatf("%s has input triangles without output triangles", scenario_name));
    for (int i = 0; i < np; i++) begin
      if (group_early[i] != i)
        bench_fail("case files", $sformatf("%s output group %0d does not belong to input triangle %0d", scenario_name, i, i));
      lockstep_outputs[i] = group_first[i];
    end
    lockstep = 1'b1;
  endtask

  // Beats released one group at a time, each after an idle phase, with a
  // vertex split across an idle phase between its beats
  task automatic test_wake_vertex();
    int groups [5];
    groups = '{5, 2, 3, 4, 1};
    initial_reset();
    open_scenario("smoke", IDLE_CYCLES);
    start_agents(STYLE_PROMPT);
    beat_limit = 0;
    prim_limit = 0;
    done_hold  = 1'b1;
    foreach (groups[i]) begin
      wake_beats = groups[i];
      beat_limit += groups[i];
      wait_for("vertex beats after idle", 2 * groups[i] + 4, vtx_beat, beat_limit);
      wait_clk(IDLE_CYCLES);
    end
    $display("wake_vertex: %0d beats taken, each group after %0d idle cycles", beat_limit, IDLE_CYCLES);
    beat_limit = 5*nv;
    prim_limit = np;
    wait_taken(nt);
    finish_held_scenario();
  endtask

  // The first triangle and the first beat arrive together after an idle
  // phase, with nothing in the ring, so the triangle waits in the block
  task automatic test_wake_triangle();
    string names [3];
    names = '{"tb_pass", "tb_clip", "smoke"};
    initial_reset();
    foreach (names[i]) begin
      open_scenario(names[i], IDLE_CYCLES);
      start_agents(STYLE_PROMPT);
      done_hold  = 1'b1;
      wake_beats = 5;
      wake_prims = 1;
      wait_taken(nt);
      finish_held_scenario();
    end
  endtask

  // Triangles whose vertices came long before, one per idle phase
  task automatic test_late_triangle();
    string names [3];
    names = '{"tb_pass", "tb_clip", "smoke"};
    initial_reset();
    foreach (names[i]) begin
      open_scenario(names[i]);
      set_lockstep();
      start_agents(STYLE_PROMPT);
      lockstep   = 1'b1;
      prim_limit = 0;
      done_hold  = 1'b1;
      wait_for("vertex beats", WATCHDOG_CYCLES, vtx_beat, 5*nv);
      for (int p = 0; p < np; p++) begin
        wait_clk(IDLE_CYCLES);
        wake_prims = 1;
        prim_limit = p + 1;
        wait_taken(group_first[p] + group_size[p]);
      end
      finish_held_scenario();
    end
  endtask

  // Single reads of ring and clip vertices, each after an idle phase, then
  // every resident beat back to back
  task automatic test_wake_read();
    int ring_t;
    int ring_j;
    int clip_t;
    int clip_j;
    logic [8:0] ref_value;
    initial_reset();
    open_scenario("smoke");
    start_agents(STYLE_PROMPT);
    done_hold = 1'b1;
    wait_taken(nt);

    ring_t = -1;
    clip_t = -1;
    for (int t = 0; t < nt; t++)
      for (int j = 0; j < 3; j++) begin
        ref_value = out_ref(t, j);
        if (ref_value[8] && clip_t < 0) begin
          clip_t = t;
          clip_j = j;
        end
        if (!ref_value[8] && ring_t < 0) begin
          ring_t = t;
          ring_j = j;
        end
      end
    if (ring_t < 0 || clip_t < 0) bench_fail("case files", "smoke needs ring and clip references");

    for (int k = 0; k < 6; k++) begin
      wait_clk(IDLE_CYCLES);
      if (k % 2) plan_read(clip_t, clip_j, k);
      else       plan_read(ring_t, ring_j, k);
      wait_reads_done();
    end
    wait_clk(IDLE_CYCLES);
    finish_held_scenario();
  endtask

  // Register accesses after idle phases: a read, then a GUARD write that
  // the idle core must load, since tb_guard culls its triangle at the
  // reset value of 2.0
  task automatic test_wake_reg();
    logic [31:0] id;
    logic [31:0] guard;
    logic [31:0] value;
    initial_reset();
    reg_read(REG_ID, id);

    load_scenario("tb_guard");
    guard = scenario_guard;
    if (guard == GUARD_RESET) bench_fail("case files", "tb_guard must use a GUARD other than the reset value");
    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after reset");
    configure(GUARD_RESET, scenario_plane_en);

    wait_clk(IDLE_CYCLES);
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "first access after idle");
    wait_clk(IDLE_CYCLES);
    reg_write(REG_GUARD, guard);
    wait_clk(IDLE_CYCLES);
    reg_expect(REG_GUARD, guard, 32'hFFFF_FFFF, "written after idle");
    wait_clk(IDLE_CYCLES);
    reg_expect(REG_ID, id, 32'hFFFF_FFFF, "after idle");
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "after a GUARD write in idle");
    reg_expect(REG_CLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "after reset and idle");
    start_agents(STYLE_PROMPT);
    wait_complete();
    close_scenario(1'b1);

    // Counters read after idle
    open_scenario("smoke");
    start_agents(STYLE_PROMPT);
    wait_complete();
    close_scenario(1'b1);
    wait_clk(IDLE_CYCLES);
    reg_read(REG_CLIP_COUNT, value);
    if (value !== 32'(fan_count))
      bench_fail("register 10 CLIP_COUNT after idle", $sformatf("expected %0d, actual %08h", fan_count, value));
    wait_clk(IDLE_CYCLES);
    reg_expect(REG_SLOT_WAIT, 32'h0, 32'hFFFF_FFFF, "after idle");
  endtask

  // The whole ring written and freed only by the last triangle. The dones
  // are held, so the output stops once the block's queues are full. After
  // an idle phase every beat of every vertex that the held triangles
  // reference is read back to back, their dones go, and the next round
  // starts, until every resident vertex has been read.
  task automatic test_ring_readback();
    int rounds;
    int first;
    initial_reset();
    open_scenario("ring_resident");
    if (nv != RING_DEPTH || free_total != RING_DEPTH)
      bench_fail("case files", "ring_resident must fill the ring and free it only with the last triangle");
    start_agents(STYLE_PROMPT);
    done_limit = 0;
    wait_for("vertex beats", WATCHDOG_CYCLES, vtx_beat, 5*nv);
    resident_read.delete();
    rounds = 0;
    while (done_limit < nt) begin
      wait_output_stall(nt);
      wait_clk(IDLE_CYCLES);
      first = done_limit;
      plan_resident_reads(first);
      $display("ring_readback: round %0d, output triangles %0d to %0d held, %0d reads after %0d idle cycles",
               rounds, first, tri_taken - 1, read_plan.size(), IDLE_CYCLES);
      wait_reads_done();
      done_limit = tri_taken;
      rounds++;
    end
    $display("ring_readback: %0d vertices read in %0d rounds", resident_read.size(), rounds);
    wait_complete();
    close_scenario();
  endtask

  // The first ring of credit_return holds 56 clip slots with every done
  // held. The dones return in an idle phase, spaced out, and only then come
  // the vertices that reuse the ring entries and the clipped triangles that
  // need the slots.
  task automatic test_credits_gated();
    int first_ring;
    int first_outputs;
    bit late;
    initial_reset();
    open_scenario("credit_return");
    if (!grouping_valid) bench_fail("case files", "credit_return must split into input triangles");

    first_ring = np;
    for (int i = 0; i < np && first_ring == np; i++)
      for (int j = 0; j < 3; j++)
        if (index_vertex(i, int'(prim_mem[i][8*j +: 8])) >= RING_DEPTH) first_ring = i;
    first_outputs = 0;
    for (int g = 0; g < group_total; g++)
      if (group_early[g] < first_ring) first_outputs = group_first[g] + group_size[g];
    if (first_ring == np || nv <= RING_DEPTH)
      bench_fail("case files", "credit_return must need more than one ring of vertices");

    start_agents(STYLE_PROMPT);
    read_mode  = READ_ONE;
    beat_limit = 5*RING_DEPTH;
    prim_limit = first_ring;
    done_hold  = 1'b1;
    wait_output_stall(first_outputs);
    wait_reads_done();
    wait_clk(IDLE_CYCLES);
    $display("credits_gated: %0d of the %0d outputs of the first ring held, returning their dones", tri_taken, first_outputs);

    done_gap_list = '{1, 2, 3, 4, 8, 64, 400};
    done_hold = 1'b0;
    wait_for("tri_done of the first ring", 40 * WATCHDOG_CYCLES, done_seen, first_outputs);
    wait_clk(IDLE_CYCLES);

    done_gap_list.delete();
    beat_limit = 5*nv;
    prim_limit = np;
    wait_complete();
    close_scenario();
  endtask

  // Gaps of 1, 2, 3, 4 and 8 cycles on every port, in turn. The clipped
  // triangles of wl_clip and tb_clip go in lockstep, each sent a gap after
  // the last output of the one before.
  task automatic test_gate_churn();
    string names [4];
    bit    steps [4];
    names = '{"wl_clip", "smoke", "tb_clip", "degenerate"};
    steps = '{1'b1, 1'b0, 1'b1, 1'b0};
    initial_reset();
    foreach (names[i]) begin
      open_scenario(names[i]);
      if (steps[i]) set_lockstep();
      start_agents(STYLE_PROMPT);
      lockstep  = steps[i];
      read_mode = steps[i] ? READ_NEW_CLIP : READ_ONE;
      gap_list      = '{1, 2, 3, 4, 8};
      done_gap_list = '{1, 2, 3, 4, 8};
      wait_complete();
      close_scenario();
    end
  endtask

  // Reads of one clip-attribute beat in every cycle keep that macro from
  // taking its buffered write, so the interpolator must stall on that beat
  // and on no other. Each beat is held in turn while the clipped triangles
  // of wl_clip run. A core reset then lands while the last beat is held,
  // and the clipped triangles of smoke must still come out after it.
  task automatic hold_clip_beat(input int t, input int j, input int beat, input int cycles);
    for (int k = 0; k < cycles; k++) plan_read(t, j, beat);
  endtask

  task automatic open_held_clip(output int t, output int j);
    logic [8:0] ref_value;
    open_scenario("wl_clip");
    set_lockstep();
    start_agents(STYLE_PROMPT);
    done_hold  = 1'b1;
    prim_limit = 1;
    wait_taken(group_size[0]);
    t = -1;
    for (int k = 0; k < group_size[0] && t < 0; k++)
      for (int m = 0; m < 3 && t < 0; m++) begin
        ref_value = out_ref(k, m);
        if (ref_value[8]) begin
          t = k;
          j = m;
        end
      end
    if (t < 0) bench_fail("case files", "the first triangle of wl_clip must have a clip vertex");
    prim_limit = np;
  endtask

  task automatic test_read_pressure();
    int t;
    int j;
    int beats [5];
    beats = '{4, 1, 2, 3, 4};
    initial_reset();

    open_held_clip(t, j);
    foreach (beats[i]) begin
      hold_clip_beat(t, j, beats[i], 200);
      wait_reads_done();
      wait_clk(beats[i]);
    end
    done_hold = 1'b0;
    wait_complete();
    close_scenario();

    open_held_clip(t, j);
    hold_clip_beat(t, j, 4, 600);
    wait_clk(400);
    $display("read_pressure: core reset after %0d output triangles, with attribute beat 4 held by reads", tri_taken);
    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after the reset under read pressure");
    run_scenario("smoke", STYLE_PROMPT);
  endtask

  // Crossing edges with a zero coordinate at both ends, -0 at the inside
  // end, where each new vertex must hold +0; every beat is read back
  task automatic test_signed_zero();
    initial_reset();
    open_scenario("signed_zero");
    start_agents(STYLE_PROMPT);
    done_hold = 1'b1;
    wait_taken(nt);
    finish_held_scenario();
  endtask

  // --------------------------------------------------------------------------
  // Power-up, slot pressure and clip rate
  // --------------------------------------------------------------------------

  // Both resets are low from time 0, and every flop and memory starts from
  // the value that +verilator+rand+reset gives it. With +order=core_first
  // the core leaves reset while the configuration reset is still low, with
  // +order=cfg_first the other way round.
  task automatic test_power_up();
    string order;
    int    core_edges;
    int    cfg_edges;
    logic [31:0] id;

    if (!$value$plusargs("order=%s", order)) order = "core_first";
    if (!(order inside {"core_first", "cfg_first"})) bench_fail("plusargs", {"unknown order ", order});
    load_scenario("power_up");

    if (order == "cfg_first") begin
      while (cfg_low_edges < 9) @(negedge cfg_clk);
      cfg_edges = cfg_low_edges;
      cfg_rst_n = 1'b1;
      core_edges = rst_low_edges + 12;
      while (rst_low_edges < core_edges) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      while (rst_low_edges < 12) @(negedge clk);
      core_edges = rst_low_edges;
      rst_n = 1'b1;

      // The copy waits for the configuration reset, the triangle port does not
      while (cfg_low_edges < 9) begin
        @(negedge clk);
        if (vtx_ready) bench_fail("power-up", "vtx_ready rose while cfg_rst_n was still low");
      end
      if (rst_high_edges < 8)
        bench_fail("power-up", $sformatf("cfg_rst_n must stay low for at least 8 cycles after rst_n, only %0d", rst_high_edges));
      if (!prim_ready)
        bench_fail("power-up", $sformatf("prim_ready still low %0d cycles after rst_n rose", rst_high_edges));
      @(negedge cfg_clk);
      cfg_edges = cfg_low_edges;
      cfg_rst_n = 1'b1;
    end
    $display("power-up: %s, rst_n low for %0d clk edges, cfg_rst_n low for %0d cfg_clk edges",
             order, core_edges, cfg_edges);

    wait_vtx_ready("configuration copy after power-up");
    reg_expect(REG_GUARD,      GUARD_RESET,    32'hFFFF_FFFF, "after power-up");
    reg_expect(REG_PLANE_EN,   PLANE_EN_RESET, 32'hFFFF_FFFF, "after power-up");
    reg_expect(REG_STATUS,     32'h3,          32'h0000_0003, "after power-up");
    reg_expect(REG_CLIP_COUNT, 32'h0,          32'hFFFF_FFFF, "after power-up");
    reg_expect(REG_SLOT_WAIT,  32'h0,          32'hFFFF_FFFF, "after power-up");
    reg_expect(REG_SLOT_PEAK,  32'h0,          32'hFFFF_FFFF, "after power-up");
    reg_read(REG_ID, id);
    if (id[31:16] !== ID_CODE || id[7:0] == 8'h0)
      bench_fail("register 0c ID after power-up", $sformatf("expected 5a43 in bits 31:16 and a lane count, actual %08h", id));

    start_agents(STYLE_PROMPT);
    done_hold = 1'b1;
    wait_taken(nt);
    finish_held_scenario();
  endtask

  // Six clipped triangles of eight new vertices each, sent back to back.
  // Together they hold and reserve at most 54 slots, so at least ten stay
  // free and none may count as waiting for slots.
  task automatic test_slot_wait();
    logic [31:0] slot_peak;
    logic [31:0] slot_wait;
    initial_reset();
    load_scenario("slot_wait");
    if (scenario_guard != GUARD_RESET || scenario_plane_en != PLANE_EN_RESET)
      bench_fail("case files", "slot_wait must use the reset values of GUARD and PLANE_EN");
    if (SLOT_RESERVE * np > SLOT_COUNT - SLOT_RESERVE)
      bench_fail("case files", "slot_wait must have room for every reservation at once");
    start_agents(STYLE_STREAM);
    prim_follows = 1'b1;
    wait_complete();
    close_scenario(1'b1);

    reg_read(REG_SLOT_PEAK, slot_peak);
    reg_read(REG_SLOT_WAIT, slot_wait);
    $display("slot_wait: %0d clipped triangles, SLOT_PEAK %0d, SLOT_WAIT %0d", np, slot_peak, slot_wait);
    if (slot_peak > SLOT_RESERVE * np)
      bench_fail("SLOT_PEAK", $sformatf("expected at most %0d, actual %0d", SLOT_RESERVE * np, slot_peak));
    if (slot_wait != 0)
      bench_fail("SLOT_WAIT", $sformatf("at least %0d slots were free in every cycle, so expected 0, actual %0d",
                                        SLOT_COUNT - slot_peak, slot_wait));
  endtask

  // The classifier holds a triangle for a few cycles between the pin and
  // its slot request, and retire frees the slots a few cycles after the
  // last tri_done. SLOT_WAIT is checked against the bench's count of the
  // wait within this many cycles either way.
  localparam int WAIT_SLACK = 16;

  function automatic longint saturate16(input longint value);
    if (value < 0) return 0;
    return value > 64'hFFFF ? 64'hFFFF : value;
  endfunction

  task automatic check_slot_wait(input string what, input logic [31:0] value, input longint low, input longint high);
    $display("slot_hold: SLOT_WAIT %0d %s, expected %0d to %0d", value, what, saturate16(low), saturate16(high));
    if (value < saturate16(low) || value > saturate16(high))
      bench_fail($sformatf("SLOT_WAIT %s", what), $sformatf("expected %0d to %0d, actual %0d",
                                                             saturate16(low), saturate16(high), value));
  endtask

  // Seven clipped triangles of eight new vertices hold 56 slots with every
  // tri_done held, and the eighth is sent once they are all out. It waits
  // for slots from then until the first triangle retires.
  task automatic hold_slots(input int hold_cycles);
    int     held;
    longint start;
    longint read_start;
    logic [31:0] value;

    load_scenario("slot_hold");
    if (!grouping_valid || group_total != np || np != 8)
      bench_fail("case files", "slot_hold must give eight clipped triangles with output");
    held = group_first[np - 1];
    if (new_upto[held - 1] != SLOT_COUNT - 8)
      bench_fail("case files", "the first seven triangles of slot_hold must hold 56 slots");

    start_agents(STYLE_STREAM);
    prim_limit = np - 1;
    done_hold  = 1'b1;
    wait_taken(held);
    prim_limit = np;
    wait_for("last triangle of slot_hold", WATCHDOG_CYCLES, prim_next, np);
    start = prim_cycle[np - 1];

    // The hold is intended, so the watchdog is fed, and a SLOT_WAIT read
    // half-way must show the wait so far
    for (int k = 0; k < hold_cycles; k++) begin
      @(negedge clk);
      last_progress = cycle;
      if (tri_taken != held)
        bench_fail("slot_hold", "the last triangle came out while only eight slots were free");
      if (k == hold_cycles / 2) begin
        read_start = cycle;
        reg_read(REG_SLOT_WAIT, value);
        check_slot_wait("during the hold", value, read_start - start - WAIT_SLACK, cycle - start);
      end
    end

    done_hold = 1'b0;
    wait_complete();
    close_scenario(1'b1);
    reg_read(REG_SLOT_WAIT, value);
    check_slot_wait("after the hold", value, done_cycle[group_size[0] - 1] - start - WAIT_SLACK,
                    done_cycle[group_size[0] - 1] - start + WAIT_SLACK);
  endtask

  // A hold of 3000 cycles, then after a core reset one longer than the
  // 16-bit counter
  task automatic test_slot_hold();
    initial_reset();
    hold_slots(3000);

    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after reset");
    reg_expect(REG_SLOT_WAIT, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_SLOT_PEAK, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    hold_slots(70000);

    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after reset");
    reg_expect(REG_SLOT_WAIT, 32'h0, 32'hFFFF_FFFF, "after a saturated count and a core reset");
  endtask

  // The vertices are written first, then the triangles go back to back with
  // tri_ready high and no reads. The span runs from the first output of the
  // fifth triangle to the first output of the last one, and the new
  // vertices of every triangle after the fifth are written within it.
  task automatic test_clip_rate();
    string  kind;
    string  name;
    int     lanes;
    int     vertices;
    longint span;
    longint milli;
    longint limit_span;
    logic [31:0] id;

    if (!$value$plusargs("kind=%s", kind)) kind = "one_plane";
    case (kind)
      "one_plane":   name = "clip_rate_one";
      "two_planes":  name = "clip_rate_two";
      "four_planes": name = "clip_rate_four";
      default:       bench_fail("plusargs", {"unknown kind ", kind});
    endcase

    initial_reset();
    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 6) bench_fail("register 0c ID", $sformatf("lane count %0d is outside 2 to 6", lanes));

    open_scenario(name);
    if (!grouping_valid || group_total != np || np < 6)
      bench_fail("case files", $sformatf("%s must give output for every triangle", name));
    start_agents(STYLE_STREAM);
    wait_complete();
    span = take_cycle[group_first[np - 1]] - take_cycle[group_first[4]] + rate_span_add();
    vertices = nc - new_upto[group_first[5] - 1];
    milli = (1000 * span + vertices / 2) / vertices;
    limit_span = rate_limit_span(vertices, lanes);
    close_scenario(1'b1);

    $display("clip_rate: L %0d, %s, %0d cycles for %0d new vertices, %0d.%03d cycles per vertex, at most %0d cycles allowed (96/L = %0d.%03d)",
             lanes, kind, span, vertices, milli / 1000, milli % 1000, limit_span, 96 / lanes, (96000 / lanes) % 1000);
    $display("rate window: %0d cycles, %0d new vertices, at most %0d cycles", span, vertices, limit_span);
    $display("FIGURE clip_rate_%s_milli %0d", kind, milli);
    if (span > limit_span)
      bench_fail("clip vertex rate", $sformatf("L %0d, %s: %0d cycles for %0d new vertices, more than 96 N / L = %0d cycles rounded up (%0d.%03d cycles per new vertex)",
                                               lanes, kind, span, vertices, limit_span, milli / 1000, milli % 1000));
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] guard_values [4];
    logic [31:0] plane_values [4];
    logic [7:0]  unmapped [12];
    logic [31:0] id;
    int waited;
    string scenario_g;

    guard_values = '{32'h3F80_0000, 32'h4120_0000, 32'h7F7F_FFFF, 32'h0000_0000};
    plane_values = '{32'h0000_0000, 32'h0000_0015, 32'h0000_002A, 32'h0000_003F};
    unmapped     = '{8'h1C, 8'h20, 8'h40, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0B, 8'h0F};

    // Reset values with the core still in reset
    initial_reset(1'b1);
    wait_clk(40);
    reg_expect(REG_GUARD,      GUARD_RESET,    32'hFFFF_FFFF, "reset value");
    reg_expect(REG_PLANE_EN,   PLANE_EN_RESET, 32'hFFFF_FFFF, "reset value");
    reg_expect(REG_STATUS,     32'h0,          32'hFFFF_FFFF, "in core reset");
    reg_expect(REG_CLIP_COUNT, 32'h0,          32'hFFFF_FFFF, "in core reset");
    reg_expect(REG_SLOT_WAIT,  32'h0,          32'hFFFF_FFFF, "in core reset");
    reg_expect(REG_SLOT_PEAK,  32'h0,          32'hFFFF_FFFF, "in core reset");
    reg_read(REG_ID, id);
    if (id[31:16] !== ID_CODE || id[7:0] == 8'h0)
      bench_fail("register 0c ID", $sformatf("expected 5a43 in bits 31:16 and a lane count in bits 7:0, actual %08h", id));
    $display("ID %08h, %0d FMA lanes", id, id[7:0]);

    // Reset values once the core runs
    @(negedge clk);
    rst_n = 1'b1;
    wait_vtx_ready("copy after the first reset");
    reg_expect(REG_STATUS,     32'h3,          32'h0000_0003, "idle after reset");
    reg_expect(REG_ID,         id,             32'hFFFF_FFFF, "after reset");
    reg_expect(REG_CLIP_COUNT, 32'h0,          32'hFFFF_FFFF, "after reset");
    reg_expect(REG_SLOT_WAIT,  32'h0,          32'hFFFF_FFFF, "after reset");
    reg_expect(REG_SLOT_PEAK,  32'h0,          32'hFFFF_FFFF, "after reset");
    reg_expect(REG_GUARD,      GUARD_RESET,    32'hFFFF_FFFF, "after reset");
    reg_expect(REG_PLANE_EN,   PLANE_EN_RESET, 32'hFFFF_FFFF, "after reset");

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    reg_expect(REG_GUARD,    GUARD_RESET,    32'hFFFF_FFFF, "after writes to unmapped addresses");
    reg_expect(REG_PLANE_EN, PLANE_EN_RESET, 32'hFFFF_FFFF, "after writes to unmapped addresses");

    // Read-only registers ignore writes
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CLIP_COUNT, 32'hFFFF);
    reg_write(REG_SLOT_WAIT, 32'hFFFF);
    reg_write(REG_SLOT_PEAK, 32'h7F);
    reg_expect(REG_STATUS,     32'h3, 32'h0000_0003, "after a write");
    reg_expect(REG_ID,         id,    32'hFFFF_FFFF, "after a write");
    reg_expect(REG_CLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "after a write");
    reg_expect(REG_SLOT_WAIT,  32'h0, 32'hFFFF_FFFF, "after a write");
    reg_expect(REG_SLOT_PEAK,  32'h0, 32'hFFFF_FFFF, "after a write");

    // Write and read back
    foreach (guard_values[i]) begin
      reg_write(REG_GUARD, guard_values[i]);
      reg_expect(REG_GUARD, guard_values[i], 32'hFFFF_FFFF, "read back");
      reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "after a GUARD write");
    end
    foreach (plane_values[i]) begin
      reg_write(REG_PLANE_EN, plane_values[i]);
      reg_expect(REG_PLANE_EN, plane_values[i], 32'h0000_003F, "read back");
    end

    // Back-to-back requests, each raised in the cycle reg_ack is seen low
    reg_write(REG_GUARD, 32'h3FC0_0000);
    reg_expect(REG_GUARD, 32'h3FC0_0000, 32'hFFFF_FFFF, "back-to-back");
    reg_expect(REG_PLANE_EN, 32'h3F, 32'h3F, "back-to-back");
    reg_write(REG_PLANE_EN, 32'h0000_0011);
    reg_expect(REG_ID, id, 32'hFFFF_FFFF, "back-to-back");
    reg_expect(REG_PLANE_EN, 32'h0000_0011, 32'h3F, "back-to-back");
    reg_write(8'h24, 32'h1234_5678);
    reg_expect(REG_GUARD, 32'h3FC0_0000, 32'hFFFF_FFFF, "back-to-back");
    reg_write(REG_GUARD, GUARD_RESET);
    reg_write(REG_PLANE_EN, PLANE_EN_RESET);
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "back-to-back");
    reg_expect(REG_GUARD, GUARD_RESET, 32'hFFFF_FFFF, "back-to-back");
    reg_expect(REG_PLANE_EN, PLANE_EN_RESET, 32'hFFFF_FFFF, "back-to-back");

    // IDLE clears while traffic is in the block
    open_scenario("smoke");
    start_agents(STYLE_RANDOM);
    first_done_hold = 600;
    waited = 0;
    while (tri_taken == 0) begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) bench_fail("STATUS.IDLE", "no output triangle came out");
    end
    if (done_seen != 0) bench_fail("STATUS.IDLE", "the first triangle was finished before STATUS could be read");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0001, "IDLE with traffic in the block");
    if (done_seen != 0) bench_fail("STATUS.IDLE", "STATUS was read after the first tri_done");
    wait_complete();
    close_scenario(1'b1);
    reg_read(REG_CLIP_COUNT, value);
    $display("smoke: CLIP_COUNT %0d, clipped triangles in the expected output %0d", value, fan_count);
    reg_read(REG_SLOT_PEAK, value);
    if (value < SLOT_RESERVE)
      bench_fail("SLOT_PEAK after smoke", $sformatf("expected at least %0d, actual %0d", SLOT_RESERVE, value));

    // GUARD changed while idle, then traffic that depends on it
    run_scenario("tb_guard", STYLE_RANDOM);
    scenario_g = "degenerate_g1";
    load_scenario(scenario_g);
    if (scenario_guard == GUARD_RESET) bench_fail("case files", "degenerate_g1 does not change GUARD");
    run_scenario(scenario_g, STYLE_RANDOM);

    // IDLE is 0 while triangles wait for vertices that have not come, with
    // the ring empty and nothing after the classifier
    open_scenario("smoke");
    agents_clear();
    drive_mode = DRIVE_PRIMS;
    waited = 0;
    while (prim_next == 0) begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) bench_fail("STATUS.IDLE", "no triangle was taken without its vertices");
    end
    wait_clk(20);
    drive_mode = DRIVE_IDLE;
    wait_clk(2);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0001, "IDLE with triangles waiting for their vertices");
    core_reset(RESET_CYCLES);
    wait_vtx_ready("configuration copy after the reset that clears the waiting triangles");
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "idle after the reset that clears the waiting triangles");
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    int trigger;
    int waited;
    bit status_pending;
    logic [31:0] value;
    logic [31:0] smoke_guard;
    logic [31:0] smoke_plane_en;

    initial_reset();
    load_scenario("smoke");
    smoke_guard    = scenario_guard;
    smoke_plane_en = scenario_plane_en;

    open_scenario("random_a");
    start_agents(STYLE_RANDOM);
    trigger = rand_range(nt / 10, nt / 2);
    while (tri_taken < trigger) @(negedge clk);
    wait_clk(rand_range(0, 30));

    // A STATUS read in flight when the reset falls must still complete,
    // since a core reset alone does not disturb the register port
    status_pending = 1'b1;
    fork
      begin
        reg_read(REG_STATUS, value);
        status_pending = 1'b0;
      end
    join_none
    while (!reg_req) @(negedge clk);
    wait_clk(rand_range(1, 8));
    $display("core reset after %0d of %0d output triangles", tri_taken, nt);

    // Reset alone; the three edges before the core is in reset still check
    rst_n = 1'b0;
    wait_clk(3);
    drive_mode = DRIVE_PROBE;
    load_scenario("smoke");
    agents_clear();
    set_style(STYLE_READ_EVERY);

    // Register port during the core reset
    wait_clk(40);
    while (status_pending) @(negedge clk);
    $display("STATUS read across the reset edge returned %08h", value);
    reg_expect(REG_STATUS,     32'h0, 32'hFFFF_FFFF, "during core reset");
    reg_expect(REG_CLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "during core reset");
    reg_write(REG_GUARD, 32'h3F80_0000);
    $display("GUARD write during core reset acknowledged after %0d cfg_clk cycles", reg_last_wait);
    reg_expect(REG_GUARD, 32'h3F80_0000, 32'hFFFF_FFFF, "written during core reset");
    reg_write(REG_GUARD, smoke_guard);
    reg_write(REG_PLANE_EN, smoke_plane_en);
    if (rst_n !== 1'b0) bench_fail("core reset", "register accesses outlasted the reset");
    wait_clk(20);

    // Release with a beat, a triangle and a read already presented
    @(negedge clk);
    rst_n = 1'b1;
    agents_clear();
    drive_mode = DRIVE_AGENTS;

    waited = 0;
    while (!vtx_ready) begin
      @(negedge clk);
      waited++;
      if (waited > COPY_TIMEOUT) bench_fail("core reset", "vtx_ready did not rise after the reset");
    end
    $display("vtx_ready rose %0d cycles after rst_n", waited);
    reg_expect(REG_GUARD, smoke_guard, 32'hFFFF_FFFF, "kept through the core reset");
    reg_expect(REG_PLANE_EN, smoke_plane_en, 32'h3F, "kept through the core reset");
    wait_complete();
    if (first_prim_edge < 0 || first_vtx_edge < 0 || first_prim_edge >= first_vtx_edge)
      bench_fail("core reset", $sformatf("the first triangle (cycle %0d) should be taken before the configuration copy lets the first beat in (cycle %0d)",
                                         first_prim_edge, first_vtx_edge));
    close_scenario();

    // Values other than the reset ones survive a core reset
    reg_write(REG_GUARD, 32'h3FC0_0000);
    reg_write(REG_PLANE_EN, 32'h0000_0015);
    core_reset(RESET_CYCLES);
    wait_vtx_ready("copy after a core reset");
    reg_expect(REG_GUARD, 32'h3FC0_0000, 32'hFFFF_FFFF, "kept through a core reset");
    reg_expect(REG_PLANE_EN, 32'h0000_0015, 32'h0000_003F, "kept through a core reset");
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "after a core reset");
  endtask

  // --------------------------------------------------------------------------
  // Configuration reset in mid-traffic, then with a core reset
  // --------------------------------------------------------------------------

  task automatic test_cfg_reset();
    int trigger;
    int delay;
    int waited;
    logic [31:0] value;

    initial_reset();
    open_scenario("random_a");
    start_agents(STYLE_RANDOM);
    trigger = rand_range(nt / 10, nt / 2);
    while (tri_taken < trigger) @(negedge clk);
    $display("configuration reset after %0d of %0d output triangles", tri_taken, nt);

    // A read raised during the reset is served as a new request after it
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_reset_seen = 1'b1;
    repeat (4) @(posedge cfg_clk);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= REG_GUARD;
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) bench_fail("register port", "request held over the configuration reset was not served");
    end while (!reg_ack);
    value = reg_rdata;
    reg_req <= 1'b0;
    if (value !== GUARD_RESET)
      bench_fail("register 00 GUARD after configuration reset", $sformatf("expected %08h, actual %08h", GUARD_RESET, value));
    do @(posedge cfg_clk); while (reg_ack);
    reg_free_at = $realtime;
    reg_expect(REG_PLANE_EN, PLANE_EN_RESET, 32'hFFFF_FFFF, "after configuration reset");

    wait_complete();
    close_scenario();

    // Stale values that a lost copy would leave in the core
    reg_write(REG_GUARD, 32'h3F80_0000);
    reg_write(REG_PLANE_EN, 32'h0000_0000);

    // Core reset, then a configuration reset that holds the configuration
    // domain in reset when the core requests its copy after the release
    load_scenario("smoke");
    delay = rand_range(2, 5);
    @(negedge clk);
    drive_mode = DRIVE_IDLE;
    rst_n = 1'b0;
    wait_clk(delay);
    cfg_rst_n = 1'b0;
    wait_clk(2*RESET_CYCLES - delay);
    rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (vtx_ready) bench_fail("configuration reset", "the copy completed while the configuration reset was held");
    end
    cfg_rst_n = 1'b1;
    $display("configuration reset %0d cycles after the core reset, held over the release of the core", delay);
    wait_vtx_ready("copy across the configuration reset");
    reg_expect(REG_GUARD, GUARD_RESET, 32'hFFFF_FFFF, "after both resets");
    reg_expect(REG_PLANE_EN, PLANE_EN_RESET, 32'hFFFF_FFFF, "after both resets");
    reg_expect(REG_STATUS, 32'h3, 32'h0000_0003, "after both resets");

    // The copy took the values held after the configuration reset
    if (scenario_guard != GUARD_RESET || scenario_plane_en != PLANE_EN_RESET) begin
      $display("note: smoke is not configured with the reset values, it is written before the traffic");
      configure(scenario_guard, scenario_plane_en);
    end
    start_agents(STYLE_RANDOM);
    wait_complete();
    close_scenario();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each test runs in an initial block of its own, started by the main block
  // once the plusargs are read. Verilator inlines a module's tasks into the
  // process that calls them; with every test in one process, that process
  // became a single C++ function of some 340,000 lines, whose compilation
  // took about 21 minutes. One process a test gives functions that the
  // compiler takes one at a time. The tests and their order of events are
  // unchanged: each block waits for test_started, which the main block sets
  // at time 0 after its set-up, and sets test_finished when its test returns.
  bit test_started  = 1'b0;
  bit test_finished = 1'b0;

  initial begin : main
    cycle          = 0;
    rd_latency_max = 0;
    reads_checked  = 0;
    cfg_reset_seen = 1'b0;
    agents_clear();
    set_style(STYLE_RANDOM);

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 32'h1234_5678;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"workload", "random_a", "random_b", "ring_full", "culled_strip", "slot_order", "degenerate", "prim_early", "regs", "core_reset", "cfg_reset", "smoke", "wake_vertex", "wake_triangle", "wake_read", "wake_reg", "ring_readback", "late_triangle", "credits_gated", "gate_churn", "read_pressure", "signed_zero", "power_up", "slot_wait", "slot_hold",
                          "clip_rate", "clip_rate_case", "case"}))
      bench_fail("plusargs", {"unknown test ", test_name});
    test_started = 1'b1;
    wait (test_finished);

    $display("rd_latency_max %0d, %0d reads checked, %0d cycles", rd_latency_max, reads_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random_a
    wait (test_started);
    if (test_name == "random_a") begin
      test_plain("random_a", STYLE_RANDOM, 3);
      test_finished = 1'b1;
    end
  end

  initial begin : run_random_b
    wait (test_started);
    if (test_name == "random_b") begin
      test_plain("random_b", STYLE_RANDOM, 3);
      test_finished = 1'b1;
    end
  end

  initial begin : run_ring_full
    wait (test_started);
    if (test_name == "ring_full") begin
      test_plain("ring_full", STYLE_RING_FULL, 2);
      test_finished = 1'b1;
    end
  end

  initial begin : run_culled_strip
    wait (test_started);
    if (test_name == "culled_strip") begin
      test_culled_strip();
      test_finished = 1'b1;
    end
  end

  initial begin : run_slot_order
    wait (test_started);
    if (test_name == "slot_order") begin
      test_slot_order();
      test_finished = 1'b1;
    end
  end

  initial begin : run_degenerate
    wait (test_started);
    if (test_name == "degenerate") begin
      test_plain("degenerate", STYLE_RANDOM, 3);
      test_finished = 1'b1;
    end
  end

  initial begin : run_prim_early
    wait (test_started);
    if (test_name == "prim_early") begin
      test_plain("prim_early", STYLE_PRIM_EARLY, 3);
      test_finished = 1'b1;
    end
  end

  initial begin : run_regs
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_cfg_reset
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_smoke
    wait (test_started);
    if (test_name == "smoke") begin
      test_smoke();
      test_finished = 1'b1;
    end
  end

  initial begin : run_wake_vertex
    wait (test_started);
    if (test_name == "wake_vertex") begin
      test_wake_vertex();
      test_finished = 1'b1;
    end
  end

  initial begin : run_wake_triangle
    wait (test_started);
    if (test_name == "wake_triangle") begin
      test_wake_triangle();
      test_finished = 1'b1;
    end
  end

  initial begin : run_wake_read
    wait (test_started);
    if (test_name == "wake_read") begin
      test_wake_read();
      test_finished = 1'b1;
    end
  end

  initial begin : run_wake_reg
    wait (test_started);
    if (test_name == "wake_reg") begin
      test_wake_reg();
      test_finished = 1'b1;
    end
  end

  initial begin : run_ring_readback
    wait (test_started);
    if (test_name == "ring_readback") begin
      test_ring_readback();
      test_finished = 1'b1;
    end
  end

  initial begin : run_late_triangle
    wait (test_started);
    if (test_name == "late_triangle") begin
      test_late_triangle();
      test_finished = 1'b1;
    end
  end

  initial begin : run_credits_gated
    wait (test_started);
    if (test_name == "credits_gated") begin
      test_credits_gated();
      test_finished = 1'b1;
    end
  end

  initial begin : run_gate_churn
    wait (test_started);
    if (test_name == "gate_churn") begin
      test_gate_churn();
      test_finished = 1'b1;
    end
  end

  initial begin : run_read_pressure
    wait (test_started);
    if (test_name == "read_pressure") begin
      test_read_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_signed_zero
    wait (test_started);
    if (test_name == "signed_zero") begin
      test_signed_zero();
      test_finished = 1'b1;
    end
  end

  initial begin : run_power_up
    wait (test_started);
    if (test_name == "power_up") begin
      test_power_up();
      test_finished = 1'b1;
    end
  end

  initial begin : run_slot_wait
    wait (test_started);
    if (test_name == "slot_wait") begin
      test_slot_wait();
      test_finished = 1'b1;
    end
  end

  initial begin : run_slot_hold
    wait (test_started);
    if (test_name == "slot_hold") begin
      test_slot_hold();
      test_finished = 1'b1;
    end
  end

  initial begin : run_clip_rate
    wait (test_started);
    if (test_name == "clip_rate") begin
      test_clip_rate();
      test_finished = 1'b1;
    end
  end

  initial begin : run_clip_rate_case
    string case_name;
    wait (test_started);
    if (test_name == "clip_rate_case") begin
      if (!$value$plusargs("case=%s", case_name)) bench_fail("plusargs", "+case=NAME is needed");
      test_clip_rate_case(case_name);
      test_finished = 1'b1;
    end
  end

  initial begin : run_case
    string case_name;
    wait (test_started);
    if (test_name == "case") begin
      if (!$value$plusargs("case=%s", case_name)) bench_fail("plusargs", "+case=NAME is needed");
      test_plain(case_name, STYLE_RANDOM);
      test_finished = 1'b1;
    end
  end

endmodule
