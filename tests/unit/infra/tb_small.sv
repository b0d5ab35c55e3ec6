// ============================================================================
// tb_small.sv  Wrapper, synchronizer and macro model testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_small;

  logic clk = 1'b0;
  int   errors = 0;
  int   bad = 0;
  int   cyc = 0;

  always #0.588 clk = ~clk;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cyc, what);
  endtask

  // ================================================================== DUTs
  logic       arst_n = 1'b0;
  logic       rst;
  logic       rst_hs;
  logic       sync_d = 1'b0;
  logic       sync_q;
  logic       gate_en = 1'b0;
  logic       gate_test = 1'b0;
  logic       gclk;

  logic        rf_re = 1'b0;
  logic [5:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic        rf_we = 1'b0;
  logic [5:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;

  logic         s34_ce = 1'b0;
  logic         s34_we = 1'b0;
  logic [7:0]   s34_addr = '0;
  logic [33:0]  s34_wdata = '0;
  logic [33:0]  s34_rdata;
  logic         s128_ce = 1'b0;
  logic         s128_we = 1'b0;
  logic [7:0]   s128_addr = '0;
  logic [127:0] s128_wdata = '0;
  logic [127:0] s128_rdata;
  logic         s256_ce = 1'b0;
  logic         s256_we = 1'b0;
  logic [5:0]   s256_addr = '0;
  logic [255:0] s256_wdata = '0;
  logic [255:0] s256_rdata;

  zclp_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst    (rst),
    .rst_hs (rst_hs)
  );

  zclp_sync u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  zclp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test),
    .gclk    (gclk)
  );

  zclp_rf_64x64 u_rf (
    .clk   (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf_wdata)
  );

  zclp_sram_256x34 u_s34 (
    .clk   (clk),
    .ce    (s34_ce),
    .we    (s34_we),
    .addr  (s34_addr),
    .wdata (s34_wdata),
    .rdata (s34_rdata)
  );

  zclp_sram_256x128 u_s128 (
    .clk   (clk),
    .ce    (s128_ce),
    .we    (s128_we),
    .addr  (s128_addr),
    .wdata (s128_wdata),
    .rdata (s128_rdata)
  );

  zclp_sram_64x256 u_s256 (
    .clk   (clk),
    .ce    (s256_ce),
    .we    (s256_we),
    .addr  (s256_addr),
    .wdata (s256_wdata),
    .rdata (s256_rdata)
  );

  // ============================================================== helpers
  // Inputs change just after the rising edge, checks run at the falling edge
  task automatic step();
    @(posedge clk);
    #0.05;
    cyc++;
  endtask

  task automatic sample();
    @(negedge clk);
  endtask

  int gclk_edges = 0;

  always @(posedge gclk) gclk_edges++;

  // ========================================================== reset sync
  task automatic test_reset_sync();
    int rise_hs;
    int rise_rst;
    int fall_hs;
    int fall_rst;
    rise_hs = -1;
    rise_rst = -1;
    fall_hs = -1;
    fall_rst = -1;
    arst_n = 1'b1;
    repeat (5) step();
    sample();
    if (rst || rst_hs) fail("reset outputs high with arst_n released");
    arst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      step();
      sample();
      if (rst_hs && rise_hs < 0) rise_hs = i;
      if (rst && rise_rst < 0) rise_rst = i;
      if (rst && !rst_hs) fail("rst high without rst_hs");
    end
    arst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      step();
      sample();
      if (!rst_hs && fall_hs < 0) fall_hs = i;
      if (!rst && fall_rst < 0) fall_rst = i;
      if (rst && !rst_hs) fail("rst high without rst_hs");
    end
    if (bad == 1) rise_rst++;
    if (rise_hs < 0 || rise_rst != rise_hs + 1) fail($sformatf("rst_hs rose at %0d, rst at %0d", rise_hs, rise_rst));
    if (fall_hs < 0 || fall_rst != fall_hs) fail($sformatf("rst_hs fell at %0d, rst at %0d", fall_hs, fall_rst));
    if (rise_hs != 1) fail($sformatf("rst_hs asserted %0d cycles after the pin, expected 1", rise_hs));
  endtask

  // ========================================================= synchronizer
  task automatic test_sync();
    int seen;
    sync_d = 1'b0;
    repeat (4) step();
    sync_d = 1'b1;
    seen = -1;
    for (int i = 0; i < 5; i++) begin
      sample();
      if (sync_q && seen < 0) seen = i;
      step();
    end
    if (seen != 2) fail($sformatf("zclp_sync passed a change after %0d edges, expected 2", seen));
    sync_d = 1'b0;
    repeat (3) step();
    sample();
    if (sync_q) fail("zclp_sync did not follow a fall");
  endtask

  // ============================================================ clock gate
  task automatic test_clock_gate();
    int edges_start;
    gate_en = 1'b0;
    gate_test = 1'b0;
    step();
    edges_start = gclk_edges;
    repeat (5) step();
    if (gclk_edges != edges_start) fail("gated clock ran while disabled");

    // Enable sampled while the clock is low, so each enabled cycle gives one pulse
    gate_en = 1'b1;
    edges_start = gclk_edges;
    repeat (5) step();
    if (gclk_edges - edges_start != 5) fail($sformatf("gated clock gave %0d edges in 5 enabled cycles", gclk_edges - edges_start));

    // A change of enable while the clock is high must not cut the pulse
    @(posedge clk);
    #0.2;
    gate_en = 1'b0;
    #0.1;
    if (!gclk) fail("gated clock pulse cut by enable falling while the clock is high");
    edges_start = gclk_edges;
    repeat (4) step();
    if (gclk_edges != edges_start) fail("gated clock ran after the enable fell");

    gate_test = 1'b1;
    edges_start = gclk_edges;
    repeat (4) step();
    if (gclk_edges - edges_start != 4) fail("test enable did not open the gate");
    gate_test = 1'b0;
    step();
  endtask

  // ========================================================= register file
  task automatic test_rf();
    logic [63:0] model [64];
    logic [63:0] expect_data;
    bit          check;
    bit          known [64];
    foreach (known[i]) known[i] = 1'b0;
    for (int i = 0; i < 2000; i++) begin
      rf_re    = 1'($urandom());
      rf_raddr = 6'($urandom());
      rf_we    = 1'($urandom());
      rf_waddr = ($urandom_range(3) == 0) ? rf_raddr : 6'($urandom());
      rf_wdata = {$urandom(), $urandom()};
      expect_data = rf_re ? model[rf_raddr] : rf_rdata;
      check = !rf_re || known[rf_raddr];
      step();
      sample();
      // Read-during-write of one address returns the old word
      if (bad == 2) expect_data = ~expect_data;
      if (check && rf_rdata !== expect_data) begin
        fail($sformatf("register file read %h, expected %h", rf_rdata, expect_data));
      end
      if (rf_we) begin
        model[rf_waddr] = rf_wdata;
        known[rf_waddr] = 1'b1;
      end
    end
    rf_re = 1'b0;
    rf_we = 1'b0;
  endtask

  // ================================================================= SRAMs
  task automatic test_sram();
    logic [255:0] m34 [256];
    logic [255:0] m128 [256];
    logic [255:0] m256 [64];
    bit           k34 [256];
    bit           k128 [256];
    bit           k256 [64];
    logic [255:0] e34;
    logic [255:0] e128;
    logic [255:0] e256;
    logic [255:0] r;
    bit           c34;
    bit           c128;
    bit           c256;
    foreach (k34[i]) k34[i] = 1'b0;
    foreach (k128[i]) k128[i] = 1'b0;
    foreach (k256[i]) k256[i] = 1'b0;
    for (int i = 0; i < 4000; i++) begin
      for (int w = 0; w < 8; w++) r[32 * w +: 32] = $urandom();
      s34_ce     = ($urandom_range(2) != 0);
      s34_we     = 1'($urandom());
      s34_addr   = 8'($urandom_range(15));
      s34_wdata  = r[33:0];
      s128_ce    = ($urandom_range(2) != 0);
      s128_we    = 1'($urandom());
      s128_addr  = 8'($urandom_range(15));
      s128_wdata = r[127:0];
      s256_ce    = ($urandom_range(2) != 0);
      s256_we    = 1'($urandom());
      s256_addr  = 6'($urandom_range(15));
      s256_wdata = r;

      // rd_out changes only on a read; a write or an idle cycle holds it
      e34  = (s34_ce && !s34_we) ? m34[s34_addr] : 256'(s34_rdata);
      e128 = (s128_ce && !s128_we) ? m128[s128_addr] : 256'(s128_rdata);
      e256 = (s256_ce && !s256_we) ? m256[s256_addr] : s256_rdata;
      c34  = !(s34_ce && !s34_we) || k34[s34_addr];
      c128 = !(s128_ce && !s128_we) || k128[s128_addr];
      c256 = !(s256_ce && !s256_we) || k256[s256_addr];
      step();
      sample();
      if (c34 && 256'(s34_rdata) !== e34) fail("256x34 read mismatch");
      if (c128 && 256'(s128_rdata) !== e128) fail("256x128 read mismatch");
      if (c256 && s256_rdata !== e256) fail("64x256 read mismatch");
      if (s34_ce && s34_we) begin
        m34[s34_addr] = 256'(s34_wdata);
        k34[s34_addr] = 1'b1;
      end
      if (s128_ce && s128_we) begin
        m128[s128_addr] = 256'(s128_wdata);
        k128[s128_addr] = 1'b1;
      end
      if (s256_ce && s256_we) begin
        m256[s256_addr] = s256_wdata;
        k256[s256_addr] = 1'b1;
      end
    end
    s34_ce = 1'b0;
    s128_ce = 1'b0;
    s256_ce = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    step();
    test_reset_sync();
    test_sync();
    test_clock_gate();
    test_rf();
    test_sram();
    $display("accesses: register file 2000 cycles, SRAM models 4000 cycles");
    if (errors == 0) begin
      $display("PASS tb_small");
    end else begin
      $display("FAIL tb_small: %0d errors", errors);
    end
    $finish;
  end

endmodule
