// ============================================================================
// zclp_clip_share.sv  Triangle turns and shared ports of parallel clip engines
// ============================================================================

module zclp_clip_share #(
  parameter int ENGINES   = 2,
  parameter int JOB_DEPTH = 16,
  parameter int RES_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // Triangles from the classifier
  input  logic                       in_valid,
  output logic                       in_ready,
  output logic [ENGINES-1:0]         eng_in_valid,
  input  logic [ENGINES-1:0]         eng_in_ready,

  // Ring position reads
  output logic                       pos_rd_req,
  input  logic                       pos_rd_gnt,
  output logic [7:0]                 pos_rd_addr,
  input  logic [ENGINES-1:0]         eng_pos_rd_req,
  output logic [ENGINES-1:0]         eng_pos_rd_gnt,
  input  logic [ENGINES-1:0][7:0]    eng_pos_rd_addr,

  // Slot allocator
  output logic                       commit_valid,
  output logic [3:0]                 commit_count,
  output logic                       spare_valid,
  output logic [5:0]                 spare_count,
  output logic [ENGINES-1:0]         eng_commit_turn,
  input  logic [ENGINES-1:0]         eng_commit_valid,
  input  logic [ENGINES-1:0][3:0]    eng_commit_count,
  input  logic [ENGINES-1:0]         eng_spare_valid,
  input  logic [ENGINES-1:0][4:0]    eng_spare_count,

  // Clip position writes
  output logic                       cpw_valid,
  input  logic                       cpw_ready,
  output logic [5:0]                 cpw_slot,
  output logic [191:0]               cpw_data,
  input  logic [ENGINES-1:0]         eng_cpw_valid,
  output logic [ENGINES-1:0]         eng_cpw_ready,
  input  logic [ENGINES-1:0][5:0]    eng_cpw_slot,
  input  logic [ENGINES-1:0][191:0]  eng_cpw_data,

  // Interpolation jobs
  output logic                       job_valid,
  input  logic                       job_ready,
  output logic [5:0]                 job_slot,
  output logic [7:0]                 job_idx0,
  output logic [7:0]                 job_idx1,
  output logic [7:0]                 job_idx2,
  output logic [31:0]                job_b1,
  output logic [31:0]                job_b2,
  input  logic [ENGINES-1:0]         eng_job_valid,
  output logic [ENGINES-1:0]         eng_job_ready,
  input  logic [ENGINES-1:0][5:0]    eng_job_slot,
  input  logic [ENGINES-1:0][7:0]    eng_job_idx0,
  input  logic [ENGINES-1:0][7:0]    eng_job_idx1,
  input  logic [ENGINES-1:0][7:0]    eng_job_idx2,
  input  logic [ENGINES-1:0][31:0]   eng_job_b1,
  input  logic [ENGINES-1:0][31:0]   eng_job_b2,

  // Results to the output order unit
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [3:0]                 res_count,
  output logic [80:0]                res_refs,
  output logic [6:0]                 res_slot_end,
  input  logic [ENGINES-1:0]         eng_res_valid,
  output logic [ENGINES-1:0]         eng_res_ready,
  input  logic [ENGINES-1:0][3:0]    eng_res_count,
  input  logic [ENGINES-1:0][80:0]   eng_res_refs,
  input  logic [ENGINES-1:0][6:0]    eng_res_slot_end,

  input  logic [ENGINES-1:0]         eng_busy,
  output logic                       busy
);

  // Clipped triangle n goes to engine n mod ENGINES, and everything that
  // must stay in input order visits the engines in the same rotation. Each
  // turn is a one-hot register.
  function automatic logic [ENGINES-1:0] rotate(input logic [ENGINES-1:0] turn);
    return {turn[ENGINES-2:0], turn[ENGINES-1]};
  endfunction

  // ------------------------------------------------------------ input turn
  logic [ENGINES-1:0] in_turn;

  assign in_ready     = |(eng_in_ready & in_turn);
  assign eng_in_valid = {ENGINES{in_valid}} & in_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_turn <= ENGINES'(1);
    end else if (in_valid && in_ready) begin
      in_turn <= rotate(in_turn);
    end
  end

  // ------------------------------------------------------------ commit turn
  // The engine in turn walks its head result, takes its slots from
  // slot_head and sends its new vertices. The turn moves on once it has
  // committed and its last position write and job have been taken, so the
  // clip store and the interpolator see the slots in order and the next
  // engine reads slot_head after the allocator has moved it.
  logic [ENGINES-1:0] commit_owner;
  logic               committed;
  logic               commit_seen;
  logic               owner_sending;

  assign commit_seen   = committed | (|(eng_commit_valid & commit_owner));
  assign owner_sending = |((eng_cpw_valid | eng_job_valid) & commit_owner);

  assign eng_commit_turn = commit_owner & {ENGINES{~committed}};

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_owner <= ENGINES'(1);
      committed    <= 1'b0;
    end else if (commit_seen && !owner_sending) begin
      commit_owner <= rotate(commit_owner);
      committed    <= 1'b0;
    end else begin
      committed    <= commit_seen;
    end
  end

  // Only the engine in turn commits and sends
  logic        send_valid;
  logic [93:0] send_data;

  always_comb begin
    commit_valid = 1'b0;
    commit_count = '0;
    cpw_valid    = 1'b0;
    cpw_slot     = '0;
    cpw_data     = '0;
    send_valid   = 1'b0;
    send_data    = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (commit_owner[e]) begin
        commit_valid = eng_commit_valid[e];
        commit_count = eng_commit_count[e];
        cpw_valid    = eng_cpw_valid[e];
        cpw_slot     = eng_cpw_slot[e];
        cpw_data     = eng_cpw_data[e];
        send_valid   = eng_job_valid[e];
        send_data    = {eng_job_b2[e], eng_job_b1[e], eng_job_idx2[e], eng_job_idx1[e],
                        eng_job_idx0[e], eng_job_slot[e]};
      end
    end
  end

  assign eng_cpw_ready = {ENGINES{cpw_ready}} & commit_owner;

  // ------------------------------------------------------ spare reservation
  // Engines give back the unused part of a reservation in any order, summed
  // and registered here
  logic [5:0] spare_sum;

  always_comb begin
    spare_sum = '0;
    for (int e = 0; e < ENGINES; e++) begin
      spare_sum = spare_sum + (eng_spare_valid[e] ? 6'(eng_spare_count[e]) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= |eng_spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    spare_count <= spare_sum;
  end

  // ------------------------------------------------------------- job queue
  // Jobs wait here rather than in the engine's output stage, so a walk ends
  // and commits without waiting for the interpolator. The returned part of
  // each reservation then comes back early and more triangles can be
  // clipped at once.
  logic        job_full;
  logic [93:0] job_head;

  zclp_fifo #(
    .WIDTH (94),
    .DEPTH (JOB_DEPTH)
  ) u_job_queue (
    .clk        (clk),
    .gclk       (clk),
    .rst        (rst),
    .push       (send_valid & ~job_full),
    .push_data  (send_data),
    .pop        (job_valid & job_ready),
    .head_valid (job_valid),
    .head_data  (job_head),
    .full       (job_full),
    .count      ()
  );

  assign {job_b2, job_b1, job_idx2, job_idx1, job_idx0, job_slot} = job_head;
  assign eng_job_ready = {ENGINES{~job_full}} & commit_owner;

  // ------------------------------------------------------------ result queue
  // Results leave the engines in commit order, which is input order, and
  // wait here for their slots to be written. The engine's own result
  // register is then free again, so its next commit does not wait for the
  // interpolator either.
  logic [ENGINES-1:0] res_turn;
  logic               take_valid;
  logic [91:0]        take_data;
  logic               res_full;
  logic [91:0]        res_head;

  always_comb begin
    take_valid = 1'b0;
    take_data  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (res_turn[e]) begin
        take_valid = eng_res_valid[e];
        take_data  = {eng_res_slot_end[e], eng_res_refs[e], eng_res_count[e]};
      end
    end
  end

  assign eng_res_ready = {ENGINES{~res_full}} & res_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_turn <= ENGINES'(1);
    end else if (take_valid && !res_full) begin
      res_turn <= rotate(res_turn);
    end
  end

  zclp_fifo #(
    .WIDTH (92),
    .DEPTH (RES_DEPTH)
  ) u_res_queue (
    .clk        (clk),
    .gclk       (clk),
    .rst        (rst),
    .push       (take_valid & ~res_full),
    .push_data  (take_data),
    .pop        (res_valid & res_ready),
    .head_valid (res_valid),
    .head_data  (res_head),
    .full       (res_full),
    .count      ()
  );

  assign {res_slot_end, res_refs, res_count} = res_head;

  // -------------------------------------------------------- position reads
  // Rotating priority, the engine after the last one granted first
  logic [ENGINES-1:0] read_first;
  logic [ENGINES-1:0] read_pick;

  always_comb begin
    read_pick = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (read_first[e] && eng_pos_rd_req[(e + k) % ENGINES]) begin
          read_pick = ENGINES'(1) << ((e + k) % ENGINES);
        end
      end
    end
  end

  always_comb begin
    pos_rd_addr = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (read_pick[e]) begin
        pos_rd_addr = eng_pos_rd_addr[e];
      end
    end
  end

  assign pos_rd_req     = |eng_pos_rd_req;
  assign eng_pos_rd_gnt = {ENGINES{pos_rd_gnt}} & read_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= ENGINES'(1);
    end else if (pos_rd_req && pos_rd_gnt) begin
      read_first <= rotate(read_pick);
    end
  end

  assign busy = (|eng_busy) | job_valid | res_valid | spare_valid;

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Only the engine in turn commits or sends
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert ((eng_commit_valid & ~commit_owner) == '0);
      assert (((eng_cpw_valid | eng_job_valid) & ~commit_owner) == '0);
    end
  end
`endif

endmodule
