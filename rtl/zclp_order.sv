// ============================================================================
// zclp_order.sv  In-order triangle output and fan expansion
// ============================================================================

module zclp_order
  import zclp_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        rst_hs,

  // Classified triangles
  input  logic        ord_valid,
  output logic        ord_ready,
  input  logic [1:0]  ord_kind,
  input  logic [7:0]  ord_idx0,
  input  logic [7:0]  ord_idx1,
  input  logic [7:0]  ord_idx2,
  input  logic [8:0]  ord_free,

  // Clip results
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [3:0]  res_count,
  input  logic [80:0] res_refs,
  input  logic [6:0]  res_slot_end,
  input  logic [6:0]  done_ptr,

  // Triangle pins
  output logic        tri_valid,
  input  logic        tri_ready,
  output logic [8:0]  tri_ref0,
  output logic [8:0]  tri_ref1,
  output logic [8:0]  tri_ref2,

  // Retire entries
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [2:0]  ret_nout,
  output logic [8:0]  ret_free,
  output logic [3:0]  ret_nslots,

  output logic        busy
);

  // ------------------------------------------------------------ order queue
  // Fifteen queued entries and a head register, so the head decision starts
  // from flops.
  logic        q_valid;
  logic        q_pop;
  logic [34:0] q_data;
  logic        q_full;
  logic [3:0]  q_count;
  logic        h_valid;
  logic        h_done;
  logic [34:0] h_data;

  zclp_fifo #(
    .WIDTH (35),
    .DEPTH (15)
  ) u_queue (
    .clk        (clk),
    .gclk       (gclk),
    .rst        (rst),
    .push       (ord_valid & ord_ready),
    .push_data  ({ord_free, ord_idx2, ord_idx1, ord_idx0, ord_kind}),
    .pop        (q_pop),
    .head_valid (q_valid),
    .head_data  (q_data),
    .full       (q_full),
    .count      (q_count)
  );

  assign ord_ready = ~q_full;
  assign q_pop     = q_valid & (~h_valid | h_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else if (~h_valid | h_done) begin
      h_valid <= q_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (q_pop) begin
      h_data <= q_data;
    end
  end

  logic [1:0] h_kind;
  logic [8:0] h_ref0;
  logic [8:0] h_ref1;
  logic [8:0] h_ref2;
  logic [8:0] h_free;

  assign h_kind = h_data[1:0];
  assign h_ref0 = {1'b0, h_data[9:2]};
  assign h_ref1 = {1'b0, h_data[17:10]};
  assign h_ref2 = {1'b0, h_data[25:18]};
  assign h_free = h_data[34:26];

  // ------------------------------------------------------------ output skid
  // Two entries. The next output of the head triangle is written into the
  // free entry whenever there is one, so only the pointer waits for the late
  // push decision.
  logic        skid_push;
  logic [27:0] skid_push_data;
  logic        skid_pop;
  logic [27:0] skid_mem [2];
  logic        skid_wr;
  logic        skid_rd;
  logic [1:0]  skid_count;
  logic        skid_valid;
  logic        skid_full;
  logic [27:0] skid_data;

  assign skid_valid = (skid_count != 2'd0);
  assign skid_full  = skid_count[1];
  assign skid_data  = skid_mem[skid_rd];

  always_ff @(posedge gclk) begin
    if (h_valid && !skid_full) begin
      skid_mem[skid_wr] <= skid_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr    <= 1'b0;
      skid_rd    <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_wr <= ~skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= ~skid_rd;
      end
      if (skid_push != skid_pop) begin
        skid_count <= skid_push ? skid_count + 2'd1 : skid_count - 2'd1;
      end
    end
  end

  // ------------------------------------------------------------ pending retire
  // Retire entries wait here, in input order, until the last output of their
  // triangle has been accepted at the pins.
  logic        pend_push;
  logic [15:0] pend_push_data;
  logic        pend_pop;
  logic        pend_valid;
  logic [15:0] pend_data;
  logic        pend_full;
  logic [2:0]  pend_count;

  zclp_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_pend (
    .clk        (clk),
    .gclk       (gclk),
    .rst        (rst),
    .push       (pend_push),
    .push_data  (pend_push_data),
    .pop        (pend_pop),
    .head_valid (pend_valid),
    .head_data  (pend_data),
    .full       (pend_full),
    .count      (pend_count)
  );

  // ------------------------------------------------------------ head control
  logic [3:0] nslots;
  logic [6:0] slot_end;
  logic [6:0] done_lead;
  logic       res_go;
  logic [2:0] fan;
  logic       fan_last;
  logic [3:0] fan_ref1;
  logic [3:0] fan_ref2;
  logic [2:0] pend_nout;
  logic [3:0] pend_nslots;
  logic [8:0] out_ref0;
  logic [8:0] out_ref1;
  logic [8:0] out_ref2;
  logic       out_last;

  // Slots of successive clip results are contiguous, so the slot count of a
  // result is its distance from the previous end.
  assign nslots    = 4'(res_slot_end - slot_end);
  assign done_lead = done_ptr - res_slot_end;
  assign res_go    = res_valid & ~done_lead[6];
  assign fan_last  = ({1'b0, fan} == (res_count - 4'd3));
  assign fan_ref1  = 4'(fan) + 4'd1;
  assign fan_ref2  = 4'(fan) + 4'd2;

  always_comb begin
    skid_push   = 1'b0;
    pend_push   = 1'b0;
    h_done      = 1'b0;
    res_ready   = 1'b0;
    out_ref0    = h_ref0;
    out_ref1    = h_ref1;
    out_ref2    = h_ref2;
    out_last    = 1'b1;
    pend_nout   = 3'd0;
    pend_nslots = 4'd0;
    if (h_valid) begin
      case (h_kind)
        KIND_PASS: begin
          pend_nout = 3'd1;
          if (!skid_full && !pend_full) begin
            skid_push = 1'b1;
            pend_push = 1'b1;
            h_done    = 1'b1;
          end
        end
        KIND_CLIP: begin
          out_ref0    = res_refs[8:0];
          out_ref1    = res_refs[9*fan_ref1 +: 9];
          out_ref2    = res_refs[9*fan_ref2 +: 9];
          out_last    = fan_last;
          pend_nslots = nslots;
          if (res_count == 4'd0) begin
            if (res_go && !pend_full) begin
              pend_push = 1'b1;
              h_done    = 1'b1;
              res_ready = 1'b1;
            end
          end else begin
            pend_nout = 3'(res_count - 4'd2);
            if (res_go && !skid_full && (!fan_last || !pend_full)) begin
              skid_push = 1'b1;
              pend_push = fan_last;
              h_done    = fan_last;
              res_ready = fan_last;
            end
          end
        end
        default: begin
          if (!pend_full) begin
            pend_push = 1'b1;
            h_done    = 1'b1;
          end
        end
      endcase
    end
  end

  assign skid_push_data = {out_last, out_ref2, out_ref1, out_ref0};
  assign pend_push_data = {pend_nslots, h_free, pend_nout};

  always_ff @(posedge clk) begin
    if (rst) begin
      fan      <= 3'd0;
      slot_end <= 7'd0;
    end else begin
      if (res_ready) begin
        fan      <= 3'd0;
        slot_end <= res_slot_end;
      end else if (skid_push && (h_kind == KIND_CLIP)) begin
        fan <= fan + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------ output register
  // tri_ready reaches only the load enable of this register and the skid pop.
  logic out_load;
  logic tri_last;
  logic accepted_last;

  assign out_load = tri_ready | ~tri_valid;
  assign skid_pop = out_load & skid_valid;

  always_ff @(posedge clk) begin
    if (rst || rst_hs) begin
      tri_valid <= 1'b0;
    end else if (out_load) begin
      tri_valid <= skid_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (skid_pop) begin
      {tri_last, tri_ref2, tri_ref1, tri_ref0} <= skid_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= tri_valid & tri_ready & tri_last;
    end
  end

  // ------------------------------------------------------------ retire push
  // Accepted last outputs not yet matched with their pending entry, at most
  // one per pending entry. The registered acceptance counts at once, so an
  // entry stays pending for three cycles and four entries keep the rate.
  logic [2:0] accept_count;
  logic       pend_has_out;
  logic       match;

  assign pend_has_out = (pend_data[2:0] != 3'd0);
  assign ret_valid    = pend_valid & (~pend_has_out | accepted_last | (accept_count != 3'd0));
  assign pend_pop     = ret_valid & ret_ready;
  assign match        = pend_pop & pend_has_out;

  assign ret_nout   = pend_data[2:0];
  assign ret_free   = pend_data[11:3];
  assign ret_nslots = pend_data[15:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count <= 3'd0;
    end else if (accepted_last != match) begin
      accept_count <= accepted_last ? accept_count + 3'd1 : accept_count - 3'd1;
    end
  end

  assign busy = q_valid | h_valid | skid_valid | tri_valid | pend_valid;

  logic unused_counts;
  assign unused_counts = ^{q_count, pend_count, done_lead[5:0]};

endmodule
