// ============================================================================
// zermatt_clp_gate.sv  Gate-level netlist under the zermatt_clp ports
// ============================================================================

`timescale 1ns/1ps

module zermatt_clp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [7:0]   prim_idx0,
  input  logic [7:0]   prim_idx1,
  input  logic [7:0]   prim_idx2,
  input  logic [8:0]   prim_free,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [8:0]   tri_ref0,
  output logic [8:0]   tri_ref1,
  output logic [8:0]   tri_ref2,
  input  logic         tri_done,

  input  logic         rd_valid,
  input  logic [8:0]   rd_ref,
  input  logic [2:0]   rd_beat,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The flops of the cell models switch 10 ps after the clock edge, so the
  // testbench samples the outputs at the edge as it does on the RTL
  zermatt_clp_netlist u_netlist (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_idx0     (prim_idx0),
    .prim_idx1     (prim_idx1),
    .prim_idx2     (prim_idx2),
    .prim_free     (prim_free),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_ref0      (tri_ref0),
    .tri_ref1      (tri_ref1),
    .tri_ref2      (tri_ref2),
    .tri_done      (tri_done),
    .rd_valid      (rd_valid),
    .rd_ref        (rd_ref),
    .rd_beat       (rd_beat),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Activity window
  // ==========================================================================

  // +saif=FILE with +saif_start_ns and +saif_end_ns opens the file at the
  // start of the window and ends the run at its end
  string saif_file;
  real   saif_start_ns;
  real   saif_end_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)
        && $value$plusargs("saif_start_ns=%f", saif_start_ns)
        && $value$plusargs("saif_end_ns=%f", saif_end_ns)) begin
      #(saif_start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, u_netlist);
      $display("activity window opened at %0.3f ns", $realtime);
      #(saif_end_ns - saif_start_ns);
      $display("activity window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
