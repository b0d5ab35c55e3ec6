// ============================================================================
// tb_regs.sv  Register port and clock-crossing testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_regs;

  import zclp_pkg::*;

  localparam int L = 4;

  // ==================================================================== DUT
  logic        cfg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rst;
  logic        rst_hs;
  logic        cfg_rst;
  logic        cfg_rst_hs;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [31:0] shadow_guard;
  logic [5:0]  shadow_plane_en;
  logic        shadow_valid;
  logic        idle = 1'b1;
  logic        stat_clip = 1'b0;
  logic        stat_slot_wait = 1'b0;
  logic [6:0]  slots_used = '0;

  // 200 MHz and 850 MHz, with unrelated phases
  always #2.5 cfg_clk = ~cfg_clk;

  initial begin
    #0.313;
    forever #0.588 clk = ~clk;
  end

  zclp_reset_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst),
    .rst_hs (rst_hs)
  );

  zclp_reset_sync u_cfg_rst_sync (
    .clk    (cfg_clk),
    .arst_n (cfg_rst_n),
    .rst    (cfg_rst),
    .rst_hs (cfg_rst_hs)
  );

  zclp_regs #(
    .L (L)
  ) u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .cfg_rst_hs      (cfg_rst_hs),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst             (rst),
    .shadow_guard    (shadow_guard),
    .shadow_plane_en (shadow_plane_en),
    .shadow_valid    (shadow_valid),
    .idle            (idle),
    .stat_clip       (stat_clip),
    .stat_slot_wait  (stat_slot_wait),
    .slots_used      (slots_used)
  );

  // ================================================================ helpers
  int errors = 0;
  int bad = 0;
  string phase = "power-up";
  bit trace = 1'b0;
  localparam int TIMEOUT = 400;   // cfg cycles out of reset per handshake phase

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // ========================================================== core activity
  int p_clip = 30;
  int p_wait = 20;

  always @(posedge clk) begin
    #0.05;
    stat_clip      <= ($urandom_range(99) < p_clip);
    stat_slot_wait <= ($urandom_range(99) < p_wait);
    if ($urandom_range(7) == 0) begin
      slots_used <= 7'($urandom_range(73));
    end
  end

  // Counter model, sampled mid-cycle; *_prev excludes the current cycle
  int m_clip = 0;
  int m_wait = 0;
  int m_peak = 0;
  int m_clip_prev = 0;
  int m_wait_prev = 0;
  int m_peak_prev = 0;

  // Access window bookkeeping
  bit in_access = 1'b0;
  bit win_core_rst = 1'b0;
  bit win_rst_all = 1'b0;
  bit win_sv_one = 1'b1;
  bit win_sv_zero = 1'b1;
  int win_clip_max = 0;
  int win_wait_max = 0;
  int win_peak_max = 0;
  realtime last_core_rst = -1.0e9;
  realtime core_rst_rise = -1.0e9;
  realtime access_start = 0.0;
  bit      rst_seen_d = 1'b0;

  // Shadow atomicity: every (GUARD, PLANE_EN) pair the registers have held
  bit pair_seen [logic [37:0]];
  bit guard_seen [logic [31:0]];
  bit plane_seen [logic [5:0]];
  bit shadow_loaded = 1'b0;
  int n_shadow_changes = 0;
  logic [37:0] last_shadow = '0;

  always @(negedge clk) begin
    m_clip_prev = m_clip;
    m_wait_prev = m_wait;
    m_peak_prev = m_peak;
    if (rst && !rst_seen_d) core_rst_rise = $realtime;
    rst_seen_d = rst;
    if (rst) begin
      m_clip = 0;
      m_wait = 0;
      m_peak = 0;
      last_core_rst = $realtime;
    end else begin
      if (stat_clip && m_clip < 65535) m_clip++;
      if (stat_slot_wait && m_wait < 65535) m_wait++;
      if (int'(slots_used) > m_peak) m_peak = int'(slots_used);
    end
    if (in_access) begin
      if (rst) win_core_rst = 1'b1;
      if (!rst) win_rst_all = 1'b0;
      if (shadow_valid !== 1'b1) win_sv_one = 1'b0;
      if (shadow_valid !== 1'b0) win_sv_zero = 1'b0;
      if (m_clip > win_clip_max) win_clip_max = m_clip;
      if (m_wait > win_wait_max) win_wait_max = m_wait;
      if (m_peak > win_peak_max) win_peak_max = m_peak;
    end

    if (shadow_valid) shadow_loaded = 1'b1;
    if (shadow_loaded) begin
      if (!pair_seen.exists({shadow_guard, shadow_plane_en})) begin
        fail($sformatf("shadow pair %h/%h was never held by the registers", shadow_guard, shadow_plane_en));
      end
      if (!guard_seen.exists(shadow_guard)) fail($sformatf("shadow GUARD %h never written", shadow_guard));
      if (!plane_seen.exists(shadow_plane_en)) fail($sformatf("shadow PLANE_EN %h never written", shadow_plane_en));
      if ({shadow_guard, shadow_plane_en} != last_shadow) n_shadow_changes++;
      last_shadow = {shadow_guard, shadow_plane_en};
    end
  end

  // ====================================================== cfg-side monitor
  logic [31:0] exp_guard = GUARD_RESET;
  logic [5:0]  exp_plane = 6'h3F;
  bit          synced = 1'b0;
  bit          exp_reset_d = 1'b0;

  always @(negedge cfg_clk) begin
    pair_seen[{u_regs.guard, u_regs.plane_en}] = 1'b1;
    if (cfg_rst && reg_ack) fail("reg_ack high during cfg reset");
    if (trace && cfg_rst_hs && !exp_reset_d) $display("%0t cfg reset takes effect", $realtime);
    exp_reset_d = cfg_rst_hs;
    if (cfg_rst_hs) begin
      exp_guard = GUARD_RESET;
      exp_plane = 6'h3F;
      synced = 1'b0;
    end
  end

  // After a core reset the post-reset copy captures the registers as held
  always @(negedge clk) begin
    if (rst) synced = 1'b1;
  end

  // ===================================================== crossing protocol
  // Four-phase rules on both sides, and data stable while it is sampled
  logic        copy_req_d = 1'b0;
  logic        copy_ack_d = 1'b0;
  logic        stat_req_d = 1'b0;
  logic        stat_ack_d = 1'b0;
  logic [37:0] transfer_d;
  logic [40:0] snapshot_d;
  int          n_protocol = 0;
  realtime     transfer_changed = 0.0;

  always @(u_regs.u_bridge.transfer_guard or u_regs.u_bridge.transfer_plane_en) begin
    transfer_changed = $realtime;
  end

  // Synchronizer outputs as they were before the last edge of each side
  logic copy_ack_core_d = 1'b0;
  logic copy_req_cfg_d = 1'b0;
  logic stat_ack_cfg_d = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (u_regs.u_bridge.copy_req && !copy_req_d && copy_ack_core_d) begin
        fail("copy request raised while the acknowledge is still seen high");
      end
      if (!u_regs.u_bridge.copy_req && copy_req_d && !copy_ack_core_d) begin
        fail("copy request dropped without an acknowledge");
      end
    end
    if (u_regs.u_bridge.copy_load && $realtime - transfer_changed < 1.5) begin
      fail("shadow loaded from a transfer register that just changed");
    end
    if (stat_ack_d && u_regs.u_bridge.stat_ack
        && snapshot_d !== {u_regs.u_bridge.snapshot_idle, u_regs.u_bridge.snapshot_shadow_valid,
                           u_regs.u_bridge.snapshot_clip_count, u_regs.u_bridge.snapshot_slot_wait,
                           u_regs.u_bridge.snapshot_slot_peak}) begin
      fail("snapshot changed while its acknowledge is high");
    end
    copy_req_d      = u_regs.u_bridge.copy_req;
    copy_ack_core_d = u_regs.u_bridge.copy_ack_core;
    stat_ack_d      = u_regs.u_bridge.stat_ack;
    snapshot_d      = {u_regs.u_bridge.snapshot_idle, u_regs.u_bridge.snapshot_shadow_valid,
                       u_regs.u_bridge.snapshot_clip_count, u_regs.u_bridge.snapshot_slot_wait,
                       u_regs.u_bridge.snapshot_slot_peak};
    n_protocol++;
  end

  always @(negedge cfg_clk) begin
    if (!(cfg_rst || cfg_rst_hs)) begin
      if (u_regs.u_bridge.copy_ack && !copy_ack_d && !copy_req_cfg_d) begin
        fail("copy acknowledge raised without a request");
      end
      if (!u_regs.u_bridge.copy_ack && copy_ack_d && copy_req_cfg_d) begin
        fail("copy acknowledge dropped while the request is high");
      end
      if (u_regs.u_bridge.stat_req && !stat_req_d && stat_ack_cfg_d) begin
        fail("counter request raised while the acknowledge is high");
      end
      if (!u_regs.u_bridge.stat_req && stat_req_d && !stat_ack_cfg_d) begin
        fail("counter request dropped without an acknowledge");
      end
    end
    if (copy_ack_d && u_regs.u_bridge.copy_ack
        && transfer_d !== {u_regs.u_bridge.transfer_guard, u_regs.u_bridge.transfer_plane_en}) begin
      fail("transfer register changed while acknowledged");
    end
    copy_ack_d     = u_regs.u_bridge.copy_ack;
    copy_req_cfg_d = u_regs.u_bridge.copy_req_cfg;
    stat_req_d     = u_regs.u_bridge.stat_req;
    stat_ack_cfg_d = u_regs.u_bridge.stat_ack_cfg;
    transfer_d     = {u_regs.u_bridge.transfer_guard, u_regs.u_bridge.transfer_plane_en};
  end

  // ============================================================= requester
  int n_access = 0;
  int n_timeouts = 0;
  logic [31:0] ack_shadow_guard;
  logic [5:0]  ack_shadow_plane;
  logic        ack_shadow_valid;
  int          ack_cfg_resets;
  int          ack_latency;
  logic        ack_rst;
  logic [31:0] ack_exp_guard;
  logic [5:0]  ack_exp_plane;
  int          n_fast_in_reset = 0;

  // While the core is held in reset an access needs no core round trip
  task automatic check_fast_in_reset(input string what);
    if (win_rst_all && last_core_rst > $realtime - 2.0 && access_start - core_rst_rise > 15.0) begin
      if (ack_latency > 3) fail($sformatf("%s took %0d cycles with the core in reset", what, ack_latency));
      n_fast_in_reset++;
    end
  endtask
  int          cfg_reset_count = 0;

  always @(posedge cfg_rst_hs) cfg_reset_count++;

  // Four-phase access; now = raise the request right away instead of after
  // the next rising edge
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        input bit now, output logic [31:0] rdata);
    int waited;
    int resets_at_start;
    if (!now) begin
      @(posedge cfg_clk);
      #0.1;
    end
    in_access    = 1'b1;
    win_core_rst = rst;
    win_rst_all  = rst;
    win_sv_one   = 1'b1;
    win_sv_zero  = 1'b1;
    win_clip_max = m_clip;
    win_wait_max = m_wait;
    win_peak_max = m_peak;
    resets_at_start = cfg_reset_count;
    access_start    = $realtime;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    n_access++;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (!(cfg_rst || cfg_rst_hs)) waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        n_timeouts++;
        break;
      end
    end while (!(reg_ack && !cfg_rst_hs));
    rdata            = reg_rdata;
    ack_latency      = waited;
    ack_rst          = rst;
    ack_shadow_guard = shadow_guard;
    ack_shadow_plane = shadow_plane_en;
    ack_shadow_valid = shadow_valid;
    ack_cfg_resets   = cfg_reset_count - resets_at_start;
    in_access        = 1'b0;
    if (trace) $display("%0t access %s %h data %h rdata %h after %0d cycles (%s)", $realtime, we ? "W" : "R", addr, wdata, rdata, ack_latency, phase);

    // Register contents follow the acknowledged write
    ack_exp_guard = exp_guard;
    ack_exp_plane = exp_plane;
    if (we && addr == REG_GUARD) exp_guard = wdata;
    if (we && addr == REG_PLANE_EN) exp_plane = wdata[5:0];
    if (we && (addr == REG_GUARD || addr == REG_PLANE_EN)) synced = 1'b1;

    @(posedge cfg_clk);
    #0.1;
    reg_req   = 1'b0;
    reg_we    = 1'($urandom());
    reg_addr  = 8'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    while (reg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("reg_ack stuck high");
        break;
      end
    end
  endtask

  // A write is acknowledged once the core holds the value, unless the core
  // was in reset around the access.
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] rdata;
    realtime     t_start;
    t_start = $realtime;
    if (addr == REG_GUARD) guard_seen[data] = 1'b1;
    if (addr == REG_PLANE_EN) plane_seen[data[5:0]] = 1'b1;
    access(1'b1, addr, data, now, rdata);
    check_fast_in_reset("write");
    if (rdata !== 32'd0) fail($sformatf("write acknowledged with rdata %h", rdata));
    if ((addr == REG_GUARD || addr == REG_PLANE_EN) && !win_core_rst
        && last_core_rst < t_start - 25.0) begin
      if (bad == 1) data = data ^ 32'h1;
      if (addr == REG_GUARD && ack_shadow_guard !== data) begin
        fail($sformatf("GUARD write %h acknowledged with shadow %h", data, ack_shadow_guard));
      end
      if (addr == REG_PLANE_EN && ack_shadow_plane !== data[5:0]) begin
        fail($sformatf("PLANE_EN write %h acknowledged with shadow %h", data[5:0], ack_shadow_plane));
      end
      if (!ack_shadow_valid) fail("write acknowledged while shadow_valid is low");
      n_write_checked++;
    end
  endtask

  int n_write_checked = 0;
  int n_count_checked = 0;
  int n_zero_in_reset = 0;

  task automatic reg_read(input logic [7:0] addr, input bit now = 1'b0);
    logic [31:0] rdata;
    logic [31:0] expected;
    realtime     t_start;
    bit          core_quiet;
    int          lo_clip;
    int          lo_wait;
    int          lo_peak;
    bit          core_in_reset_all;
    bit          idle_value;

    idle_value = idle;
    t_start = $realtime;
    lo_clip = m_clip_prev;
    lo_wait = m_wait_prev;
    lo_peak = m_peak_prev;
    access(1'b0, addr, 32'd0, now, rdata);
    check_fast_in_reset("read");
    core_quiet = !win_core_rst && last_core_rst < t_start - 25.0;
    core_in_reset_all = win_rst_all;

    // A read caught by a long core reset completes before the reset ends
    if ((addr == REG_STATUS || addr == REG_CLIP_COUNT || addr == REG_SLOT_WAIT || addr == REG_SLOT_PEAK)
        && core_rst_rise > access_start && !ack_rst && last_core_rst - core_rst_rise > 150.0) begin
      fail($sformatf("read of %h waited for a whole core reset", addr));
    end

    case (addr)
      REG_GUARD:    if (rdata !== ack_exp_guard) fail($sformatf("GUARD read %h, expected %h", rdata, ack_exp_guard));
      REG_PLANE_EN: if (rdata !== {26'd0, ack_exp_plane}) fail($sformatf("PLANE_EN read %h, expected %h", rdata, ack_exp_plane));
      REG_ID: begin
        expected = {16'h5A43, 8'h00, 8'(L)};
        if (bad == 2) expected = expected ^ 32'h100;
        if (rdata !== expected) fail($sformatf("ID read %h", rdata));
      end
      REG_STATUS: begin
        if (rdata[31:2] !== '0) fail("STATUS upper bits set");
        if (core_quiet) begin
          if (rdata[0] !== idle_value) fail($sformatf("STATUS.IDLE %b, expected %b", rdata[0], idle_value));
          if (win_sv_one && rdata[1] !== 1'b1) fail("STATUS.SHADOW_VALID low while the shadow is valid");
          if (win_sv_zero && rdata[1] !== 1'b0) fail("STATUS.SHADOW_VALID high while the shadow is not valid");
          n_count_checked++;
        end
        if (core_in_reset_all) begin
          if (rdata !== 32'd0) fail("STATUS not zero while the core is in reset");
          n_zero_in_reset++;
        end
      end
      REG_CLIP_COUNT, REG_SLOT_WAIT, REG_SLOT_PEAK: begin
        int lo;
        int hi;
        lo = (addr == REG_CLIP_COUNT) ? lo_clip : (addr == REG_SLOT_WAIT) ? lo_wait : lo_peak;
        hi = (addr == REG_CLIP_COUNT) ? win_clip_max : (addr == REG_SLOT_WAIT) ? win_wait_max : win_peak_max;
        if (addr == REG_SLOT_PEAK && rdata[31:7] !== '0) fail("SLOT_PEAK upper bits set");
        if (addr != REG_SLOT_PEAK && rdata[31:16] !== '0) fail("counter upper bits set");
        if (core_in_reset_all) begin
          if (rdata !== 32'd0) fail($sformatf("counter %h reads %0d while the core is in reset", addr, rdata));
          n_zero_in_reset++;
        end else if (core_quiet) begin
          if (int'(rdata) < lo || int'(rdata) > hi) begin
            fail($sformatf("counter %h reads %0d, expected %0d..%0d", addr, rdata, lo, hi));
          end
          n_count_checked++;
        end else if (int'(rdata) > hi && int'(rdata) > lo) begin
          fail($sformatf("counter %h reads %0d across a core reset, above %0d", addr, rdata, hi));
        end
      end
      default: if (rdata !== 32'd0) fail($sformatf("read of unmapped %h returned %h", addr, rdata));
    endcase
  endtask

  // =============================================================== resets
  int cov_cfg_rst_write = 0;
  int cov_cfg_rst_round = 0;
  int cov_core_rst_stat = 0;
  int cov_core_rst_round = 0;

  task automatic cfg_reset_pulse(input int cycles);
    #0.7;
    cfg_rst_n = 1'b0;
    // Coverage: what the reset hit, seen when it takes effect
    wait (cfg_rst_hs);
    if (u_regs.state == 2'd1) cov_cfg_rst_write++;
    if (u_regs.u_bridge.copy_ack || u_regs.u_bridge.copy_req_cfg) cov_cfg_rst_round++;
    repeat (cycles) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    #0.13;
    rst_n = 1'b0;
    wait (rst);
    if (u_regs.state == 2'd2) cov_core_rst_stat++;
    if (u_regs.u_bridge.copy_req) cov_core_rst_round++;
    repeat (cycles) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
  endtask

  // Checks once both sides have settled
  task automatic check_settled(input string where);
    repeat (40) @(posedge cfg_clk);
    if (synced) begin
      if (shadow_guard !== exp_guard || shadow_plane_en !== exp_plane) begin
        fail($sformatf("%s: shadow %h/%h, registers %h/%h", where, shadow_guard, shadow_plane_en,
                       exp_guard, exp_plane));
      end
      if (!shadow_valid) fail($sformatf("%s: shadow_valid low when settled", where));
    end
  endtask

  function automatic logic [7:0] any_addr();
    logic [7:0] a;
    case ($urandom_range(9))
      0, 1: a = REG_GUARD;
      2, 3: a = REG_PLANE_EN;
      4: a = REG_STATUS;
      5: a = REG_ID;
      6: a = REG_CLIP_COUNT;
      7: a = REG_SLOT_WAIT;
      8: a = REG_SLOT_PEAK;
      default: a = 8'($urandom());
    endcase
    return a;
  endfunction

  task automatic random_access(input bit now = 1'b0);
    logic [7:0] a;
    a = any_addr();
    idle = 1'($urandom());
    if ($urandom_range(1) == 0) begin
      reg_write(a, $urandom(), now);
    end else begin
      reg_read(a, now);
    end
  endtask

  // ================================================================ phases
  initial begin
    int seed;
    int d;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    trace = $test$plusargs("trace");
    guard_seen[GUARD_RESET] = 1'b1;
    plane_seen[6'h3F] = 1'b1;

    // Power-up: configuration side first, core later
    #23.0;
    cfg_rst_n = 1'b1;
    #41.3;
    rst_n = 1'b1;
    wait (shadow_valid);
    check_settled("power-up");
    if (shadow_guard !== GUARD_RESET || shadow_plane_en !== 6'h3F) fail("shadow not at reset values");

    // ------------------------------------------------------- register map
    phase = "register map";
    idle = 1'b1;
    reg_read(REG_ID);
    reg_read(REG_GUARD);
    reg_read(REG_PLANE_EN);
    reg_read(REG_STATUS);
    reg_read(8'h1C);
    reg_read(8'h02);
    reg_read(8'hFC);
    for (int i = 0; i < 20; i++) begin
      reg_write(REG_GUARD, $urandom());
      reg_read(REG_GUARD);
      reg_write(REG_PLANE_EN, $urandom());
      reg_read(REG_PLANE_EN);
    end
    // Read-only and unmapped addresses ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CLIP_COUNT, 32'hFFFF_FFFF);
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_write(8'h01, 32'hFFFF_FFFF);
    reg_read(REG_GUARD);
    reg_read(REG_PLANE_EN);
    reg_read(REG_ID);
    check_settled("register map");

    // ----------------------------------------------------------- counters
    phase = "counters";
    for (int i = 0; i < 40; i++) begin
      idle = 1'($urandom());
      reg_read(any_addr());
      reg_read(REG_STATUS);
      reg_read(REG_CLIP_COUNT);
      reg_read(REG_SLOT_WAIT);
      reg_read(REG_SLOT_PEAK);
    end

    // Saturation after 65535 events
    phase = "saturation";
    p_clip = 100;
    p_wait = 100;
    #80000.0;
    reg_read(REG_CLIP_COUNT);
    reg_read(REG_SLOT_WAIT);
    p_clip = 0;
    p_wait = 0;
    #10.0;
    if (m_clip != 65535 || m_wait != 65535) fail("saturation phase too short");
    reg_read(REG_CLIP_COUNT);
    reg_read(REG_SLOT_WAIT);
    p_clip = 30;
    p_wait = 20;

    // ---------------------------------------- cfg reset in a write or round
    phase = "cfg reset in a write";
    for (int i = 0; i < 60; i++) begin
      d = $urandom_range(12);
      fork
        reg_write((i % 2) ? REG_GUARD : REG_PLANE_EN, $urandom());
        begin
          #(5.0 * d + 1.3);
          cfg_reset_pulse($urandom_range(4, 9));
        end
      join
      check_settled("cfg reset in a write");
      if ($urandom_range(1)) reg_read(REG_GUARD, 1'b0);
    end

    // cfg reset while the core runs its own round after a core reset
    phase = "cfg reset in a round";
    for (int i = 0; i < 30; i++) begin
      fork
        core_reset_pulse($urandom_range(5, 40));
        begin
          #(1.0 * $urandom_range(60) + 3.0);
          cfg_reset_pulse($urandom_range(4, 9));
        end
      join
      check_settled("cfg reset in a copy round");
    end

    // ---------------------------- core reset in a counter read or a round
    phase = "core reset in a read";
    for (int i = 0; i < 60; i++) begin
      d = $urandom_range(30);
      fork
        reg_read((i % 3 == 0) ? REG_STATUS : (i % 3 == 1) ? REG_CLIP_COUNT : REG_SLOT_PEAK);
        begin
          #(1.176 * d + 0.2);
          core_reset_pulse((i % 2 == 0) ? 300 : $urandom_range(5, 20));
        end
      join
      check_settled("core reset in a counter read");
    end
    for (int i = 0; i < 60; i++) begin
      d = $urandom_range(50);
      fork
        reg_write((i % 2) ? REG_GUARD : REG_PLANE_EN, $urandom());
        begin
          #(1.176 * d + 0.2);
          core_reset_pulse((i % 4 == 0) ? 300 : $urandom_range(5, 20));
        end
      join
      check_settled("core reset in a copy round");
    end

    // Reads and writes while the core stays in reset
    phase = "core held in reset";
    rst_n = 1'b0;
    #200.0;
    reg_read(REG_STATUS);
    reg_read(REG_CLIP_COUNT);
    reg_read(REG_SLOT_WAIT);
    reg_read(REG_SLOT_PEAK);
    reg_write(REG_GUARD, $urandom());
    reg_write(REG_PLANE_EN, $urandom());
    reg_read(REG_GUARD);
    #0.2;
    rst_n = 1'b1;
    wait (shadow_valid);
    check_settled("writes during core reset");

    // ---------------------------------- access in the first cycle after reset
    phase = "first cycle";
    for (int i = 0; i < 20; i++) begin
      // Request raised during a cfg reset is served once it ends
      phase = $sformatf("first cycle %0d a", i);
      fork
        cfg_reset_pulse(6);
        begin
          #0.7;
          wait (cfg_rst_hs);
          #7.3;
          random_access(1'b1);
        end
      join
      // Request in the first cycle after the cfg reset
      phase = $sformatf("first cycle %0d b", i);
      fork
        cfg_reset_pulse(5);
      join_none
      @(negedge cfg_rst);
      #0.1;
      random_access(1'b1);
      check_settled("first cycle after cfg reset");

      // Request in the first cfg cycle after the core reset
      phase = $sformatf("first cycle %0d c", i);
      fork
        core_reset_pulse($urandom_range(5, 60));
      join_none
      @(negedge rst);
      @(posedge cfg_clk);
      #0.1;
      random_access(1'b1);
      check_settled("first cycle after core reset");
    end

    // ------------------------------------------------------- random soak
    phase = "soak";
    for (int i = 0; i < 400; i++) begin
      int what;
      what = $urandom_range(19);
      if (what == 0) begin
        fork
          random_access();
          begin
            #(1.0 * $urandom_range(60));
            cfg_reset_pulse($urandom_range(4, 8));
          end
        join
      end else if (what == 1) begin
        fork
          random_access();
          begin
            #(1.0 * $urandom_range(60));
            core_reset_pulse($urandom_range(5, 100));
          end
        join
      end else if (what == 2) begin
        fork
          random_access();
          begin
            #(1.0 * $urandom_range(60));
            core_reset_pulse($urandom_range(5, 30));
          end
          begin
            #(1.0 * $urandom_range(60));
            cfg_reset_pulse($urandom_range(4, 8));
          end
        join
      end else begin
        random_access();
      end
      if (i % 20 == 19) check_settled("soak");
    end
    check_settled("end");

    $display("accesses %0d, writes checked at ack %0d, status/counter reads checked %0d, zero in reset %0d, fast in reset %0d, shadow changes %0d, cfg resets in a write %0d / in a round %0d, core resets in a counter read %0d / in a round %0d, timeouts %0d",
             n_access, n_write_checked, n_count_checked, n_zero_in_reset, n_fast_in_reset, n_shadow_changes,
             cov_cfg_rst_write, cov_cfg_rst_round, cov_core_rst_stat, cov_core_rst_round, n_timeouts);
    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

  // Global watchdog
  initial begin
    #5ms;
    $display("FAIL tb_regs: watchdog in phase %s, %0d accesses", phase, n_access);
    $finish;
  end

endmodule
