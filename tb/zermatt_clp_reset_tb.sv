// ============================================================================
// zermatt_clp_reset_tb.sv  Four-state reset check of a Zermatt-CLP netlist
// ============================================================================

`timescale 1ns/1ps

module zermatt_clp_reset_tb;

  localparam real CLK_NS     = 1.176;
  localparam real CFG_CLK_NS = 5.0;

  // Interface specification, section 2: seven cycles of its own clock
  localparam int RESET_CYCLES = 7;

  localparam int RUN_CYCLES  = 400;
  localparam int REG_TIMEOUT = 40;
  localparam int MAX_REPORT  = 3;

  localparam logic [7:0] REG_STATUS = 8'h08;

  // ==========================================================================
  // Pins and block
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;

  // Data inputs are X while their valid or request is low
  logic         vtx_valid  = 1'b0;
  wire          vtx_ready;
  logic [255:0] vtx_data   = 'x;

  logic         prim_valid = 1'b0;
  wire          prim_ready;
  logic [7:0]   prim_idx0  = 'x;
  logic [7:0]   prim_idx1  = 'x;
  logic [7:0]   prim_idx2  = 'x;
  logic [8:0]   prim_free  = 'x;

  wire          tri_valid;
  logic         tri_ready  = 1'b1;
  wire  [8:0]   tri_ref0;
  wire  [8:0]   tri_ref1;
  wire  [8:0]   tri_ref2;
  logic         tri_done   = 1'b0;

  logic         rd_valid   = 1'b0;
  logic [8:0]   rd_ref     = 'x;
  logic [2:0]   rd_beat    = 'x;
  wire          rd_data_valid;
  wire  [255:0] rd_data;

  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'bx;
  logic [7:0]   reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  zermatt_clp dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  // cfg_clk starts at an odd offset so that its edges drift against clk
  initial begin
    #1.313;
    forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // +release=minimum holds each reset for seven cycles of its own clock, so
  // that rst_n is released first. +release=together holds both for seven
  // cfg_clk cycles and releases them together.
  //
  // The check of each domain starts at the release of its reset, or at
  // +check_from_ns for the bad-input run.
  string release_order;
  real   core_check_ns = 1.0e9;
  real   cfg_check_ns  = 1.0e9;
  real   check_from_ns;
  bit    check_early;

  initial begin
    if (!$value$plusargs("release=%s", release_order)) release_order = "minimum";
    if (release_order != "minimum" && release_order != "together") begin
      $display("XCHECK FAIL unknown +release=%0s", release_order);
      $fatal(1, "bad plusarg");
    end
    check_early = $value$plusargs("check_from_ns=%f", check_from_ns);
    if (check_early) begin
      core_check_ns = check_from_ns;
      cfg_check_ns  = check_from_ns;
    end
  end

  initial begin
    #0;
    if (release_order == "minimum") begin
      repeat (RESET_CYCLES) @(posedge clk);
    end else begin
      repeat (RESET_CYCLES) @(posedge cfg_clk);
      @(negedge cfg_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    if (!check_early) core_check_ns = $realtime;
    $display("rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    if (!check_early) cfg_check_ns = $realtime;
    $display("cfg_rst_n released at %0.3f ns", $realtime);
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 5;

  string output_name [OUTPUTS];
  int    unknown     [OUTPUTS];
  int    failures     = 0;
  int    core_samples = 0;
  int    cfg_samples  = 0;

  initial begin
    output_name[0] = "vtx_ready";
    output_name[1] = "prim_ready";
    output_name[2] = "tri_valid";
    output_name[3] = "rd_data_valid";
    output_name[4] = "reg_ack";
    for (int i = 0; i < OUTPUTS; i++) unknown[i] = 0;
  end

  function automatic void judge(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      failures++;
      if (unknown[index] <= MAX_REPORT)
        $display("%s is %b at %0.3f ns", output_name[index], value, $realtime);
    end
  endfunction

  // Sampled mid-cycle, away from the edges
  always @(negedge clk) begin
    if ($realtime >= core_check_ns) begin
      core_samples++;
      judge(0, vtx_ready);
      judge(1, prim_ready);
      judge(2, tri_valid);
      judge(3, rd_data_valid);
    end
  end

  always @(negedge cfg_clk) begin
    if ($realtime >= cfg_check_ns) begin
      cfg_samples++;
      judge(4, reg_ack);
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int waited;
    logic [31:0] status;

    repeat (RUN_CYCLES / 2) @(negedge clk);

    // STATUS after reset, read over the register port
    @(negedge cfg_clk);
    reg_addr <= REG_STATUS;
    reg_we   <= 1'b0;
    reg_req  <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    status = reg_rdata;
    reg_req  <= 1'b0;
    reg_we   <= 1'bx;
    reg_addr <= 'x;
    if (waited >= REG_TIMEOUT) begin
      $display("STATUS read not acknowledged within %0d cfg_clk cycles", REG_TIMEOUT);
      failures++;
    end else begin
      $display("STATUS reads %h", status);
      if ($isunknown(status)) begin
        $display("STATUS has unknown bits");
        failures++;
      end
    end

    repeat (RUN_CYCLES / 2) @(negedge clk);

    // A netlist held in reset would pass the X check, so the block must also
    // have come out of reset
    if (vtx_ready !== 1'b1 || prim_ready !== 1'b1) begin
      $display("vtx_ready %b and prim_ready %b after %0d cycles, both must be 1", vtx_ready, prim_ready, RUN_CYCLES);
      failures++;
    end

    $display("%0d clk and %0d cfg_clk samples of the control outputs", core_samples, cfg_samples);
    for (int i = 0; i < OUTPUTS; i++)
      $display("%-14s unknown in %0d samples", output_name[i], unknown[i]);
    if (failures != 0 || core_samples == 0 || cfg_samples == 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "reset check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
