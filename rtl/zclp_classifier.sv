// ============================================================================
// zclp_classifier.sv  Triangle intake and outcode classification
// ============================================================================

module zclp_classifier
  import zclp_pkg::*;
(
  input  logic       clk,
  input  logic       gclk,
  input  logic       rst,
  input  logic       rst_hs,

  // Primitive pins
  input  logic       prim_valid,
  output logic       prim_ready,
  input  logic [7:0] prim_idx0,
  input  logic [7:0] prim_idx1,
  input  logic [7:0] prim_idx2,
  input  logic [8:0] prim_free,

  input  logic [8:0] wr_ptr,
  input  logic [5:0] plane_en,

  // Outcode table
  output logic [7:0] oc_raddr0,
  output logic [7:0] oc_raddr1,
  output logic [7:0] oc_raddr2,
  input  logic [6:0] oc_rdata0,
  input  logic [6:0] oc_rdata1,
  input  logic [6:0] oc_rdata2,

  // Output order queue
  output logic       ord_valid,
  input  logic       ord_ready,
  output logic [1:0] ord_kind,
  output logic [7:0] ord_idx0,
  output logic [7:0] ord_idx1,
  output logic [7:0] ord_idx2,
  output logic [8:0] ord_free,

  // Clip engine
  output logic       clip_valid,
  input  logic       clip_ready,
  input  logic       slot_ready,
  output logic [7:0] clip_idx0,
  output logic [7:0] clip_idx1,
  output logic [7:0] clip_idx2,
  output logic [5:0] clip_planes,

  output logic       stat_clip,
  output logic       stat_slot_wait,
  output logic       busy
);

  // ------------------------------------------------------------ skid buffer
  logic        head_valid;
  logic        head_ready;
  logic [32:0] head_data;
  logic        skid_busy;

  zclp_skid #(
    .WIDTH (33),
    .DEPTH (1)
  ) u_skid (
    .clk       (clk),
    .gclk      (gclk),
    .rst       (rst),
    .rst_hs    (rst_hs),
    .allow     (1'b1),
    .in_valid  (prim_valid),
    .in_ready  (prim_ready),
    .in_data   ({prim_free, prim_idx2, prim_idx1, prim_idx0}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data),
    .busy      (skid_busy)
  );

  logic [7:0] head_idx0;
  logic [7:0] head_idx1;
  logic [7:0] head_idx2;
  logic [8:0] head_free;

  assign head_idx0 = head_data[7:0];
  assign head_idx1 = head_data[15:8];
  assign head_idx2 = head_data[23:16];
  assign head_free = head_data[32:24];

  // ------------------------------------------------------------ written check
  // The written entries form the circular window [ctail, wr_ptr), so an
  // index is tested with two compares against the window ends and needs no
  // subtraction. The freed range is tested against a registered written
  // count that trails wr_ptr by one cycle, which can only delay a triangle.
  logic [8:0] ctail;
  logic [8:0] written;
  logic [8:0] span_now;
  logic [8:0] span_next;
  logic [7:0] win_lo;
  logic [7:0] win_hi;
  logic       win_full;
  logic       win_flat;
  logic       head_ok;

  assign win_lo   = ctail[7:0];
  assign win_hi   = wr_ptr[7:0];
  assign win_full = (win_lo == win_hi) & (ctail[8] != wr_ptr[8]);
  assign win_flat = (win_lo <= win_hi);

  function automatic logic in_window(input logic [7:0] index, input logic [7:0] lo,
                                     input logic [7:0] hi, input logic flat, input logic full);
    logic above;
    logic below;
    above = (index >= lo);
    below = (index < hi);
    in_window = full | (flat ? (above & below) : (above | below));
  endfunction

  assign head_ok = in_window(head_idx0, win_lo, win_hi, win_flat, win_full)
                 & in_window(head_idx1, win_lo, win_hi, win_flat, win_full)
                 & in_window(head_idx2, win_lo, win_hi, win_flat, win_full)
                 & (head_free <= written);

  // ------------------------------------------------------------ stage 1
  // Holds a triangle that passed the written check and reads its outcodes
  // from registered indices, which keeps the wide read-address fanout off
  // the skid buffer output.
  logic       s1_valid;
  logic       s1_go;
  logic       s1_load;
  logic [7:0] s1_idx0;
  logic [7:0] s1_idx1;
  logic [7:0] s1_idx2;
  logic [8:0] s1_free;

  logic       s2_valid;
  logic       s2_go;
  logic       s2_load;

  assign s1_load    = ~s1_valid | s1_go;
  assign head_ready = head_valid & head_ok & s1_load;

  // Both written counts are formed ahead of the late head_ready select
  assign span_now  = wr_ptr - ctail;
  assign span_next = span_now - head_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      ctail    <= 9'd0;
      written  <= 9'd0;
    end else begin
      if (head_ready) begin
        s1_valid <= 1'b1;
        ctail    <= ctail + head_free;
      end else if (s1_go) begin
        s1_valid <= 1'b0;
      end
      written <= head_ready ? span_next : span_now;
    end
  end

  // Loads whenever the head is present and stage 1 can take it, and s1_valid
  // alone tells whether the copy is a checked triangle.
  always_ff @(posedge gclk) begin
    if (head_valid && s1_load) begin
      s1_idx0 <= head_idx0;
      s1_idx1 <= head_idx1;
      s1_idx2 <= head_idx2;
      s1_free <= head_free;
    end
  end

  assign oc_raddr0 = s1_idx0;
  assign oc_raddr1 = s1_idx1;
  assign oc_raddr2 = s1_idx2;

  // ------------------------------------------------------------ classify
  // The decision is made on the table output, so stage 2 holds only the kind
  // and its stall logic starts from flops.
  logic [6:0] mask;
  logic [6:0] m0;
  logic [6:0] m1;
  logic [6:0] m2;
  logic [5:0] oc_and;
  logic [6:0] oc_or;
  logic [1:0] kind;

  assign mask   = {1'b1, plane_en};
  assign m0     = oc_rdata0 & mask;
  assign m1     = oc_rdata1 & mask;
  assign m2     = oc_rdata2 & mask;
  assign oc_and = m0[5:0] & m1[5:0] & m2[5:0];
  assign oc_or  = m0 | m1 | m2;

  always_comb begin
    if (oc_or[OUTCODE_NONFINITE] || (oc_and != 6'd0)) begin
      kind = KIND_CULL;
    end else if (oc_or[5:0] == 6'd0) begin
      kind = KIND_PASS;
    end else begin
      kind = KIND_CLIP;
    end
  end

  // ------------------------------------------------------------ stage 2
  logic [1:0] s2_kind;
  logic [5:0] s2_planes;
  logic [7:0] s2_idx0;
  logic [7:0] s2_idx1;
  logic [7:0] s2_idx2;
  logic [8:0] s2_free;
  logic       is_clip;

  assign s2_load = ~s2_valid | s2_go;
  assign s1_go   = s1_valid & s2_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_go) begin
      s2_kind   <= kind;
      s2_planes <= oc_or[5:0];
      s2_idx0   <= s1_idx0;
      s2_idx1   <= s1_idx1;
      s2_idx2   <= s1_idx2;
      s2_free   <= s1_free;
    end
  end

  assign is_clip = (s2_kind == KIND_CLIP);

  // A clipped triangle enters the order queue and the clip engine together
  assign s2_go      = s2_valid & ord_ready & (~is_clip | clip_ready);
  assign ord_valid  = s2_valid & (~is_clip | clip_ready);
  assign clip_valid = s2_valid & is_clip & ord_ready;

  assign ord_kind = s2_kind;
  assign ord_idx0 = s2_idx0;
  assign ord_idx1 = s2_idx1;
  assign ord_idx2 = s2_idx2;
  assign ord_free = s2_free;

  assign clip_idx0   = s2_idx0;
  assign clip_idx1   = s2_idx1;
  assign clip_idx2   = s2_idx2;
  assign clip_planes = s2_planes;

  assign stat_clip      = clip_valid & clip_ready;
  assign stat_slot_wait = s2_valid & is_clip & ~slot_ready;

  assign busy = skid_busy | s1_valid | s2_valid;

endmodule
