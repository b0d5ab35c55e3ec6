// ============================================================================
// zclp_clip_share.sv  Triangle turns and shared ports of parallel clip engines
// ============================================================================

module zclp_clip_share #(
  parameter int ENGINES = 2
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
  output logic [ENGINES-1:0]         eng_commit_turn,
  input  logic [ENGINES-1:0]         eng_commit_valid,
  input  logic [ENGINES-1:0][3:0]    eng_commit_count,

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
  always_comb begin
    commit_valid = 1'b0;
    commit_count = '0;
    cpw_valid    = 1'b0;
    cpw_slot     = '0;
    cpw_data     = '0;
    job_valid    = 1'b0;
    job_slot     = '0;
    job_idx0     = '0;
    job_idx1     = '0;
    job_idx2     = '0;
    job_b1       = '0;
    job_b2       = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (commit_owner[e]) begin
        commit_valid = eng_commit_valid[e];
        commit_count = eng_commit_count[e];
        cpw_valid    = eng_cpw_valid[e];
        cpw_slot     = eng_cpw_slot[e];
        cpw_data     = eng_cpw_data[e];
        job_valid    = eng_job_valid[e];
        job_slot     = eng_job_slot[e];
        job_idx0     = eng_job_idx0[e];
        job_idx1     = eng_job_idx1[e];
        job_idx2     = eng_job_idx2[e];
        job_b1       = eng_job_b1[e];
        job_b2       = eng_job_b2[e];
      end
    end
  end

  assign eng_cpw_ready = {ENGINES{cpw_ready}} & commit_owner;
  assign eng_job_ready = {ENGINES{job_ready}} & commit_owner;

  // ------------------------------------------------------------ result turn
  logic [ENGINES-1:0] res_turn;

  always_comb begin
    res_valid    = 1'b0;
    res_count    = '0;
    res_refs     = '0;
    res_slot_end = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (res_turn[e]) begin
        res_valid    = eng_res_valid[e];
        res_count    = eng_res_count[e];
        res_refs     = eng_res_refs[e];
        res_slot_end = eng_res_slot_end[e];
      end
    end
  end

  assign eng_res_ready = {ENGINES{res_ready}} & res_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_turn <= ENGINES'(1);
    end else if (res_valid && res_ready) begin
      res_turn <= rotate(res_turn);
    end
  end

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

  assign busy = |eng_busy;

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
