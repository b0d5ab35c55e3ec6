// ============================================================================
// zermatt_clp.sv  Guard-band clipper and clip-vertex buffer, top level
// ============================================================================

module zermatt_clp #(
  parameter int L = 2
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Vertex intake
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,

  // Primitive intake
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [7:0]   prim_idx0,
  input  logic [7:0]   prim_idx1,
  input  logic [7:0]   prim_idx2,
  input  logic [8:0]   prim_free,

  // Triangle output
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [8:0]   tri_ref0,
  output logic [8:0]   tri_ref1,
  output logic [8:0]   tri_ref2,
  input  logic         tri_done,

  // Vertex read port
  input  logic         rd_valid,
  input  logic [8:0]   rd_ref,
  input  logic [2:0]   rd_beat,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------- resets
  logic rst;
  logic rst_hs;
  logic cfg_rst;
  logic cfg_rst_hs;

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

  // Chains are stitched into the netlist after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------- shared wires
  // Configuration shadow
  logic [31:0]  shadow_guard;
  logic [5:0]   shadow_plane_en;
  logic         shadow_valid;

  // Ring pointers
  logic [8:0]   wr_ptr;
  logic [8:0]   ring_tail;

  // Ring position group
  logic         pos_wr_req;
  logic         pos_wr_gnt;
  logic [7:0]   pos_wr_addr;
  logic [127:0] pos_wr_xyzw;
  logic [6:0]   pos_wr_outcode;
  logic         pos_rd_req;
  logic         pos_rd_gnt;
  logic [7:0]   pos_rd_addr;
  logic [127:0] pos_rd_xyzw;

  // Ring attribute pairs
  logic         attr_wr_req;
  logic         attr_wr_gnt;
  logic [1:0]   attr_wr_pair;
  logic [7:0]   attr_wr_addr;
  logic [255:0] attr_wr_data;
  logic         ra_rd_req;
  logic         ra_rd_gnt;
  logic [1:0]   ra_rd_pair;
  logic [7:0]   ra_rd_addr;
  logic [255:0] ra_rd_data;

  // Outcode table
  logic         oc_we;
  logic [7:0]   oc_waddr;
  logic [6:0]   oc_wdata;
  logic [7:0]   oc_raddr0;
  logic [7:0]   oc_raddr1;
  logic [7:0]   oc_raddr2;
  logic [6:0]   oc_rdata0;
  logic [6:0]   oc_rdata1;
  logic [6:0]   oc_rdata2;

  // Classifier to output order
  logic         ord_valid;
  logic         ord_ready;
  logic [1:0]   ord_kind;
  logic [7:0]   ord_idx0;
  logic [7:0]   ord_idx1;
  logic [7:0]   ord_idx2;
  logic [8:0]   ord_free;

  // Classifier to clip engine
  logic         cl_clip_valid;
  logic         cl_clip_ready;
  logic [7:0]   cl_clip_idx0;
  logic [7:0]   cl_clip_idx1;
  logic [7:0]   cl_clip_idx2;
  logic [5:0]   cl_clip_planes;
  logic         ce_in_ready;

  // Allocator
  logic         rsv_ok;
  logic         rsv_take;
  logic [6:0]   slot_head;
  logic         commit_valid;
  logic [3:0]   commit_count;
  logic         spare_valid;
  logic [5:0]   spare_count;
  logic         slot_free_valid;
  logic [3:0]   slot_free_count;
  logic [6:0]   slots_used;

  // Clip position writes
  logic         cpw_valid;
  logic         cpw_ready;
  logic [5:0]   cpw_slot;
  logic [191:0] cpw_data;

  // Interpolation jobs
  logic         job_valid;
  logic         job_ready;
  logic [5:0]   job_slot;
  logic [7:0]   job_idx0;
  logic [7:0]   job_idx1;
  logic [7:0]   job_idx2;
  logic [31:0]  job_b1;
  logic [31:0]  job_b2;

  // Clip attribute writes
  logic         caw_valid;
  logic         caw_ready;
  logic [1:0]   caw_beat;
  logic [5:0]   caw_slot;
  logic [255:0] caw_data;
  logic [6:0]   cs_done_ptr;

  // Clip results to output order
  logic         res_valid;
  logic         res_ready;
  logic [3:0]   res_count;
  logic [80:0]  res_refs;
  logic [6:0]   res_slot_end;

  // Output order to retire
  logic         ret_valid;
  logic         ret_ready;
  logic [2:0]   ret_nout;
  logic [8:0]   ret_free;
  logic [3:0]   ret_nslots;

  // Read port
  logic         rp_valid;
  logic [8:0]   rp_ref;
  logic [2:0]   rp_beat;
  logic [255:0] rs_rd_data;
  logic [255:0] cs_rd_data;

  // Activity
  logic         intake_busy;
  logic         class_busy;
  logic         clip_busy;
  logic         interp_busy;
  logic         order_busy;
  logic         retire_busy;
  logic         read_busy;
  logic         ring_busy;
  logic         cstore_busy;
  logic         fetch_busy;
  logic         stat_clip;
  logic         stat_slot_wait;
  logic         block_idle;

  // ------------------------------------------------------------ clock gates
  // Each unit and each shared store has one gate near the root. An enable in
  // cycle N passes the edge that ends it, so every enable holds the valid of
  // the transfer its flops take at that edge. Only the three valid pins
  // reach an enable unregistered. Reset forces every gate open.
  logic intake_clk_en;
  logic intake_clk;
  logic outcode_clk_en;
  logic outcode_clk;
  logic class_clk_en;
  logic class_clk;
  logic order_clk_en;
  logic order_clk;
  logic read_clk_en;
  logic read_clk;
  logic ring_clk_en;
  logic ring_clk;
  logic cstore_clk_en;
  logic cstore_clk;
  logic clip_clk_en;
  logic clip_clk;
  logic interp_clk_en;
  logic interp_clk;
  logic fetch_clk_en;
  logic fetch_clk;

  assign intake_clk_en  = rst | vtx_valid | intake_busy;
  assign outcode_clk_en = rst | pos_wr_req;
  assign class_clk_en   = rst | prim_valid | class_busy;
  assign order_clk_en   = rst | ord_valid | res_valid | order_busy | retire_busy;
  assign read_clk_en    = rst | rd_valid | read_busy;
  assign clip_clk_en    = rst | clip_busy | cl_clip_valid;
  assign interp_clk_en  = rst | interp_busy | job_valid;
  assign fetch_clk_en   = rst | fetch_busy;

  // A store opens on the request of every unit that uses it, so that no
  // access is lost under another unit's closed gate
  logic rp_ring;
  logic rp_slot;

  assign rp_ring = rp_valid & ~rp_ref[8];
  assign rp_slot = rp_valid & rp_ref[8];

  assign ring_clk_en   = rst | rp_ring | pos_wr_req | attr_wr_req | pos_rd_req | ra_rd_req
                       | ring_busy;
  assign cstore_clk_en = rst | rp_slot | cpw_valid | caw_valid | cstore_busy;

  zclp_clock_gate u_intake_cg (
    .clk     (clk),
    .en      (intake_clk_en),
    .test_en (scan_en),
    .gclk    (intake_clk)
  );

  zclp_clock_gate u_outcode_cg (
    .clk     (clk),
    .en      (outcode_clk_en),
    .test_en (scan_en),
    .gclk    (outcode_clk)
  );

  zclp_clock_gate u_class_cg (
    .clk     (clk),
    .en      (class_clk_en),
    .test_en (scan_en),
    .gclk    (class_clk)
  );

  zclp_clock_gate u_order_cg (
    .clk     (clk),
    .en      (order_clk_en),
    .test_en (scan_en),
    .gclk    (order_clk)
  );

  zclp_clock_gate u_read_cg (
    .clk     (clk),
    .en      (read_clk_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  zclp_clock_gate u_ring_cg (
    .clk     (clk),
    .en      (ring_clk_en),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  zclp_clock_gate u_cstore_cg (
    .clk     (clk),
    .en      (cstore_clk_en),
    .test_en (scan_en),
    .gclk    (cstore_clk)
  );

  zclp_clock_gate u_clip_cg (
    .clk     (clk),
    .en      (clip_clk_en),
    .test_en (scan_en),
    .gclk    (clip_clk)
  );

  zclp_clock_gate u_interp_cg (
    .clk     (clk),
    .en      (interp_clk_en),
    .test_en (scan_en),
    .gclk    (interp_clk)
  );

  zclp_clock_gate u_fetch_cg (
    .clk     (clk),
    .en      (fetch_clk_en),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  // ---------------------------------------------------------- vertex intake
  zclp_intake u_intake (
    .clk            (clk),
    .gclk           (intake_clk),
    .rst            (rst),
    .rst_hs         (rst_hs),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .guard          (shadow_guard),
    .shadow_valid   (shadow_valid),
    .ring_tail      (ring_tail),
    .wr_ptr         (wr_ptr),
    .pos_wr_req     (pos_wr_req),
    .pos_wr_gnt     (pos_wr_gnt),
    .pos_wr_addr    (pos_wr_addr),
    .pos_wr_xyzw    (pos_wr_xyzw),
    .pos_wr_outcode (pos_wr_outcode),
    .attr_wr_req    (attr_wr_req),
    .attr_wr_gnt    (attr_wr_gnt),
    .attr_wr_pair   (attr_wr_pair),
    .attr_wr_addr   (attr_wr_addr),
    .attr_wr_data   (attr_wr_data),
    .oc_we          (oc_we),
    .oc_waddr       (oc_waddr),
    .oc_wdata       (oc_wdata),
    .busy           (intake_busy)
  );

  zclp_outcode_table u_outcode_table (
    .clk    (outcode_clk),
    .we     (oc_we),
    .waddr  (oc_waddr),
    .wdata  (oc_wdata),
    .raddr0 (oc_raddr0),
    .raddr1 (oc_raddr1),
    .raddr2 (oc_raddr2),
    .rdata0 (oc_rdata0),
    .rdata1 (oc_rdata1),
    .rdata2 (oc_rdata2)
  );

  // ------------------------------------------------------------- classifier
  zclp_classifier u_classifier (
    .clk            (clk),
    .gclk           (class_clk),
    .rst            (rst),
    .rst_hs         (rst_hs),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_idx0      (prim_idx0),
    .prim_idx1      (prim_idx1),
    .prim_idx2      (prim_idx2),
    .prim_free      (prim_free),
    .wr_ptr         (wr_ptr),
    .plane_en       (shadow_plane_en),
    .oc_raddr0      (oc_raddr0),
    .oc_raddr1      (oc_raddr1),
    .oc_raddr2      (oc_raddr2),
    .oc_rdata0      (oc_rdata0),
    .oc_rdata1      (oc_rdata1),
    .oc_rdata2      (oc_rdata2),
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord_kind       (ord_kind),
    .ord_idx0       (ord_idx0),
    .ord_idx1       (ord_idx1),
    .ord_idx2       (ord_idx2),
    .ord_free       (ord_free),
    .clip_valid     (cl_clip_valid),
    .clip_ready     (cl_clip_ready),
    .slot_ready     (rsv_ok),
    .clip_idx0      (cl_clip_idx0),
    .clip_idx1      (cl_clip_idx1),
    .clip_idx2      (cl_clip_idx2),
    .clip_planes    (cl_clip_planes),
    .stat_clip      (stat_clip),
    .stat_slot_wait (stat_slot_wait),
    .busy           (class_busy)
  );

  // A clipped triangle enters only with nine slots reserved, so the engine
  // sees it as offered only while the reservation is possible.
  logic ce_in_valid;

  assign cl_clip_ready = ce_in_ready & rsv_ok;
  assign rsv_take      = cl_clip_valid & cl_clip_ready;
  assign ce_in_valid   = cl_clip_valid & rsv_ok;

  // -------------------------------------------------------------- allocator
  zclp_allocator #(
    .EARLY_RETURN ((L + 1) / 2 > 1)
  ) u_allocator (
    .clk             (clk),
    .rst             (rst),
    .rsv_ok          (rsv_ok),
    .rsv_take        (rsv_take),
    .slot_head       (slot_head),
    .commit_valid    (commit_valid),
    .commit_count    (commit_count),
    .spare_valid     (spare_valid),
    .spare_count     (spare_count),
    .slot_free_valid (slot_free_valid),
    .slot_free_count (slot_free_count),
    .slots_used      (slots_used)
  );

  // ----------------------------------------------------------- clip engines
  // An engine clips one polygon edge in each seven-cycle slot, which keeps
  // up with two interpolator lanes. Each further pair of lanes gets an
  // engine of its own, and the clipped triangles go to the engines in turn.
  localparam int CLIP_ENGINES = (L + 1) / 2;

  logic [CLIP_ENGINES-1:0]         eng_in_valid;
  logic [CLIP_ENGINES-1:0]         eng_in_ready;
  logic [CLIP_ENGINES-1:0]         eng_pos_rd_req;
  logic [CLIP_ENGINES-1:0]         eng_pos_rd_gnt;
  logic [CLIP_ENGINES-1:0][7:0]    eng_pos_rd_addr;
  logic [CLIP_ENGINES-1:0]         eng_commit_turn;
  logic [CLIP_ENGINES-1:0]         eng_commit_valid;
  logic [CLIP_ENGINES-1:0][3:0]    eng_commit_count;
  logic [CLIP_ENGINES-1:0]         eng_spare_valid;
  logic [CLIP_ENGINES-1:0][4:0]    eng_spare_count;
  logic [CLIP_ENGINES-1:0]         eng_cpw_valid;
  logic [CLIP_ENGINES-1:0]         eng_cpw_ready;
  logic [CLIP_ENGINES-1:0][5:0]    eng_cpw_slot;
  logic [CLIP_ENGINES-1:0][191:0]  eng_cpw_data;
  logic [CLIP_ENGINES-1:0]         eng_job_valid;
  logic [CLIP_ENGINES-1:0]         eng_job_ready;
  logic [CLIP_ENGINES-1:0][5:0]    eng_job_slot;
  logic [CLIP_ENGINES-1:0][7:0]    eng_job_idx0;
  logic [CLIP_ENGINES-1:0][7:0]    eng_job_idx1;
  logic [CLIP_ENGINES-1:0][7:0]    eng_job_idx2;
  logic [CLIP_ENGINES-1:0][31:0]   eng_job_b1;
  logic [CLIP_ENGINES-1:0][31:0]   eng_job_b2;
  logic [CLIP_ENGINES-1:0]         eng_res_valid;
  logic [CLIP_ENGINES-1:0]         eng_res_ready;
  logic [CLIP_ENGINES-1:0][3:0]    eng_res_count;
  logic [CLIP_ENGINES-1:0][80:0]   eng_res_refs;
  logic [CLIP_ENGINES-1:0][6:0]    eng_res_slot_end;
  logic [CLIP_ENGINES-1:0]         eng_busy;

  zclp_clip_engine #(
    .PASS_OVERLAP (CLIP_ENGINES > 1)
  ) u_clip_engine (
    .clk          (clip_clk),
    .rst          (rst),
    .in_valid     (eng_in_valid[0]),
    .in_ready     (eng_in_ready[0]),
    .in_idx0      (cl_clip_idx0),
    .in_idx1      (cl_clip_idx1),
    .in_idx2      (cl_clip_idx2),
    .in_planes    (cl_clip_planes),
    .guard        (shadow_guard),
    .pos_rd_req   (eng_pos_rd_req[0]),
    .pos_rd_gnt   (eng_pos_rd_gnt[0]),
    .pos_rd_addr  (eng_pos_rd_addr[0]),
    .pos_rd_xyzw  (pos_rd_xyzw),
    .slot_head    (slot_head),
    .commit_turn  (eng_commit_turn[0]),
    .commit_valid (eng_commit_valid[0]),
    .commit_count (eng_commit_count[0]),
    .spare_valid  (eng_spare_valid[0]),
    .spare_count  (eng_spare_count[0]),
    .cpw_valid    (eng_cpw_valid[0]),
    .cpw_ready    (eng_cpw_ready[0]),
    .cpw_slot     (eng_cpw_slot[0]),
    .cpw_data     (eng_cpw_data[0]),
    .job_valid    (eng_job_valid[0]),
    .job_ready    (eng_job_ready[0]),
    .job_slot     (eng_job_slot[0]),
    .job_idx0     (eng_job_idx0[0]),
    .job_idx1     (eng_job_idx1[0]),
    .job_idx2     (eng_job_idx2[0]),
    .job_b1       (eng_job_b1[0]),
    .job_b2       (eng_job_b2[0]),
    .res_valid    (eng_res_valid[0]),
    .res_ready    (eng_res_ready[0]),
    .res_count    (eng_res_count[0]),
    .res_refs     (eng_res_refs[0]),
    .res_slot_end (eng_res_slot_end[0]),
    .busy         (eng_busy[0])
  );

  if (CLIP_ENGINES > 1) begin : g_clip_more
    for (genvar e = 1; e < CLIP_ENGINES; e++) begin : g_engine
      zclp_clip_engine #(
        .PASS_OVERLAP (1'b1)
      ) u_clip_engine (
        .clk          (clip_clk),
        .rst          (rst),
        .in_valid     (eng_in_valid[e]),
        .in_ready     (eng_in_ready[e]),
        .in_idx0      (cl_clip_idx0),
        .in_idx1      (cl_clip_idx1),
        .in_idx2      (cl_clip_idx2),
        .in_planes    (cl_clip_planes),
        .guard        (shadow_guard),
        .pos_rd_req   (eng_pos_rd_req[e]),
        .pos_rd_gnt   (eng_pos_rd_gnt[e]),
        .pos_rd_addr  (eng_pos_rd_addr[e]),
        .pos_rd_xyzw  (pos_rd_xyzw),
        .slot_head    (slot_head),
        .commit_turn  (eng_commit_turn[e]),
        .commit_valid (eng_commit_valid[e]),
        .commit_count (eng_commit_count[e]),
        .spare_valid  (eng_spare_valid[e]),
        .spare_count  (eng_spare_count[e]),
        .cpw_valid    (eng_cpw_valid[e]),
        .cpw_ready    (eng_cpw_ready[e]),
        .cpw_slot     (eng_cpw_slot[e]),
        .cpw_data     (eng_cpw_data[e]),
        .job_valid    (eng_job_valid[e]),
        .job_ready    (eng_job_ready[e]),
        .job_slot     (eng_job_slot[e]),
        .job_idx0     (eng_job_idx0[e]),
        .job_idx1     (eng_job_idx1[e]),
        .job_idx2     (eng_job_idx2[e]),
        .job_b1       (eng_job_b1[e]),
        .job_b2       (eng_job_b2[e]),
        .res_valid    (eng_res_valid[e]),
        .res_ready    (eng_res_ready[e]),
        .res_count    (eng_res_count[e]),
        .res_refs     (eng_res_refs[e]),
        .res_slot_end (eng_res_slot_end[e]),
        .busy         (eng_busy[e])
      );
    end

    zclp_clip_share #(
      .ENGINES (CLIP_ENGINES)
    ) u_clip_share (
      .clk              (clip_clk),
      .rst              (rst),
      .in_valid         (ce_in_valid),
      .in_ready         (ce_in_ready),
      .eng_in_valid     (eng_in_valid),
      .eng_in_ready     (eng_in_ready),
      .pos_rd_req       (pos_rd_req),
      .pos_rd_gnt       (pos_rd_gnt),
      .pos_rd_addr      (pos_rd_addr),
      .eng_pos_rd_req   (eng_pos_rd_req),
      .eng_pos_rd_gnt   (eng_pos_rd_gnt),
      .eng_pos_rd_addr  (eng_pos_rd_addr),
      .commit_valid     (commit_valid),
      .commit_count     (commit_count),
      .eng_commit_turn  (eng_commit_turn),
      .eng_commit_valid (eng_commit_valid),
      .eng_commit_count (eng_commit_count),
      .spare_valid      (spare_valid),
      .spare_count      (spare_count),
      .eng_spare_valid  (eng_spare_valid),
      .eng_spare_count  (eng_spare_count),
      .cpw_valid        (cpw_valid),
      .cpw_ready        (cpw_ready),
      .cpw_slot         (cpw_slot),
      .cpw_data         (cpw_data),
      .eng_cpw_valid    (eng_cpw_valid),
      .eng_cpw_ready    (eng_cpw_ready),
      .eng_cpw_slot     (eng_cpw_slot),
      .eng_cpw_data     (eng_cpw_data),
      .job_valid        (job_valid),
      .job_ready        (job_ready),
      .job_slot         (job_slot),
      .job_idx0         (job_idx0),
      .job_idx1         (job_idx1),
      .job_idx2         (job_idx2),
      .job_b1           (job_b1),
      .job_b2           (job_b2),
      .eng_job_valid    (eng_job_valid),
      .eng_job_ready    (eng_job_ready),
      .eng_job_slot     (eng_job_slot),
      .eng_job_idx0     (eng_job_idx0),
      .eng_job_idx1     (eng_job_idx1),
      .eng_job_idx2     (eng_job_idx2),
      .eng_job_b1       (eng_job_b1),
      .eng_job_b2       (eng_job_b2),
      .res_valid        (res_valid),
      .res_ready        (res_ready),
      .res_count        (res_count),
      .res_refs         (res_refs),
      .res_slot_end     (res_slot_end),
      .eng_res_valid    (eng_res_valid),
      .eng_res_ready    (eng_res_ready),
      .eng_res_count    (eng_res_count),
      .eng_res_refs     (eng_res_refs),
      .eng_res_slot_end (eng_res_slot_end),
      .eng_busy         (eng_busy),
      .busy             (clip_busy)
    );
  end else begin : g_clip_one
    assign eng_in_valid[0]    = ce_in_valid;
    assign ce_in_ready        = eng_in_ready[0];
    assign pos_rd_req         = eng_pos_rd_req[0];
    assign pos_rd_addr        = eng_pos_rd_addr[0];
    assign eng_pos_rd_gnt[0]  = pos_rd_gnt;
    assign eng_commit_turn[0] = 1'b1;
    assign commit_valid       = eng_commit_valid[0];
    assign commit_count       = eng_commit_count[0];
    assign spare_valid        = 1'b0;
    assign spare_count        = '0;
    assign cpw_valid          = eng_cpw_valid[0];
    assign cpw_slot           = eng_cpw_slot[0];
    assign cpw_data           = eng_cpw_data[0];
    assign eng_cpw_ready[0]   = cpw_ready;
    assign job_valid          = eng_job_valid[0];
    assign job_slot           = eng_job_slot[0];
    assign job_idx0           = eng_job_idx0[0];
    assign job_idx1           = eng_job_idx1[0];
    assign job_idx2           = eng_job_idx2[0];
    assign job_b1             = eng_job_b1[0];
    assign job_b2             = eng_job_b2[0];
    assign eng_job_ready[0]   = job_ready;
    assign res_valid          = eng_res_valid[0];
    assign res_count          = eng_res_count[0];
    assign res_refs           = eng_res_refs[0];
    assign res_slot_end       = eng_res_slot_end[0];
    assign eng_res_ready[0]   = res_ready;
    assign clip_busy          = eng_busy[0];

    // The allocator returns reservations only at the commit
    logic unused_spare;
    assign unused_spare = ^{eng_spare_valid, eng_spare_count};
  end

  // ----------------------------------------------------------- interpolator
  zclp_interp #(
    .L (L)
  ) u_interp (
    .clk        (interp_clk),
    .fetch_clk  (fetch_clk),
    .rst        (rst),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_slot   (job_slot),
    .job_idx0   (job_idx0),
    .job_idx1   (job_idx1),
    .job_idx2   (job_idx2),
    .job_b1     (job_b1),
    .job_b2     (job_b2),
    .ra_rd_req  (ra_rd_req),
    .ra_rd_gnt  (ra_rd_gnt),
    .ra_rd_pair (ra_rd_pair),
    .ra_rd_addr (ra_rd_addr),
    .ra_rd_data (ra_rd_data),
    .caw_valid  (caw_valid),
    .caw_ready  (caw_ready),
    .caw_beat   (caw_beat),
    .caw_slot   (caw_slot),
    .caw_data   (caw_data),
    .busy       (interp_busy),
    .fetch_busy (fetch_busy)
  );

  // ------------------------------------------------------------ ring store
  zclp_ring_store u_ring_store (
    .clk            (ring_clk),
    .rst            (rst),
    .rp_valid       (rp_valid),
    .rp_ref         (rp_ref),
    .rp_beat        (rp_beat),
    .rs_rd_data     (rs_rd_data),
    .pos_wr_req     (pos_wr_req),
    .pos_wr_gnt     (pos_wr_gnt),
    .pos_wr_addr    (pos_wr_addr),
    .pos_wr_xyzw    (pos_wr_xyzw),
    .pos_wr_outcode (pos_wr_outcode),
    .pos_rd_req     (pos_rd_req),
    .pos_rd_gnt     (pos_rd_gnt),
    .pos_rd_addr    (pos_rd_addr),
    .pos_rd_xyzw    (pos_rd_xyzw),
    .attr_wr_req    (attr_wr_req),
    .attr_wr_gnt    (attr_wr_gnt),
    .attr_wr_pair   (attr_wr_pair),
    .attr_wr_addr   (attr_wr_addr),
    .attr_wr_data   (attr_wr_data),
    .ra_rd_req      (ra_rd_req),
    .ra_rd_gnt      (ra_rd_gnt),
    .ra_rd_pair     (ra_rd_pair),
    .ra_rd_addr     (ra_rd_addr),
    .ra_rd_data     (ra_rd_data),
    .busy           (ring_busy)
  );

  // ------------------------------------------------------------ clip store
  zclp_clip_store u_clip_store (
    .clk         (clk),
    .gclk        (cstore_clk),
    .rst         (rst),
    .rp_valid    (rp_valid),
    .rp_ref      (rp_ref),
    .rp_beat     (rp_beat),
    .cs_rd_data  (cs_rd_data),
    .cpw_valid   (cpw_valid),
    .cpw_ready   (cpw_ready),
    .cpw_slot    (cpw_slot),
    .cpw_data    (cpw_data),
    .caw_valid   (caw_valid),
    .caw_ready   (caw_ready),
    .caw_beat    (caw_beat),
    .caw_slot    (caw_slot),
    .caw_data    (caw_data),
    .done_ptr    (cs_done_ptr),
    .busy        (cstore_busy)
  );

  // ------------------------------------------------------------- read port
  zclp_read_port u_read_port (
    .clk           (clk),
    .gclk          (read_clk),
    .rst           (rst),
    .rst_hs        (rst_hs),
    .rd_valid      (rd_valid),
    .rd_ref        (rd_ref),
    .rd_beat       (rd_beat),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rp_valid      (rp_valid),
    .rp_ref        (rp_ref),
    .rp_beat       (rp_beat),
    .rs_rd_data    (rs_rd_data),
    .cs_rd_data    (cs_rd_data),
    .busy          (read_busy)
  );

  // ----------------------------------------------------------- output order
  zclp_order u_order (
    .clk          (clk),
    .gclk         (order_clk),
    .rst          (rst),
    .rst_hs       (rst_hs),
    .ord_valid    (ord_valid),
    .ord_ready    (ord_ready),
    .ord_kind     (ord_kind),
    .ord_idx0     (ord_idx0),
    .ord_idx1     (ord_idx1),
    .ord_idx2     (ord_idx2),
    .ord_free     (ord_free),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_count    (res_count),
    .res_refs     (res_refs),
    .res_slot_end (res_slot_end),
    .done_ptr     (cs_done_ptr),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_ref0     (tri_ref0),
    .tri_ref1     (tri_ref1),
    .tri_ref2     (tri_ref2),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_nout     (ret_nout),
    .ret_free     (ret_free),
    .ret_nslots   (ret_nslots),
    .busy         (order_busy)
  );

  // ----------------------------------------------------------------- retire
  zclp_retire u_retire (
    .clk             (clk),
    .gclk            (order_clk),
    .rst             (rst),
    .rst_hs          (rst_hs),
    .tri_done        (tri_done),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_nout        (ret_nout),
    .ret_free        (ret_free),
    .ret_nslots      (ret_nslots),
    .ring_tail       (ring_tail),
    .slot_free_valid (slot_free_valid),
    .slot_free_count (slot_free_count),
    .busy            (retire_busy)
  );

  // -------------------------------------------------------------- registers
  assign block_idle = ~(intake_busy | class_busy | clip_busy | interp_busy | order_busy | retire_busy)
                    & (ring_tail == wr_ptr);

  zclp_regs #(
    .L (L)
  ) u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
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
    .idle            (block_idle),
    .stat_clip       (stat_clip),
    .stat_slot_wait  (stat_slot_wait),
    .slots_used      (slots_used)
  );

endmodule
