// ============================================================================
// control_timing_top.sv  Control units joined as in the top level
// ============================================================================

module control_timing_top
  import zclp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_hs,

  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [7:0]  prim_idx0,
  input  logic [7:0]  prim_idx1,
  input  logic [7:0]  prim_idx2,
  input  logic [8:0]  prim_free,

  input  logic [8:0]  wr_ptr,
  input  logic [5:0]  plane_en,
  input  logic        oc_we,
  input  logic [7:0]  oc_waddr,
  input  logic [6:0]  oc_wdata,

  output logic        clip_valid,
  input  logic        ce_in_ready,
  output logic [7:0]  clip_idx0,
  output logic [7:0]  clip_idx1,
  output logic [7:0]  clip_idx2,
  output logic [5:0]  clip_planes,
  output logic [6:0]  slot_head,
  input  logic        commit_valid,
  input  logic [3:0]  commit_count,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [3:0]  res_count,
  input  logic [80:0] res_refs,
  input  logic [6:0]  res_slot_end,
  input  logic [6:0]  done_ptr,

  output logic        tri_valid,
  input  logic        tri_ready,
  output logic [8:0]  tri_ref0,
  output logic [8:0]  tri_ref1,
  output logic [8:0]  tri_ref2,
  input  logic        tri_done,

  output logic [8:0]  ring_tail,
  output logic [6:0]  slots_used,
  output logic        stat_clip,
  output logic        stat_slot_wait,
  output logic        busy
);

  logic [7:0] oc_raddr0, oc_raddr1, oc_raddr2;
  logic [6:0] oc_rdata0, oc_rdata1, oc_rdata2;
  logic       ord_valid, ord_ready;
  logic [1:0] ord_kind;
  logic [7:0] ord_idx0, ord_idx1, ord_idx2;
  logic [8:0] ord_free;
  logic       clip_ready, rsv_ok, rsv_take;
  logic       slot_free_valid;
  logic [3:0] slot_free_count;
  logic       ret_valid, ret_ready;
  logic [2:0] ret_nout;
  logic [8:0] ret_free;
  logic [3:0] ret_nslots;
  logic       class_busy, order_busy, retire_busy;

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
    .clip_valid (clip_valid), .clip_ready (clip_ready),
    .clip_idx0 (clip_idx0), .clip_idx1 (clip_idx1), .clip_idx2 (clip_idx2),
    .clip_planes (clip_planes),
    .stat_clip (stat_clip), .stat_slot_wait (stat_slot_wait), .busy (class_busy)
  );

  assign clip_ready = ce_in_ready & rsv_ok;
  assign rsv_take   = clip_valid & clip_ready;

  zclp_allocator u_alloc (
    .clk (clk), .rst (rst), .rsv_ok (rsv_ok), .rsv_take (rsv_take), .slot_head (slot_head),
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

  assign busy = class_busy | order_busy | retire_busy;

endmodule
