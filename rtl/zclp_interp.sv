// ============================================================================
// zclp_interp.sv  Clip-vertex attribute interpolator on L FMA lanes
// ============================================================================

module zclp_interp #(
  parameter int L = 4
) (
  input  logic         clk,
  input  logic         fetch_clk,
  input  logic         rst,

  // Jobs from the clip engine
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [5:0]   job_slot,
  input  logic [7:0]   job_idx0,
  input  logic [7:0]   job_idx1,
  input  logic [7:0]   job_idx2,
  input  logic [31:0]  job_b1,
  input  logic [31:0]  job_b2,

  // Ring attribute reads
  output logic         ra_rd_req,
  input  logic         ra_rd_gnt,
  output logic [1:0]   ra_rd_pair,
  output logic [7:0]   ra_rd_addr,
  input  logic [255:0] ra_rd_data,

  // Clip attribute writes
  output logic         caw_valid,
  input  logic         caw_ready,
  output logic [1:0]   caw_beat,
  output logic [5:0]   caw_slot,
  output logic [255:0] caw_data,

  output logic         busy,
  output logic         fetch_busy
);

  // Step p of attribute j of a vertex is FMA(a0, b0, -0), FMA(a1, b1, acc)
  // or FMA(a2, b2, acc) for p = 0, 1, 2. A slab is the 32 operations of one
  // step of one vertex, in attribute order, and the operations of all slabs
  // form one stream in which operation n runs on lane n % L. Slabs come in
  // periods of three, and every vertex takes one period.
  //
  // A partial sum is used DIST operations after it was started, which must
  // cover the L * (FMA_LATENCY + 1) operations in flight. With DIST = 32 a
  // period holds steps 0, 1, 2 of its own vertex. When that is too short,
  // a period holds step 0 of its vertex, step 2 of the vertex before and
  // step 1 of its vertex, so that DIST = 64. Either way the partial sum of
  // operation n is read by operation n + DIST on lane (n + DIST) % L.
  localparam int  LAT       = zclp_pkg::FMA_LATENCY;
  localparam bit  SKEW      = (L * (LAT + 1) > 32);
  localparam int  DIST      = SKEW ? 64 : 32;
  localparam int  LB        = (L > 1) ? $clog2(L) : 1;
  localparam int  ACC_DEPTH = (DIST + L - 1) / L;
  localparam int  ACC_SHIFT = DIST % L;

  // Step of each slab of a period, and whether it serves the period before
  function automatic logic [1:0] slab_step(input logic [1:0] slot);
    if (!SKEW) begin
      return slot;
    end
    return (slot == 2'd0) ? 2'd0 : ((slot == 2'd1) ? 2'd2 : 2'd1);
  endfunction

  function automatic logic slab_back(input logic [1:0] slot);
    return SKEW & (slot == 2'd1);
  endfunction

  // Place of a bank's slab in the period sequence, for the fetch order
  function automatic logic [2:0] bank_place(input int bank);
    if (!SKEW) begin
      return 3'(bank);
    end
    return 3'(2 * bank);
  endfunction

  // -------------------------------------------------------------- job queue
  localparam int JOBS = 4;

  logic [5:0]       job_slot_q [JOBS];
  logic [2:0][7:0]  job_idx_q [JOBS];
  logic [31:0]      job_b1_q [JOBS];
  logic [31:0]      job_b2_q [JOBS];
  logic [31:0]      job_b0_q [JOBS];
  logic [JOBS-1:0]  job_chain_q;
  logic [JOBS-1:0]  job_b0_ok;

  // Pointers carry a wrap bit
  logic [2:0] job_head;
  logic [2:0] job_tail;
  logic [2:0] job_count;
  logic [2:0] weight_ptr;
  logic [2:0] jobs_open;
  logic       job_take;
  logic       job_pop;
  logic       job_finish;

  assign job_count = job_tail - job_head;
  assign job_ready = (job_count != 3'(JOBS));
  assign job_take  = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_slot_q[job_tail[1:0]]  <= job_slot;
      job_idx_q[job_tail[1:0]]   <= {job_idx2, job_idx1, job_idx0};
      job_b1_q[job_tail[1:0]]    <= job_b1;
      job_b2_q[job_tail[1:0]]    <= job_b2;
      // Operands left by the job before may be reused only while that job
      // is still here, since its triangle then still holds the ring entries
      job_chain_q[job_tail[1:0]] <= (jobs_open != 3'd0);
    end
  end

  // ----------------------------------------------------------- weight b0
  // Three pointers: next u to issue, next b0 step to issue, next b0 to land
  logic [2:0]  weight_u_ptr;
  logic [2:0]  weight_b_ptr;
  logic        weight_u_take;
  logic        weight_b_take;
  logic        weight_done;
  logic [31:0] weight_b0;

  zclp_interp_weight u_weight (
    .clk     (clk),
    .rst     (rst),
    .u_valid (weight_u_ptr != job_tail),
    .u_b1    (job_b1_q[weight_u_ptr[1:0]]),
    .u_take  (weight_u_take),
    .b0_b2   (job_b2_q[weight_b_ptr[1:0]]),
    .b0_take (weight_b_take),
    .done    (weight_done),
    .b0      (weight_b0)
  );

  always_ff @(posedge clk) begin
    if (weight_done) begin
      job_b0_q[weight_ptr[1:0]] <= weight_b0;
    end
  end

  // ---------------------------------------------------------- operand fetch
  // Bank x is fetched for the vertex reading it and for the one after it
  logic [2:0]       bank_job [3];
  logic [2:0]       bank_user [3];
  logic [2:0]       bank_ahead [3];
  logic [2:0]       fetch_valid;
  logic [2:0][7:0]  fetch_idx;
  logic [2:0]       fetch_chain;
  logic [2:0][4:0]  fetch_key;
  logic [2:0]       fetch_done;
  logic [2:0]       bank_used;
  logic             use_valid;
  logic [3:0]       use_entry;
  logic [11:0]      entry_ready;
  logic [3:0]       read_entry;
  logic [3:0]       read_second;
  logic [2:0]       read_split;
  logic [255:0]     read_words;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      bank_ahead[x]  = bank_job[x] - bank_user[x];
      fetch_valid[x] = (bank_job[x] != job_tail) & (bank_ahead[x] <= 3'd1);
      fetch_idx[x]   = job_idx_q[bank_job[x][1:0]][x];
      fetch_chain[x] = job_chain_q[bank_job[x][1:0]];
      fetch_key[x]   = 5'(3 * 3'(bank_job[x] - job_head)) + 5'(bank_place(x));
    end
  end

  zclp_interp_fetch u_fetch (
    .clk         (clk),
    .gclk        (fetch_clk),
    .rst         (rst),
    .fetch_valid (fetch_valid),
    .fetch_idx   (fetch_idx),
    .fetch_chain (fetch_chain),
    .fetch_key   (fetch_key),
    .fetch_done  (fetch_done),
    .use_valid   (use_valid),
    .use_entry   (use_entry),
    .entry_ready (entry_ready),
    .read_entry  (read_entry),
    .read_second (read_second),
    .read_split  (read_split),
    .read_words  (read_words),
    .ra_rd_req   (ra_rd_req),
    .ra_rd_gnt   (ra_rd_gnt),
    .ra_rd_pair  (ra_rd_pair),
    .ra_rd_addr  (ra_rd_addr),
    .ra_rd_data  (ra_rd_data),
    .busy        (fetch_busy)
  );

  // ------------------------------------------------------------ issue window
  // The window covers lanes issue_lane to L - 1. Its operations continue
  // slab A at issue_op and may run on into the first beat of slab B.
  logic [LB-1:0] issue_lane;
  logic [1:0]    issue_slot;
  logic [4:0]    issue_op;
  logic          period_set;
  logic [2:0]    cur_job;
  logic          cur_valid;
  logic [2:0]    prev_job;
  logic          prev_valid;
  logic [2:0]    next_job;

  logic [5:0]    issue_span;
  logic [5:0]    issue_left;
  logic          window_end;
  logic          next_exists;

  logic          a_valid;
  logic [2:0]    a_job;
  logic [1:0]    a_step;
  logic          b_new;
  logic [1:0]    b_slot;
  logic          b_valid;
  logic          b_allowed;
  logic [2:0]    b_job;
  logic [1:0]    b_step;

  logic [L-1:0]  lane_a;
  logic [L-1:0]  lane_b;
  logic [5:0]    lane_pos [L];
  logic [4:0]    lane_op [L];

  logic          need_second;
  logic          use_hit;
  logic          beat_a;
  logic [1:0]    beat_new;
  logic          a_ready;
  logic          b_ready;
  logic          out_room;
  logic          go_cur;
  logic          go_next;

  logic [3:0]    out_busy;

  assign issue_span  = 6'(L) - 6'(issue_lane);
  assign issue_left  = 6'd32 - 6'(issue_op);
  assign window_end  = (issue_span >= issue_left);
  assign next_exists = (next_job != job_tail);

  // A period starts when its first operation issues. Its vertex is the next
  // job; without one it stays empty while a vertex before still needs its
  // step-2 slab, whose distance the empty slabs keep.
  always_comb begin
    a_step = slab_step(issue_slot);
    if (!period_set) begin
      a_valid = next_exists;
      a_job   = next_job;
    end else if (slab_back(issue_slot)) begin
      a_valid = prev_valid;
      a_job   = prev_job;
    end else begin
      a_valid = cur_valid;
      a_job   = cur_job;
    end

    b_new  = (issue_slot == 2'd2);
    b_slot = b_new ? 2'd0 : issue_slot + 2'd1;
    b_step = slab_step(b_slot);
    if (b_new) begin
      b_valid   = next_exists;
      b_job     = next_job;
      b_allowed = next_exists | (SKEW & cur_valid);
    end else if (slab_back(b_slot)) begin
      b_valid   = prev_valid;
      b_job     = prev_job;
      b_allowed = 1'b1;
    end else if (period_set) begin
      b_valid   = cur_valid;
      b_job     = cur_job;
      b_allowed = 1'b1;
    end else begin
      b_valid   = a_valid;
      b_job     = a_job;
      b_allowed = 1'b1;
    end
  end

  always_comb begin
    need_second = 1'b0;
    use_hit     = 1'b0;
    use_entry   = '0;
    beat_a      = 1'b0;
    beat_new    = '0;
    for (int m = 0; m < L; m++) begin
      lane_pos[m] = 6'(issue_op) + 6'(m) - 6'(issue_lane);
      lane_a[m]   = (LB'(m) >= issue_lane) & (lane_pos[m] < 6'd32);
      lane_b[m]   = (LB'(m) >= issue_lane) & (lane_pos[m] >= 6'd32);
      lane_op[m]  = lane_pos[m][4:0];
      if (lane_a[m] && lane_op[m][4:3] != issue_op[4:3]) begin
        need_second = 1'b1;
      end
      // The operation on word 7 is the last reader of its entry
      if (lane_a[m] && lane_op[m][2:0] == 3'd7) begin
        use_hit   = 1'b1;
        use_entry = {a_step, lane_op[m][4:3]};
      end
      // A step-2 operation on word 0 opens an output beat
      if (lane_a[m] && lane_op[m][2:0] == 3'd0) begin
        beat_a   = 1'b1;
        beat_new = lane_op[m][4:3];
      end
    end
  end

  assign read_entry  = {a_step, issue_op[4:3]};
  assign read_second = (issue_op[4:3] == 2'd3) ? {b_step, 2'd0} : read_entry + 4'd1;
  assign read_split  = issue_op[2:0];
  assign use_valid   = use_hit & a_valid & go_cur;

  // Slab A: operands, b0 for step 0 and room for a new output beat
  assign out_room = ~(a_valid & (a_step == 2'd2) & beat_a) | ~out_busy[beat_new];
  assign a_ready  = (period_set | next_exists | (SKEW & prev_valid))
                  & (~a_valid
                     | (entry_ready[read_entry]
                        & (~need_second | entry_ready[read_second])
                        & ((a_step != 2'd0) | job_b0_ok[a_job[1:0]])
                        & out_room));

  // Slab B: its first beat only, which on step 2 opens output beat 0
  assign b_ready = b_allowed
                 & (~b_valid
                    | (entry_ready[{b_step, 2'd0}]
                       & ((b_step != 2'd0) | job_b0_ok[b_job[1:0]])
                       & ((b_step != 2'd2) | ~out_busy[0])));

  assign go_cur  = a_ready;
  assign go_next = go_cur & (|lane_b) & b_ready;
  assign job_pop = go_cur & window_end & a_valid & (a_step == 2'd2);

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      bank_used[x] = go_cur & window_end & a_valid & (a_step == 2'(x));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_lane <= '0;
      issue_slot <= '0;
      issue_op   <= '0;
      period_set <= 1'b0;
      cur_valid  <= 1'b0;
      prev_valid <= 1'b0;
      next_job   <= '0;
    end else if (go_cur) begin
      if (!window_end) begin
        issue_lane <= '0;
        issue_op   <= issue_op + 5'(issue_span);
      end else if (go_next) begin
        issue_lane <= '0;
        issue_slot <= b_slot;
        issue_op   <= 5'(issue_op + 6'(issue_span) - 6'd32);
      end else begin
        issue_lane <= (issue_span == issue_left) ? '0 : issue_lane + LB'(issue_left);
        issue_slot <= b_slot;
        issue_op   <= '0;
      end

      // Open the period of slab A
      if (!period_set) begin
        period_set <= 1'b1;
        cur_valid  <= a_valid;
        cur_job    <= a_job;
        if (a_valid) begin
          next_job <= next_job + 3'd1;
        end
      end

      // Move into the next period, opening it when slab B issues
      if (window_end && b_new) begin
        prev_valid <= cur_valid;
        prev_job   <= cur_job;
        period_set <= go_next;
        if (go_next) begin
          cur_valid <= b_valid;
          cur_job   <= b_job;
          if (b_valid) begin
            next_job <= next_job + 3'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------ lanes
  logic [L-1:0] lane_issue;
  logic [31:0]  lane_a_data [L];
  logic [31:0]  lane_b_data [L];
  logic [L-1:0] lane_acc;
  logic [5:0]   lane_tag [L];
  logic [L-1:0] res_valid;
  logic [31:0]  res_data [L];
  logic [5:0]   res_tag [L];

  function automatic logic [31:0] step_weight(input logic [1:0] step, input logic [1:0] entry);
    case (step)
      2'd0:    return job_b0_q[entry];
      2'd1:    return job_b1_q[entry];
      default: return job_b2_q[entry];
    endcase
  endfunction

  logic [31:0] a_weight;
  logic [31:0] b_weight;

  assign a_weight = step_weight(a_step, a_job[1:0]);
  assign b_weight = step_weight(b_step, b_job[1:0]);

  always_comb begin
    for (int m = 0; m < L; m++) begin
      lane_issue[m]  = (go_cur & lane_a[m] & a_valid) | (go_next & lane_b[m] & b_valid);
      lane_a_data[m] = read_words[32*lane_op[m][2:0] +: 32];
      if (lane_b[m]) begin
        lane_b_data[m] = b_weight;
        lane_acc[m]    = (b_step != 2'd0);
        lane_tag[m]    = {b_step == 2'd2, 2'd0, lane_op[m][2:0]};
      end else begin
        lane_b_data[m] = a_weight;
        lane_acc[m]    = (a_step != 2'd0);
        lane_tag[m]    = {a_step == 2'd2, lane_op[m][4:3], lane_op[m][2:0]};
      end
    end
  end

  for (genvar m = 0; m < L; m++) begin : g_lane
    localparam int SOURCE = (m + L - ACC_SHIFT) % L;

    zclp_interp_lane #(
      .ACC_DEPTH (ACC_DEPTH)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .issue_valid (lane_issue[m]),
      .issue_a     (lane_a_data[m]),
      .issue_b     (lane_b_data[m]),
      .issue_acc   (lane_acc[m]),
      .issue_tag   (lane_tag[m]),
      .acc_valid   (res_valid[SOURCE] & ~res_tag[SOURCE][5]),
      .acc_data    (res_data[SOURCE]),
      .res_valid   (res_valid[m]),
      .res_data    (res_data[m]),
      .res_tag     (res_tag[m])
    );
  end

  // ---------------------------------------------------------- output beats
  // Beat k of every vertex goes through output entry k, so entries are
  // taken and written in the same rotating order
  logic [3:0]   out_done;
  logic [5:0]   out_slot [4];
  logic [255:0] out_data [4];
  logic [1:0]   out_head;
  logic [31:0]  result_word [8];
  logic [7:0]   result_hit [4];
  logic [L-1:0] result_out;
  logic         out_take;
  logic [1:0]   out_take_beat;
  logic [1:0]   out_take_job;
  logic         caw_take;

  // Results of one cycle come from consecutive operations, so each word
  // position is written by at most one lane
  always_comb begin
    for (int m = 0; m < L; m++) begin
      result_out[m] = res_valid[m] & res_tag[m][5];
    end
    for (int j = 0; j < 8; j++) begin
      result_word[j] = '0;
      for (int m = 0; m < L; m++) begin
        result_word[j] = result_word[j] | ({32{result_out[m] & (res_tag[m][2:0] == 3'(j))}} & res_data[m]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        result_hit[k][j] = 1'b0;
        for (int m = 0; m < L; m++) begin
          result_hit[k][j] = result_hit[k][j] | (result_out[m] & (res_tag[m][5:0] == {1'b1, 2'(k), 3'(j)}));
        end
      end
    end
  end

  // A window opens at most one output beat, in slab A or at the start of B
  always_comb begin
    out_take      = 1'b0;
    out_take_beat = beat_new;
    out_take_job  = a_job[1:0];
    if (go_cur && a_valid && a_step == 2'd2 && beat_a) begin
      out_take = 1'b1;
    end else if (go_next && b_valid && b_step == 2'd2) begin
      out_take      = 1'b1;
      out_take_beat = 2'd0;
      out_take_job  = b_job[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (result_hit[k][j]) begin
          out_data[k][32*j +: 32] <= result_word[j];
        end
      end
    end
    if (out_take) begin
      out_slot[out_take_beat] <= job_slot_q[out_take_job];
    end
  end

  assign caw_take = caw_valid & caw_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= '0;
      out_done <= '0;
      out_head <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (out_take && out_take_beat == 2'(k)) begin
          out_busy[k] <= 1'b1;
        end else if (caw_take && out_head == 2'(k)) begin
          out_busy[k] <= 1'b0;
        end
        // Word 7 is the last result of a beat
        if (result_hit[k][7]) begin
          out_done[k] <= 1'b1;
        end else if (caw_take && out_head == 2'(k)) begin
          out_done[k] <= 1'b0;
        end
      end
      if (caw_take) begin
        out_head <= out_head + 2'd1;
      end
    end
  end

  assign caw_valid  = out_done[out_head];
  assign caw_beat   = out_head;
  assign caw_slot   = out_slot[out_head];
  assign caw_data   = out_data[out_head];
  assign job_finish = caw_take & (out_head == 2'd3);

  // -------------------------------------------------------- queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      job_head   <= '0;
      job_tail   <= '0;
      weight_ptr   <= '0;
      weight_u_ptr <= '0;
      weight_b_ptr <= '0;
      jobs_open    <= '0;
      job_b0_ok  <= '0;
      for (int x = 0; x < 3; x++) begin
        bank_job[x]  <= '0;
        bank_user[x] <= '0;
      end
    end else begin
      if (job_take) begin
        job_tail <= job_tail + 3'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 3'd1;
      end
      if (weight_u_take) begin
        weight_u_ptr <= weight_u_ptr + 3'd1;
      end
      if (weight_b_take) begin
        weight_b_ptr <= weight_b_ptr + 3'd1;
      end
      if (weight_done) begin
        weight_ptr <= weight_ptr + 3'd1;
      end
      for (int x = 0; x < 3; x++) begin
        if (fetch_done[x]) begin
          bank_job[x] <= bank_job[x] + 3'd1;
        end
        if (bank_used[x]) begin
          bank_user[x] <= bank_user[x] + 3'd1;
        end
      end
      jobs_open <= jobs_open + 3'(job_take) - 3'(job_finish);
      for (int e = 0; e < JOBS; e++) begin
        if (job_take && job_tail[1:0] == 2'(e)) begin
          job_b0_ok[e] <= 1'b0;
        end else if (weight_done && weight_ptr[1:0] == 2'(e)) begin
          job_b0_ok[e] <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Vertices finish in job order
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!job_pop || a_job == job_head);
    end
  end
`endif

  // Every job stays open until its last beat is written, so this covers
  // queued jobs, outstanding reads, operations in flight and waiting beats
  assign busy = (jobs_open != 3'd0);

endmodule
