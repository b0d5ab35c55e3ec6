// ============================================================================
// tb_interp.sv  Unit testbench of the clip-vertex interpolator
// ============================================================================

module tb_interp #(
  parameter int L = 4
);

  localparam int MAX_JOBS   = 4096;
  localparam int MAX_EVENTS = 256;
  localparam int TIMEOUT    = 400000;

  // ------------------------------------------------------------ clocks
  logic clk = 1'b0;
  logic rst;
  logic gate_en;
  logic gate_open = 1'b0;
  logic gclk;

  always #5 clk = ~clk;

  // Clock gate as at the top level: enable sampled while the clock is low
  always @(negedge clk) begin
    gate_open <= gate_en;
  end

  assign gclk = clk & gate_open;

  // ------------------------------------------------------------ DUT
  logic         job_valid;
  logic         job_ready;
  logic [5:0]   job_slot;
  logic [7:0]   job_idx0;
  logic [7:0]   job_idx1;
  logic [7:0]   job_idx2;
  logic [31:0]  job_b1;
  logic [31:0]  job_b2;
  logic         ra_rd_req;
  logic         ra_rd_gnt;
  logic [1:0]   ra_rd_pair;
  logic [7:0]   ra_rd_addr;
  logic [255:0] ra_rd_data;
  logic         caw_valid;
  logic         caw_ready;
  logic [1:0]   caw_beat;
  logic [5:0]   caw_slot;
  logic [255:0] caw_data;
  logic         busy;

  assign gate_en = rst | busy | job_valid;

  zclp_interp #(
    .L (L)
  ) dut (
    .clk        (gclk),
    .fetch_clk  (gclk),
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
    .busy       (busy),
    .fetch_busy ()
  );

  // ------------------------------------------------------------ stimulus files
  logic [255:0] ring_mem [1024];
  logic [111:0] job_mem [MAX_JOBS];
  logic [39:0]  event_mem [MAX_EVENTS];
  logic [255:0] event_data [4*MAX_EVENTS];

  int  job_count;
  int  event_count;
  int  refuse_pct;
  int  stall_pct;
  int  seed;
  int  log_fd;
  int  errors = 0;
  longint cycle = 0;

  function automatic void report(string message);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction
  string path;
  string log_path;

  initial begin
    if (!$value$plusargs("jobs=%d", job_count)) job_count = 0;
    if (!$value$plusargs("events=%d", event_count)) event_count = 0;
    if (!$value$plusargs("refuse=%d", refuse_pct)) refuse_pct = 0;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    if (!$value$plusargs("log=%s", log_path)) log_path = {path, "/log.txt"};
    void'($urandom(seed));
    $readmemh({path, "/ring.hex"}, ring_mem);
    $readmemh({path, "/jobs.hex"}, job_mem);
    if (event_count > 0) begin
      $readmemh({path, "/events.hex"}, event_mem);
      $readmemh({path, "/event_data.hex"}, event_data);
    end
    log_fd = $fopen(log_path, "w");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------ ring attribute store
  // Grants are refused at random, data of a grant in cycle t is driven in
  // cycle t + 2 only, and junk otherwise
  logic         allow;
  logic         read1_valid;
  logic [9:0]   read1_addr;
  logic         read2_valid;
  logic [255:0] read2_data;
  logic [255:0] junk;
  longint       grants = 0;

  assign ra_rd_gnt  = ra_rd_req & allow;
  assign ra_rd_data = read2_valid ? read2_data : junk;

  always @(posedge clk) begin
    allow       <= ($urandom_range(99) >= refuse_pct);
    junk        <= {8{$urandom()}};
    read1_valid <= ra_rd_req & ra_rd_gnt;
    read1_addr  <= {ra_rd_addr, ra_rd_pair};
    read2_valid <= read1_valid;
    read2_data  <= ring_mem[read1_addr];
    if (ra_rd_req && ra_rd_gnt) begin
      grants <= grants + 1;
    end
  end

  // ------------------------------------------------------------ clip attribute consumer
  logic         ready_q;
  logic         hold_q;
  logic [1:0]   hold_beat;
  logic [5:0]   hold_slot;
  logic [255:0] hold_data;
  int           completed = 0;
  int           accepted = 0;

  assign caw_ready = ready_q;

  always @(posedge clk) begin
    ready_q <= ($urandom_range(99) >= stall_pct);
    if (!rst) begin
      // A write offered and not taken must stay unchanged
      if (hold_q && !(caw_valid && caw_beat == hold_beat && caw_slot == hold_slot && caw_data == hold_data)) begin
        report("caw write withdrawn or changed while waiting");
      end
      hold_q    <= caw_valid & ~caw_ready;
      hold_beat <= caw_beat;
      hold_slot <= caw_slot;
      hold_data <= caw_data;
      if (caw_valid && caw_ready) begin
        $fdisplay(log_fd, "W %0d %0d %0d %064h", cycle, caw_slot, caw_beat, caw_data);
        if (caw_beat == 2'd3) begin
          completed <= completed + 1;
        end
      end
      if (accepted > completed && !busy) begin
        report($sformatf("busy low with %0d jobs open", accepted - completed));
      end
    end else begin
      hold_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------ job driver
  typedef enum int {
    LOAD,
    GAP,
    EVENTS,
    OFFER,
    DONE
  } phase_t;

  phase_t       phase;
  int           job_index;
  int           gap;
  int           next_event;
  logic [111:0] job;
  logic [39:0]  ring_event;

  assign job  = job_mem[job_index];
  assign ring_event = event_mem[next_event];

  always @(posedge clk) begin
    if (rst) begin
      phase      <= LOAD;
      job_index  <= 0;
      next_event <= 0;
      job_valid  <= 1'b0;
    end else begin
      case (phase)
        LOAD: begin
          if (job_index == job_count) begin
            phase <= DONE;
          end else begin
            gap   <= int'(job[15:0]);
            phase <= GAP;
          end
        end
        GAP: begin
          if (gap == 0) begin
            phase <= EVENTS;
          end else begin
            gap <= gap - 1;
          end
        end
        EVENTS: begin
          // Ring rewrites before this job, once the jobs that read the old
          // data are complete
          if (next_event < event_count && int'(ring_event[39:24]) == job_index) begin
            if (completed >= int'(ring_event[23:8])) begin
              for (int k = 0; k < 4; k++) begin
                ring_mem[{ring_event[7:0], 2'(k)}] = event_data[4*next_event + k];
              end
              next_event <= next_event + 1;
            end
          end else begin
            job_valid <= 1'b1;
            job_slot  <= job[109:104];
            job_idx0  <= job[103:96];
            job_idx1  <= job[95:88];
            job_idx2  <= job[87:80];
            job_b1    <= job[79:48];
            job_b2    <= job[47:16];
            phase     <= OFFER;
          end
        end
        OFFER: begin
          if (job_ready) begin
            $fdisplay(log_fd, "A %0d %0d", cycle, job_index);
            accepted  <= accepted + 1;
            job_valid <= 1'b0;
            job_slot  <= 'x;
            job_idx0  <= 'x;
            job_idx1  <= 'x;
            job_idx2  <= 'x;
            job_b1    <= 'x;
            job_b2    <= 'x;
            job_index <= job_index + 1;
            phase     <= LOAD;
          end
        end
        default: begin
        end
      endcase
    end
  end

  initial begin
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    while (!(phase == DONE && completed == job_count)) begin
      @(posedge clk);
      if (cycle > TIMEOUT) begin
        report($sformatf("timeout with %0d of %0d jobs complete", completed, job_count));
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (busy || ra_rd_req || caw_valid) begin
      report($sformatf("unit not idle after the last job (busy %0d, req %0d, caw %0d)", busy, ra_rd_req, caw_valid));
    end
    $fdisplay(log_fd, "G %0d", grants);
    $fdisplay(log_fd, "X %0d", errors);
    $fclose(log_fd);
    $display("tb_interp L=%0d: %0d jobs, %0d grants, %0d cycles, %0d bench errors", L, job_count, grants, cycle, errors);
    $finish;
  end

endmodule
