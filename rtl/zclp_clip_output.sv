// ============================================================================
// zclp_clip_output.sv  Clip engine result descriptors and output stage
// ============================================================================

module zclp_clip_output (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   phase,
  input  logic [6:0]   read_free,

  // Descriptor push, in input-triangle order
  input  logic         push_valid,
  input  logic [1:0]   push_kind,
  input  logic [23:0]  push_idx,
  output logic [1:0]   desc_wptr,
  output logic [2:0]   desc_count,

  // Final polygon of a descriptor
  input  logic         fill_valid,
  input  logic [1:0]   fill_desc,
  input  logic [3:0]   fill_count,
  input  logic [17:0]  fill_tags,

  // Output ring in the polygon buffer
  input  logic         ring_set,
  input  logic [9:0]   ring_set_mask,
  output logic         ring_re,
  output logic [5:0]   ring_raddr,
  input  logic [63:0]  xy_rdata,
  input  logic [63:0]  zw_rdata,
  input  logic [63:0]  b_rdata,
  output logic         ring_pop,

  // Slot allocator
  input  logic [6:0]   slot_head,
  input  logic         walk_turn,
  output logic         commit_valid,
  output logic [3:0]   commit_count,

  // Clip position writes
  output logic         cpw_valid,
  input  logic         cpw_ready,
  output logic [5:0]   cpw_slot,
  output logic [191:0] cpw_data,

  // Interpolation jobs
  output logic         job_valid,
  input  logic         job_ready,
  output logic [5:0]   job_slot,
  output logic [7:0]   job_idx0,
  output logic [7:0]   job_idx1,
  output logic [7:0]   job_idx2,
  output logic [31:0]  job_b1,
  output logic [31:0]  job_b2,

  // Results to the output order unit
  output logic         res_valid,
  input  logic         res_ready,
  output logic [3:0]   res_count,
  output logic [80:0]  res_refs,
  output logic [6:0]   res_slot_end,

  output logic         busy
);

  // Push kinds: a clipped polygon filled in when its pass ends, an empty
  // result (kind 1), or the unclipped triangle
  localparam logic [1:0] KIND_POLY = 2'd0;
  localparam logic [1:0] KIND_ORIG = 2'd2;
  localparam logic [1:0] TAG_NEW   = 2'd3;
  localparam int         DESC_DEPTH = 4;

  // ------------------------------------------------------- descriptor queue
  logic [23:0] desc_idx     [DESC_DEPTH];
  logic [3:0]  desc_poly    [DESC_DEPTH];
  logic [17:0] desc_tags    [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] desc_decided;
  logic [1:0]  desc_rptr;
  logic        desc_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wptr    <= '0;
      desc_rptr    <= '0;
      desc_count   <= '0;
      desc_decided <= '0;
    end else begin
      desc_count <= desc_count + {2'd0, push_valid} - {2'd0, desc_pop};
      if (push_valid) begin
        desc_wptr               <= desc_wptr + 2'd1;
        desc_decided[desc_wptr] <= (push_kind != KIND_POLY);
      end
      if (fill_valid) begin
        desc_decided[fill_desc] <= 1'b1;
      end
      if (desc_pop) begin
        desc_rptr <= desc_rptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      desc_idx[desc_wptr]  <= push_idx;
      desc_poly[desc_wptr] <= (push_kind == KIND_ORIG) ? 4'd3 : 4'd0;
      desc_tags[desc_wptr] <= {12'd0, 2'd2, 2'd1, 2'd0};
    end
    if (fill_valid) begin
      desc_poly[fill_desc] <= fill_count;
      desc_tags[fill_desc] <= fill_tags;
    end
  end

  // ------------------------------------------------------------ ring state
  logic [9:0] ring_ready;
  logic [3:0] ring_rptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ready <= '0;
      ring_rptr  <= '0;
    end else begin
      if (ring_set) begin
        ring_ready <= ring_ready | ring_set_mask;
      end
      if (ring_pop) begin
        ring_ready[ring_rptr] <= 1'b0;
        ring_rptr             <= (ring_rptr == 4'd9) ? 4'd0 : ring_rptr + 4'd1;
      end
    end
  end

  assign ring_raddr = 6'd54 + {2'd0, ring_rptr};

  // ------------------------------------------------------------ walk state
  // The head descriptor is copied out and its final polygon walked once:
  // original vertices give ring references, new ones are read from the
  // output ring and sent out.
  logic        walking;
  logic        committing;
  logic        load_pending;
  logic [23:0] walk_idx;
  logic [3:0]  walk_poly;
  logic [17:0] walk_tags;
  logic [8:0]  walk_pos;
  logic [3:0]  walk_left;
  logic        walk_emit;
  logic [6:0]  slot_seq;
  logic [3:0]  new_count;
  logic [80:0] refs_q;

  logic        head_ready;
  logic        walk_start;
  logic [1:0]  walk_tag;
  logic        walk_end;
  logic        read_phase;
  logic        out_free;
  logic [7:0]  orig_idx;

  // The allocator moves slot_head in the cycle after a commit, so a walk
  // starts only once commit_valid has dropped. That cycle also hides the
  // one-cycle lag of the registered head_ready after a pop. Beside other
  // engines, a walk also waits for its turn in input order.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= (desc_count != 3'd0) & desc_decided[desc_rptr];
    end
  end

  assign walk_start = ~walking & ~committing & head_ready & ~commit_valid & walk_turn;
  assign walk_tag   = walk_tags[1:0];
  assign walk_end   = (walk_left == 4'd0);
  assign orig_idx   = walk_idx[8 * walk_tag +: 8];

  // Reads go in the phases that the vertex stream leaves free
  assign read_phase = (phase & read_free) != 7'd0;
  assign out_free   = ~cpw_valid & ~job_valid & ~load_pending;

  logic step_orig;
  logic step_new;

  always_comb begin
    step_orig = 1'b0;
    step_new  = 1'b0;
    ring_re   = 1'b0;
    ring_pop  = 1'b0;
    if (walking && !walk_end) begin
      if (walk_tag != TAG_NEW) begin
        step_orig = 1'b1;
      end else if (ring_ready[ring_rptr]) begin
        if (!walk_emit) begin
          step_new = 1'b1;
          ring_pop = 1'b1;
        end else if (read_phase && out_free) begin
          step_new = 1'b1;
          ring_pop = 1'b1;
          ring_re  = 1'b1;
        end
      end
    end
  end

  logic res_free;

  assign res_free = ~res_valid | res_ready;
  assign desc_pop = committing & res_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking      <= 1'b0;
      committing   <= 1'b0;
      load_pending <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      load_pending <= ring_re;
      commit_valid <= desc_pop;
      if (walk_start) begin
        walking <= 1'b1;
      end else if (walking && walk_end) begin
        walking    <= 1'b0;
        committing <= 1'b1;
      end else if (desc_pop) begin
        committing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_idx  <= desc_idx[desc_rptr];
      walk_poly <= desc_poly[desc_rptr];
      walk_tags <= desc_tags[desc_rptr];
      walk_left <= desc_poly[desc_rptr];
      walk_emit <= (desc_poly[desc_rptr] >= 4'd3);
      walk_pos  <= 9'd1;
      slot_seq  <= slot_head;
      new_count <= '0;
    end else if (step_orig || step_new) begin
      walk_tags <= {2'd0, walk_tags[17:2]};
      walk_pos  <= {walk_pos[7:0], 1'b0};
      walk_left <= walk_left - 4'd1;
      if (step_new && walk_emit) begin
        slot_seq  <= slot_seq + 7'd1;
        new_count <= new_count + 4'd1;
      end
    end
  end

  // One register per polygon position, written as the walk passes it
  logic [8:0] ref_q [9];

  for (genvar i = 0; i < 9; i++) begin : gen_ref
    always_ff @(posedge clk) begin
      if (walk_start) begin
        ref_q[i] <= '0;
      end else if ((step_orig || step_new) && walk_pos[i] && walk_emit) begin
        ref_q[i] <= step_new ? {3'b100, slot_seq[5:0]} : {1'b0, orig_idx};
      end
    end

    assign refs_q[9 * i +: 9] = ref_q[i];
  end

  // ------------------------------------------------------- output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cpw_valid <= 1'b0;
      job_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (load_pending) begin
        cpw_valid <= 1'b1;
      end else if (cpw_ready) begin
        cpw_valid <= 1'b0;
      end
      if (load_pending) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      if (desc_pop) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_re) begin
      cpw_slot <= slot_seq[5:0];
      job_idx0 <= walk_idx[7:0];
      job_idx1 <= walk_idx[15:8];
      job_idx2 <= walk_idx[23:16];
    end
    if (load_pending) begin
      cpw_data <= {b_rdata, zw_rdata, xy_rdata};
    end
    if (desc_pop) begin
      commit_count <= new_count;
      res_count    <= walk_emit ? walk_poly : 4'd0;
      res_refs     <= refs_q;
      res_slot_end <= slot_seq;
    end
  end

  // A vertex is loaded only when both transfers are done, so the job shares
  // the slot and weights held for the position write
  assign job_slot = cpw_slot;
  assign job_b1   = cpw_data[159:128];
  assign job_b2   = cpw_data[191:160];

  assign busy = (desc_count != 3'd0) | walking | committing | load_pending
              | cpw_valid | job_valid | res_valid | commit_valid;

endmodule
