// ============================================================================
// tb_clip.sv  Clip engine bench with ring, allocator and consumer models
// ============================================================================

module tb_clip #(
  parameter int POLY_CAP = 9,
  parameter int FMA_LAT  = zclp_pkg::FMA_LATENCY,
  parameter int DIV_LAT  = zclp_pkg::DIV_LATENCY,
  parameter bit PASS_OVERLAP = 1'b0
);

  localparam int MAX_TRI = 1024;
  localparam int MAX_OUT = 4096;
  localparam int TIMEOUT = 400000;

  // ---------------------------------------------------------- clocks, reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // The engine runs on a gated copy of the clock, enabled as at the top
  // level, so that a busy flag that drops too early stalls the bench.
  logic gate_on;
  logic gclk;
  logic busy;
  logic in_valid;

  always @(negedge clk) begin
    gate_on <= rst | busy | in_valid;
  end

  assign gclk = clk & gate_on;

  // ------------------------------------------------------------ stimulus
  logic [127:0] ring     [256];
  logic [47:0]  tris     [MAX_TRI];
  logic [199:0] exp_cpw  [MAX_OUT];
  logic [95:0]  exp_job  [MAX_OUT];
  logic [103:0] exp_res  [MAX_TRI];
  logic [7:0]   exp_com  [MAX_TRI];

  int ntri;
  int ncpw;
  int njob;
  int nres;
  int p_cpw;
  int p_job;
  int p_res;
  int p_gnt;
  int measure;
  int seed;
  string dir;
  logic [31:0] guard;
  string corrupt;

  // ---------------------------------------------------------- DUT signals
  logic         in_ready;
  logic [7:0]   in_idx0;
  logic [7:0]   in_idx1;
  logic [7:0]   in_idx2;
  logic [5:0]   in_planes;
  logic         pos_rd_req;
  logic         pos_rd_gnt;
  logic [7:0]   pos_rd_addr;
  logic [127:0] pos_rd_xyzw;
  logic [6:0]   slot_head;
  logic         commit_valid;
  logic [3:0]   commit_count;
  logic         spare_valid;
  logic [4:0]   spare_count;
  logic         cpw_valid;
  logic         cpw_ready;
  logic [5:0]   cpw_slot;
  logic [191:0] cpw_data;
  logic         job_valid;
  logic         job_ready;
  logic [5:0]   job_slot;
  logic [7:0]   job_idx0;
  logic [7:0]   job_idx1;
  logic [7:0]   job_idx2;
  logic [31:0]  job_b1;
  logic [31:0]  job_b2;
  logic         res_valid;
  logic         res_ready;
  logic [3:0]   res_count;
  logic [80:0]  res_refs;
  logic [6:0]   res_slot_end;

  zclp_clip_engine #(
    .POLY_CAP     (POLY_CAP),
    .FMA_LAT      (FMA_LAT),
    .DIV_LAT      (DIV_LAT),
    .PASS_OVERLAP (PASS_OVERLAP)
  ) u_dut (
    .clk          (gclk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_idx0      (in_idx0),
    .in_idx1      (in_idx1),
    .in_idx2      (in_idx2),
    .in_planes    (in_planes),
    .guard        (guard),
    .pos_rd_req   (pos_rd_req),
    .pos_rd_gnt   (pos_rd_gnt),
    .pos_rd_addr  (pos_rd_addr),
    .pos_rd_xyzw  (pos_rd_xyzw),
    .slot_head    (slot_head),
    .commit_turn  (1'b1),
    .commit_valid (commit_valid),
    .commit_count (commit_count),
    .spare_valid  (spare_valid),
    .spare_count  (spare_count),
    .cpw_valid    (cpw_valid),
    .cpw_ready    (cpw_ready),
    .cpw_slot     (cpw_slot),
    .cpw_data     (cpw_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_slot     (job_slot),
    .job_idx0     (job_idx0),
    .job_idx1     (job_idx1),
    .job_idx2     (job_idx2),
    .job_b1       (job_b1),
    .job_b2       (job_b2),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_count    (res_count),
    .res_refs     (res_refs),
    .res_slot_end (res_slot_end),
    .busy         (busy)
  );

  // --------------------------------------------------------------- checks
  int errors = 0;
  int cycle = 0;
  int cpw_seen = 0;
  int job_seen = 0;
  int res_seen = 0;
  int com_seen = 0;
  int res_cycle [MAX_TRI];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // -------------------------------------------------------- ring positions
  // A granted read returns data in the second cycle after the grant only
  logic       gnt_ok;
  logic       rd1_valid;
  logic [7:0] rd1_addr;
  logic       rd2_valid;
  logic [7:0] rd2_addr;
  logic [127:0] noise;

  assign pos_rd_gnt  = pos_rd_req & gnt_ok;
  assign pos_rd_xyzw = rd2_valid ? ring[rd2_addr] : noise;

  always @(posedge clk) begin
    gnt_ok    <= chance(p_gnt);
    rd1_valid <= pos_rd_req & pos_rd_gnt;
    rd1_addr  <= pos_rd_addr;
    rd2_valid <= rd1_valid;
    rd2_addr  <= rd1_addr;
    noise     <= {$urandom, $urandom, $urandom, $urandom};
  end

  // ------------------------------------------------------- slot allocator
  always @(posedge clk) begin
    if (rst) begin
      slot_head <= '0;
    end else if (commit_valid) begin
      slot_head <= slot_head + 7'(commit_count);
      if (com_seen >= ntri) begin
        fail("extra commit");
      end else if (8'(commit_count) != exp_com[com_seen]) begin
        fail($sformatf("commit %0d: count %0d, expected %0d", com_seen, commit_count,
                       exp_com[com_seen]));
      end
      com_seen++;
    end
  end

  // Each accepted triangle reserves nine slots, and its spare returns and
  // its commit must give back exactly those
  int reserved = 0;

  always @(posedge clk) begin
    if (!rst) begin
      reserved = reserved + ((in_valid && in_ready) ? 9 : 0)
                          - (spare_valid ? int'(spare_count) : 0)
                          - (commit_valid ? int'(commit_count) : 0);
      if (reserved < 0) begin
        fail($sformatf("%0d slots returned beyond the reservations", -reserved));
        reserved = 0;
      end
    end
  end

  // ------------------------------------------------------------ consumers
  logic         cpw_held;
  logic [197:0] cpw_last;
  logic         job_held;
  logic [93:0]  job_last;
  logic         res_held;
  logic [91:0]  res_last;

  always @(posedge clk) begin
    if (rst) begin
      cpw_ready <= 1'b0;
      job_ready <= 1'b0;
      res_ready <= 1'b0;
      cpw_held  <= 1'b0;
      job_held  <= 1'b0;
      res_held  <= 1'b0;
    end else begin
      cycle++;

      // A pending transfer must stay valid and unchanged
      if (cpw_held && (!cpw_valid || {cpw_slot, cpw_data} != cpw_last)) begin
        fail("cpw changed while stalled");
      end
      if (job_held && (!job_valid || {job_slot, job_idx0, job_idx1, job_idx2, job_b1, job_b2} != job_last)) begin
        fail("job changed while stalled");
      end
      if (res_held && (!res_valid || {res_count, res_refs, res_slot_end} != res_last)) begin
        fail("result changed while stalled");
      end
      cpw_held <= cpw_valid & ~cpw_ready;
      job_held <= job_valid & ~job_ready;
      res_held <= res_valid & ~res_ready;
      cpw_last <= {cpw_slot, cpw_data};
      job_last <= {job_slot, job_idx0, job_idx1, job_idx2, job_b1, job_b2};
      res_last <= {res_count, res_refs, res_slot_end};

      if (cpw_valid && cpw_ready) begin
        if (cpw_seen >= ncpw) begin
          fail("extra cpw write");
        end else if ({2'b00, cpw_slot, cpw_data} != exp_cpw[cpw_seen]) begin
          fail($sformatf("cpw %0d: slot %0d data %h, expected %h", cpw_seen, cpw_slot, cpw_data,
                         exp_cpw[cpw_seen]));
        end
        cpw_seen++;
      end
      if (job_valid && job_ready) begin
        if (job_seen >= njob) begin
          fail("extra job");
        end else if ({2'b00, job_slot, job_idx0, job_idx1, job_idx2, job_b1, job_b2} != exp_job[job_seen]) begin
          fail($sformatf("job %0d: %h %h %h %h %h %h, expected %h", job_seen, job_slot, job_idx0,
                         job_idx1, job_idx2, job_b1, job_b2, exp_job[job_seen]));
        end
        job_seen++;
      end
      if (res_valid && res_ready) begin
        if (res_seen >= nres) begin
          fail("extra result");
        end else if ({4'd0, res_count, 1'b0, res_slot_end, 7'd0, res_refs} != exp_res[res_seen]) begin
          fail($sformatf("result %0d: count %0d end %0d refs %h, expected %h", res_seen, res_count,
                         res_slot_end, res_refs, exp_res[res_seen]));
        end
        res_cycle[res_seen] = cycle;
        res_seen++;
      end

      cpw_ready <= chance(p_cpw);
      job_ready <= chance(p_job);
      res_ready <= chance(p_res);
    end
  end

  // --------------------------------------------------------- triangle feed
  int tri_sent = 0;
  int gap_left = 0;
  int in_cycle [MAX_TRI];

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      gap_left <= int'(tris[0][47:32]);
    end else begin
      if (in_valid && in_ready) begin
        in_cycle[tri_sent] = cycle;
        tri_sent++;
        in_valid <= 1'b0;
        if (tri_sent < ntri) begin
          gap_left <= int'(tris[tri_sent][47:32]);
          if (tris[tri_sent][47:32] == 16'd0) begin
            in_valid  <= 1'b1;
            in_idx0   <= tris[tri_sent][7:0];
            in_idx1   <= tris[tri_sent][15:8];
            in_idx2   <= tris[tri_sent][23:16];
            in_planes <= tris[tri_sent][29:24];
          end
        end
      end else if (!in_valid && tri_sent < ntri) begin
        if (gap_left == 0) begin
          in_valid  <= 1'b1;
          in_idx0   <= tris[tri_sent][7:0];
          in_idx1   <= tris[tri_sent][15:8];
          in_idx2   <= tris[tri_sent][23:16];
          in_planes <= tris[tri_sent][29:24];
        end else begin
          gap_left <= gap_left - 1;
        end
      end
    end
  end

  // -------------------------------------------------------------- coverage
  int cov_merged = 0;
  int cov_overtake = 0;
  int cov_credit_wait = 0;
  int cov_refused = 0;
  int cov_cap = 0;
  int cov_dead = 0;
  int cov_desc_full = 0;
  int cov_overlap = 0;

  always @(posedge gclk) begin
    if (!rst) begin
      if (u_dut.slot_new && u_dut.slot_closing) cov_merged++;
      if (u_dut.slot_new && !u_dut.sel_final && u_dut.sel_ctx != u_dut.push_ptr) cov_overtake++;
      if (u_dut.phase[4]) begin
        for (int c = 0; c < 3; c++) begin
          if (u_dut.ctx_valid[c] && u_dut.ctx_fetched[c] && !u_dut.ctx_busy[c] && !u_dut.ctx_pushed[c]
              && !u_dut.ctx_dead[c] && u_dut.single_plane[c] && u_dut.ctx_planes[c] != 0
              && u_dut.push_ptr == 2'(c) && u_dut.credit < u_dut.ring_need[c]) cov_credit_wait++;
        end
      end
      if (u_dut.u_stream.dec1
          && ((u_dut.u_stream.emit_i && !u_dut.u_stream.keep_i)
              || (u_dut.u_stream.d_e.is_in && !u_dut.u_stream.keep_e))) cov_cap++;
      if (u_dut.end_valid && !u_dut.end_final && u_dut.end_count < 3) cov_dead++;
      if (u_dut.desc_count == 3'd4) cov_desc_full++;
      if (u_dut.slot_new && u_dut.ctx_writes[u_dut.sel_ctx] != 2'd0) cov_overlap++;
    end
  end

  always @(posedge clk) begin
    if (!rst && pos_rd_req && !pos_rd_gnt) cov_refused++;
  end

  // ------------------------------------------------------------- run
  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("ntri=%d", ntri)) ntri = 0;
    if (!$value$plusargs("ncpw=%d", ncpw)) ncpw = 0;
    if (!$value$plusargs("njob=%d", njob)) njob = 0;
    if (!$value$plusargs("nres=%d", nres)) nres = 0;
    if (!$value$plusargs("p_cpw=%d", p_cpw)) p_cpw = 100;
    if (!$value$plusargs("p_job=%d", p_job)) p_job = 100;
    if (!$value$plusargs("p_res=%d", p_res)) p_res = 100;
    if (!$value$plusargs("p_gnt=%d", p_gnt)) p_gnt = 100;
    if (!$value$plusargs("measure=%d", measure)) measure = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("guard=%h", guard)) guard = 32'h4000_0000;
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    void'($urandom(seed));

    $readmemh({dir, "/ring.hex"}, ring);
    $readmemh({dir, "/tris.hex"}, tris);
    if (ncpw > 0) $readmemh({dir, "/cpw.hex"}, exp_cpw);
    if (njob > 0) $readmemh({dir, "/job.hex"}, exp_job);
    $readmemh({dir, "/res.hex"}, exp_res);
    $readmemh({dir, "/commit.hex"}, exp_com);

    // Deliberately wrong expectations, to show that the checks bite
    if (corrupt == "cpw" && ncpw > 0) exp_cpw[ncpw / 2][0] = ~exp_cpw[ncpw / 2][0];
    if (corrupt == "job" && njob > 0) exp_job[njob / 2][40] = ~exp_job[njob / 2][40];
    if (corrupt == "res") exp_res[nres / 2][0] = ~exp_res[nres / 2][0];
    if (corrupt == "commit") exp_com[nres / 2] = exp_com[nres / 2] + 8'd1;

    $display("clip: schedule FMA %0d DIV %0d: den %0d, divide %0d, lerps %0d, last write %0d, drain %0d, diff hold %0d, read phases %0d %0d",
             FMA_LAT, DIV_LAT, u_dut.u_stream.T_DEN, u_dut.u_stream.T_DIV, u_dut.u_stream.T_LERP,
             u_dut.u_stream.T_WRITE_END, u_dut.u_stream.T_DRAIN, u_dut.u_stream.HOLD,
             u_dut.u_stream.PA, u_dut.u_stream.PB);

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while ((res_seen < nres || cpw_seen < ncpw || job_seen < njob || busy) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (cycle >= TIMEOUT) fail("timeout");
    if (busy) fail("busy still high at the end");
    if (cpw_seen != ncpw) fail($sformatf("%0d cpw writes, expected %0d", cpw_seen, ncpw));
    if (job_seen != njob) fail($sformatf("%0d jobs, expected %0d", job_seen, njob));
    if (res_seen != nres) fail($sformatf("%0d results, expected %0d", res_seen, nres));
    if (com_seen != nres) fail($sformatf("%0d commits, expected %0d", com_seen, nres));
    if (reserved != 0) fail($sformatf("%0d reserved slots never returned", reserved));

    if (measure != 0 && nres > 40) begin
      int first;
      real interval;
      first    = 20;
      interval = real'(res_cycle[nres - 1] - res_cycle[first]) / real'(nres - 1 - first);
      $display("clip: sustained interval %.2f cycles per single-plane triangle", interval);
      $display("clip: latency of the first triangle %0d cycles from acceptance to result",
               res_cycle[0] - in_cycle[0]);
      if (interval > 28.0) fail("sustained interval above 28 cycles");
    end

    $display("clip: %0d triangles, %0d cpw, %0d jobs, %0d cycles", ntri, cpw_seen, job_seen, cycle);
    $display("clip: coverage merged=%0d overtake=%0d credit_wait=%0d refused=%0d cap=%0d dead=%0d desc_full=%0d overlap=%0d",
             cov_merged, cov_overtake, cov_credit_wait, cov_refused, cov_cap, cov_dead, cov_desc_full,
             cov_overlap);
    if (errors == 0) begin
      $display("clip: 1 passed, 0 failed");
    end else begin
      $display("clip: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
