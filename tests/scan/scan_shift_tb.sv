// ============================================================================
// scan_shift_tb.sv  Scan shift through one chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_REPORT = 5;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         test_clk = 1'b0;
  logic [7:0]   scan_in  = '0;
  wire  [7:0]   scan_out;

  // Functional outputs are left open
  wire          vtx_ready;
  wire          prim_ready;
  wire          tri_valid;
  wire  [8:0]   tri_ref0;
  wire  [8:0]   tri_ref1;
  wire  [8:0]   tri_ref2;
  wire          rd_data_valid;
  wire  [255:0] rd_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Both clock ports carry the test clock, and the resets stay inactive
  zermatt_clp dut (
    .clk           (test_clk),
    .rst_n         (1'b1),
    .cfg_clk       (test_clk),
    .cfg_rst_n     (1'b1),
    .vtx_valid     (1'b0),
    .vtx_ready     (vtx_ready),
    .vtx_data      (256'd0),
    .prim_valid    (1'b0),
    .prim_ready    (prim_ready),
    .prim_idx0     (8'd0),
    .prim_idx1     (8'd0),
    .prim_idx2     (8'd0),
    .prim_free     (9'd0),
    .tri_valid     (tri_valid),
    .tri_ready     (1'b0),
    .tri_ref0      (tri_ref0),
    .tri_ref1      (tri_ref1),
    .tri_ref2      (tri_ref2),
    .tri_done      (1'b0),
    .rd_valid      (1'b0),
    .rd_ref        (9'd0),
    .rd_beat       (3'd0),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Expected chain
  // ==========================================================================

  int  chain;
  int  length;
  bit  invert;
  int  cycles;
  real period_ns;

  task automatic bench_fail(input string detail);
    $display("SCAN FAIL %s", detail);
    $fatal(1, "scan shift check failed");
  endtask

  task automatic read_plusargs();
    int value;
    if (!$value$plusargs("chain=%d", chain)) bench_fail("+chain is missing");
    if (!$value$plusargs("length=%d", length)) bench_fail("+length is missing");
    if (!$value$plusargs("invert=%d", value)) bench_fail("+invert is missing");
    invert = value[0];
    if (!$value$plusargs("cycles=%d", cycles)) bench_fail("+cycles is missing");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    if (chain < 0 || chain >= CHAINS) bench_fail($sformatf("no chain %0d", chain));
    if (length < 1) bench_fail($sformatf("chain length %0d", length));
    if (cycles <= length || cycles > MAX_CYCLES)
      bench_fail($sformatf("%0d shift cycles for a chain of %0d flops (limit %0d)", cycles, length, MAX_CYCLES));
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every chain gets its own xorshift sequence
  int unsigned state [CHAINS];
  bit          sent  [MAX_CYCLES];
  int          compared;
  int          mismatches;

  initial begin : shift
    bit expected;

    read_plusargs();
    fork
      forever #(period_ns / 2.0) test_clk = ~test_clk;
    join_none

    for (int c = 0; c < CHAINS; c++) state[c] = 32'h9E37_79B9 * (c + 1) ^ 32'h2545_F491;
    compared   = 0;
    mismatches = 0;
    $display("chain %0d: shifting %0d cycles at %0.1f ns, expecting %0d flops and %0s polarity", chain, cycles,
             period_ns, length, invert ? "inverted" : "true");

    // The bit driven before rising edge n leaves the last flop of a chain of
    // length L after edge n + L - 1 and is sampled here after L periods.
    for (int n = 0; n < cycles; n++) begin
      @(negedge test_clk);
      if (n >= length) begin
        compared++;
        expected = sent[n - length] ^ invert;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= MAX_REPORT)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        scan_in[c] = state[c][0];
      end
      sent[n] = scan_in[chain];
    end

    $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared, mismatches);
    if (mismatches != 0 || compared != cycles - length) bench_fail($sformatf("chain %0d", chain));
    $display("SCAN PASS chain %0d", chain);
    $finish;
  end

endmodule
