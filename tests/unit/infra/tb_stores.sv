// ============================================================================
// tb_stores.sv  Read port, ring store and clip store testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_stores;

  // ==================================================================== DUT
  logic         clk = 1'b0;
  logic         rst;
  logic         rst_hs;

  logic         rd_valid;
  logic [8:0]   rd_ref;
  logic [2:0]   rd_beat;
  logic         rd_data_valid;
  logic [255:0] rd_data;
  logic         rp_valid;
  logic [8:0]   rp_ref;
  logic [2:0]   rp_beat;
  logic [255:0] rs_rd_data;
  logic [255:0] cs_rd_data;

  logic         pos_wr_req;
  logic         pos_wr_gnt;
  logic [7:0]   pos_wr_addr;
  logic [127:0] pos_wr_xyzw;
  logic [6:0]   pos_wr_outcode;
  logic         pos_rd_req;
  logic         pos_rd_gnt;
  logic [7:0]   pos_rd_addr;
  logic [127:0] pos_rd_xyzw;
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

  logic         cpw_valid;
  logic         cpw_ready;
  logic [5:0]   cpw_slot;
  logic [191:0] cpw_data;
  logic         caw_valid;
  logic         caw_ready;
  logic [1:0]   caw_beat;
  logic [5:0]   caw_slot;
  logic [255:0] caw_data;
  logic [6:0]   done_ptr;

  always #0.588 clk = ~clk;

  zclp_read_port u_read_port (
    .clk           (clk),
    .gclk          (clk),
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
    .busy          ()
  );

  zclp_ring_store u_ring (
    .clk            (clk),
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
    .busy           ()
  );

  zclp_clip_store u_clip (
    .clk        (clk),
    .gclk       (clk),
    .rst        (rst),
    .rp_valid   (rp_valid),
    .rp_ref     (rp_ref),
    .rp_beat    (rp_beat),
    .cs_rd_data (cs_rd_data),
    .cpw_valid  (cpw_valid),
    .cpw_ready  (cpw_ready),
    .cpw_slot   (cpw_slot),
    .cpw_data   (cpw_data),
    .caw_valid  (caw_valid),
    .caw_ready  (caw_ready),
    .caw_beat   (caw_beat),
    .caw_slot   (caw_slot),
    .caw_data   (caw_data),
    .done_ptr   (done_ptr),
    .busy       ()
  );

  // ================================================================ helpers
  int errors = 0;
  int cyc = 0;

  function automatic logic [255:0] rand256();
    logic [255:0] v;
    for (int i = 0; i < 8; i++) begin
      v[32 * i +: 32] = $urandom();
    end
    return v;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cyc, what);
    end
  endtask

  // ============================================================ stimulus knobs
  int  p_read      = 50;   // percent of cycles with a read-port request
  int  p_read_clip = 40;   // percent of those reading a clip slot
  int  p_pos_wr    = 40;
  int  p_attr_wr   = 50;
  int  p_pos_rd    = 40;
  int  p_ra_rd     = 50;
  int  p_cpw       = 60;
  int  p_caw       = 70;
  int  p_free      = 30;
  int  hammer      = -1;   // clip macro the read port keeps hitting, or -1
  int  hammer_ring = 0;    // read port keeps hitting the ring position group
  bit  ring_run    = 1'b0;
  bit  clip_run    = 1'b0;
  bit  read_run    = 1'b0;
  int  bad_expect  = 0;    // deliberately wrong expectation for the self-check

  // ================================================================ models
  logic [127:0] m_pos      [256];
  logic [6:0]   m_outcode  [256];
  bit           m_pos_ok   [256];
  logic [255:0] m_attr     [256][4];
  bit           m_attr_ok  [256][4];
  logic [255:0] m_clip     [64][5];

  // Clip producers, per macro, in sequence numbers that do not wrap
  int prod_seq [5];
  int done_total = 0;
  int free_seq = 0;
  int inflight [64];
  localparam int LOG_DEPTH = 65536;
  logic [255:0] wlog [5][LOG_DEPTH];   // data per macro, by sequence number
  int macro_writes [5];

  // Read port requests
  typedef struct {
    int           cycle;
    logic [8:0]   ref_id;
    logic [2:0]   beat;
    bit           dropped;
    bit           maybe_lost;
    bit           known;
    logic [255:0] data;
  } read_t;

  read_t rq [$];

  // Ring reads by the clip engine and interpolator
  typedef struct {
    int           cycle;
    bit           known;
    logic [255:0] data;
  } ring_read_t;

  ring_read_t pos_q [$];
  ring_read_t ra_q  [$];

  // Statistics
  int n_reads = 0;
  int n_read_checked = 0;
  int n_read_clip = 0;
  int n_read_zero = 0;
  int n_read_unknown = 0;
  int n_pos_rd = 0;
  int n_ra_rd = 0;
  int n_pos_wr = 0;
  int n_attr_wr = 0;
  int n_clip_wr = 0;
  int n_cpw_stall = 0;
  int n_caw_stall = 0;

  bit rst_hs_prev = 1'b0;

  function automatic void retire_read(input read_t r);
    if (r.ref_id[8] && r.beat <= 4) inflight[r.ref_id[5:0]]--;
  endfunction

  // Previous-cycle access per ring group, for the macro enable check
  bit prev_pos_access;
  bit [3:0] prev_pair_access;
  bit [4:0] prev_clip_read;

  // ================================================================ monitor
  // Inputs change just after the rising edge and everything is sampled at
  // the falling edge, so each sample belongs to exactly one cycle.
  bit hold_pos_wr = 1'b0;
  bit hold_attr_wr = 1'b0;
  bit hold_cpw = 1'b0;
  bit hold_caw = 1'b0;

  always @(posedge clk) begin
    #0.05;
    drive_next();
  end

  always @(negedge clk) begin : monitor
    bit       rp_now;
    bit       rp_pos;
    bit [3:0] rp_pair;
    bit [4:0] rp_clip;
    logic [255:0] expect_data;

    // A request sampled with rst_hs high is ignored, and one in flight may
    // be lost to the reset
    if (rst_hs) begin
      foreach (rq[i]) begin
        if (rq[i].cycle == cyc) rq[i].dropped = 1'b1;
        if (rq[i].cycle >= cyc - 5) rq[i].maybe_lost = 1'b1;
      end
    end

    // Request issued last cycle is in the request register now
    rp_now  = 1'b0;
    rp_pos  = 1'b0;
    rp_pair = '0;
    rp_clip = '0;
    foreach (rq[i]) begin
      if (rq[i].cycle == cyc - 1 && !rq[i].dropped) begin
        rp_now = 1'b1;
        if (!rq[i].ref_id[8] && rq[i].beat == 0) rp_pos = 1'b1;
        if (!rq[i].ref_id[8] && rq[i].beat >= 1 && rq[i].beat <= 4) rp_pair[rq[i].beat - 1] = 1'b1;
        if (rq[i].ref_id[8] && rq[i].beat <= 4) rp_clip[rq[i].beat] = 1'b1;
      end
    end

    if (rp_valid !== rp_now) begin
      fail($sformatf("rp_valid %b, expected %b", rp_valid, rp_now));
    end

    // ------------------------------------------------------ ring priority
    if (!rst) begin
      if (pos_wr_gnt !== (pos_wr_req & ~rp_pos)) begin
        fail("pos_wr_gnt against priority");
      end
      if (pos_rd_gnt !== (pos_rd_req & ~rp_pos & ~pos_wr_req)) begin
        fail("pos_rd_gnt against priority");
      end
      if (attr_wr_gnt !== (attr_wr_req & ~rp_pair[attr_wr_pair])) begin
        fail("attr_wr_gnt against priority");
      end
      if (ra_rd_gnt !== (ra_rd_req & ~rp_pair[ra_rd_pair]
                         & ~(attr_wr_req & (attr_wr_pair == ra_rd_pair)))) begin
        fail("ra_rd_gnt against priority");
      end
    end

    // ---------------------------------------------- macro enables only on use
    if (cyc > 0) begin
      if (u_ring.g_pos[0].u_sram.u_macro.ce_in !== prev_pos_access) begin
        fail("position macro ce_in does not follow the accesses");
      end
      if (u_ring.g_pair[0].u_sram_lo.u_macro.ce_in !== prev_pair_access[0] ||
          u_ring.g_pair[1].u_sram_lo.u_macro.ce_in !== prev_pair_access[1] ||
          u_ring.g_pair[2].u_sram_hi.u_macro.ce_in !== prev_pair_access[2] ||
          u_ring.g_pair[3].u_sram_hi.u_macro.ce_in !== prev_pair_access[3]) begin
        fail("attribute macro ce_in does not follow the accesses");
      end
    end
    prev_pos_access  = !rst && (rp_pos || (pos_wr_req && pos_wr_gnt) || (pos_rd_req && pos_rd_gnt));
    for (int k = 0; k < 4; k++) begin
      prev_pair_access[k] = !rst && (rp_pair[k]
                            || (attr_wr_req && attr_wr_gnt && attr_wr_pair == k)
                            || (ra_rd_req && ra_rd_gnt && ra_rd_pair == k));
    end

    // ------------------------------------------------------- ring writes
    if (pos_wr_req && pos_wr_gnt) begin
      m_pos[pos_wr_addr]     = pos_wr_xyzw;
      m_outcode[pos_wr_addr] = pos_wr_outcode;
      m_pos_ok[pos_wr_addr]  = 1'b1;
      n_pos_wr++;
    end
    if (attr_wr_req && attr_wr_gnt) begin
      m_attr[attr_wr_addr][attr_wr_pair]    = attr_wr_data;
      m_attr_ok[attr_wr_addr][attr_wr_pair] = 1'b1;
      n_attr_wr++;
    end

    // ------------------------------------------------------- ring reads
    if (pos_rd_req && pos_rd_gnt) begin
      pos_q.push_back('{cyc + 2, m_pos_ok[pos_rd_addr], {128'd0, m_pos[pos_rd_addr]}});
      n_pos_rd++;
    end
    if (ra_rd_req && ra_rd_gnt) begin
      ra_q.push_back('{cyc + 2, m_attr_ok[ra_rd_addr][ra_rd_pair], m_attr[ra_rd_addr][ra_rd_pair]});
      n_ra_rd++;
    end
    if (pos_q.size() > 0 && pos_q[0].cycle == cyc) begin
      if (pos_q[0].known && pos_rd_xyzw !== pos_q[0].data[127:0]) begin
        fail($sformatf("pos_rd_xyzw %h, expected %h", pos_rd_xyzw, pos_q[0].data[127:0]));
      end
      void'(pos_q.pop_front());
    end
    if (ra_q.size() > 0 && ra_q[0].cycle == cyc) begin
      if (ra_q[0].known && ra_rd_data !== ra_q[0].data) begin
        fail("ra_rd_data mismatch");
      end
      void'(ra_q.pop_front());
    end

    // --------------------------------------------------- clip store writes
    if (!rst) begin
      // A buffer always has room when the read port leaves its macro alone
      if (!rp_clip[0] && !cpw_ready) begin
        fail("cpw_ready low without a read-port conflict");
      end
      if (!rp_clip[caw_beat + 1] && !caw_ready) begin
        fail("caw_ready low without a read-port conflict");
      end
    end
    if (cpw_valid && !cpw_ready) n_cpw_stall++;
    if (caw_valid && !caw_ready) n_caw_stall++;
    if (cpw_valid && cpw_ready) begin
      m_clip[cpw_slot][0] = {64'd0, cpw_data};
      wlog[0][prod_seq[0] % LOG_DEPTH] = {64'd0, cpw_data};
      if (cpw_slot !== 6'(prod_seq[0])) fail("producer slot order (bench)");
      prod_seq[0]++;
      n_clip_wr++;
    end
    if (caw_valid && caw_ready) begin
      m_clip[caw_slot][caw_beat + 1] = caw_data;
      wlog[caw_beat + 1][prod_seq[caw_beat + 1] % LOG_DEPTH] = caw_data;
      prod_seq[caw_beat + 1]++;
      n_clip_wr++;
    end

    // Every write reaches its macro, in slot order and unchanged
    check_macro_pins(0, u_clip.u_sram_pos.u_macro.ce_in, u_clip.u_sram_pos.u_macro.we_in,
                     u_clip.u_sram_pos.u_macro.addr_in, u_clip.u_sram_pos.u_macro.wd_in);
    check_macro_pins(1, u_clip.g_attr[1].u_sram.u_macro.ce_in, u_clip.g_attr[1].u_sram.u_macro.we_in,
                     u_clip.g_attr[1].u_sram.u_macro.addr_in, u_clip.g_attr[1].u_sram.u_macro.wd_in);
    check_macro_pins(2, u_clip.g_attr[2].u_sram.u_macro.ce_in, u_clip.g_attr[2].u_sram.u_macro.we_in,
                     u_clip.g_attr[2].u_sram.u_macro.addr_in, u_clip.g_attr[2].u_sram.u_macro.wd_in);
    check_macro_pins(3, u_clip.g_attr[3].u_sram.u_macro.ce_in, u_clip.g_attr[3].u_sram.u_macro.we_in,
                     u_clip.g_attr[3].u_sram.u_macro.addr_in, u_clip.g_attr[3].u_sram.u_macro.wd_in);
    check_macro_pins(4, u_clip.g_attr[4].u_sram.u_macro.ce_in, u_clip.g_attr[4].u_sram.u_macro.we_in,
                     u_clip.g_attr[4].u_sram.u_macro.addr_in, u_clip.g_attr[4].u_sram.u_macro.wd_in);
    prev_clip_read = rst ? 5'd0 : rp_clip;

    // ------------------------------------------------------- done pointer
    if (!rst) begin
      if (done_ptr !== 7'(done_total) && done_ptr !== 7'(done_total + 1)) begin
        fail($sformatf("done_ptr %0d jumped from %0d", done_ptr, done_total));
      end
      if (done_ptr === 7'(done_total + 1)) done_total++;
      for (int m = 0; m < 5; m++) begin
        if (done_total > macro_writes[m]) begin
          fail($sformatf("done_ptr %0d passed macro %0d with %0d writes", done_total, m, macro_writes[m]));
        end
      end
    end

    // ---------------------------------------------- read port expectations
    if (rp_now) begin
      foreach (rq[i]) begin
        if (rq[i].cycle == cyc - 1 && !rq[i].dropped) begin
          expect_data = '0;
          rq[i].known = 1'b1;
          if (rq[i].beat > 4) begin
            expect_data = '0;
          end else if (!rq[i].ref_id[8]) begin
            if (rq[i].beat == 0) begin
              expect_data = {128'd0, m_pos[rq[i].ref_id[7:0]]};
              rq[i].known = m_pos_ok[rq[i].ref_id[7:0]];
            end else begin
              expect_data = m_attr[rq[i].ref_id[7:0]][rq[i].beat - 1];
              rq[i].known = m_attr_ok[rq[i].ref_id[7:0]][rq[i].beat - 1];
            end
          end else begin
            expect_data = m_clip[rq[i].ref_id[5:0]][rq[i].beat];
            if (rq[i].beat == 0) expect_data[255:128] = '0;
          end
          if (bad_expect == 1) expect_data[0] = ~expect_data[0];
          rq[i].data = expect_data;
        end
      end
    end

    // Read data leaves exactly five cycles after the request
    if (rst && rd_data_valid) begin
      fail("rd_data_valid high during reset");
    end
    if (rst_hs_prev && rd_data_valid) begin
      fail("rd_data_valid high in the cycle after rst_hs");
    end
    rst_hs_prev = rst_hs;
    while (rq.size() > 0 && (rq[0].dropped || rq[0].cycle + 5 < cyc)) begin
      if (!rq[0].dropped && !rq[0].maybe_lost) fail($sformatf("read of cycle %0d never returned", rq[0].cycle));
      retire_read(rq[0]);
      void'(rq.pop_front());
    end
    if (rd_data_valid) begin
      if (rq.size() == 0 || rq[0].cycle + 5 + bad_expect / 2 != cyc) begin
        fail("rd_data_valid without a request five cycles earlier");
      end else begin
        if (rq[0].known && rd_data !== rq[0].data) begin
          fail($sformatf("rd_data for ref %h beat %0d: %h, expected %h",
                         rq[0].ref_id, rq[0].beat, rd_data, rq[0].data));
        end
        n_read_checked++;
        if (!rq[0].known) n_read_unknown++;
        else if (rq[0].beat > 4) n_read_zero++;
        else if (rq[0].ref_id[8]) n_read_clip++;
        retire_read(rq[0]);
        void'(rq.pop_front());
      end
    end else if (rq.size() > 0 && rq[0].cycle + 5 == cyc) begin
      if (!rq[0].maybe_lost) fail($sformatf("no rd_data_valid five cycles after request of cycle %0d", rq[0].cycle));
      retire_read(rq[0]);
      void'(rq.pop_front());
    end

    hold_pos_wr  = pos_wr_req && !pos_wr_gnt;
    hold_attr_wr = attr_wr_req && !attr_wr_gnt;
    hold_cpw     = cpw_valid && !cpw_ready;
    hold_caw     = caw_valid && !caw_ready;
    cyc++;
  end

  // Macro pin monitor for clip macro m: writes in slot order, data unchanged,
  // and reads exactly in the cycles after the read port used the macro.
  task automatic check_macro_pins(input int m, input logic ce, input logic we,
                                  input logic [5:0] addr, input logic [255:0] wd);
    if (ce && we) begin
      if (macro_writes[m] >= prod_seq[m]) begin
        fail($sformatf("clip macro %0d written without a producer write", m));
      end else begin
        if (addr !== 6'(macro_writes[m])) begin
          fail($sformatf("clip macro %0d write to slot %0d, expected %0d", m, addr, macro_writes[m] % 64));
        end
        if (wd !== wlog[m][macro_writes[m] % LOG_DEPTH]) begin
          fail($sformatf("clip macro %0d write data changed", m));
        end
      end
      macro_writes[m]++;
    end
    if (cyc > 0 && (ce && !we) !== prev_clip_read[m]) begin
      fail($sformatf("clip macro %0d read enable does not follow the read port", m));
    end
  endtask

  // ================================================================ drivers
  // In finish mode the producers only complete slots already started
  bit clip_finish = 1'b0;

  function automatic bit may_produce(input int m);
    int top;
    top = prod_seq[0];
    for (int k = 1; k < 5; k++) begin
      if (prod_seq[k] > top) top = prod_seq[k];
    end
    if (prod_seq[m] >= free_seq + 64) return 1'b0;
    if (clip_finish) return prod_seq[m] < top;
    return clip_run;
  endfunction

  task automatic drive_next();
    bit           issue;
    read_t        r;
    logic [255:0] data;
    int           eligible [$];
    int           beat;

    // Read port, including requests while rst_hs is high that must be ignored
    issue = read_run && ($urandom_range(99) < p_read || hammer >= 0 || hammer_ring);
    if (issue) begin
      r.cycle      = cyc;
      r.dropped    = 1'b0;
      r.maybe_lost = 1'b0;
      r.known      = 1'b0;
      r.data       = '0;
      if (hammer >= 0 && done_total > free_seq) begin
        r.ref_id = {1'b1, 2'b00, 6'($urandom_range(done_total - 1, free_seq))};
        r.beat   = 3'(hammer);
      end else if (hammer_ring) begin
        r.ref_id = {1'b0, 8'($urandom_range(255))};
        r.beat   = 3'd0;
      end else if ($urandom_range(99) < p_read_clip && done_total > free_seq) begin
        r.ref_id = {1'b1, 2'b00, 6'($urandom_range(done_total - 1, free_seq))};
        r.beat   = ($urandom_range(19) < 19) ? 3'($urandom_range(4)) : 3'($urandom_range(7, 5));
      end else begin
        r.ref_id = {1'b0, 8'($urandom_range(255))};
        r.beat   = ($urandom_range(9) < 9) ? 3'($urandom_range(4)) : 3'($urandom_range(7, 5));
      end
      if (r.ref_id[8] && r.beat <= 4) inflight[r.ref_id[5:0]]++;
      rq.push_back(r);
      n_reads++;
      rd_valid <= 1'b1;
      rd_ref   <= r.ref_id;
      rd_beat  <= r.beat;
    end else begin
      rd_valid <= 1'b0;
      rd_ref   <= 9'($urandom());
      rd_beat  <= 3'($urandom());
    end

    // Intake-style writes hold until granted
    if (!hold_pos_wr) begin
      data = rand256();
      pos_wr_req     <= ring_run && ($urandom_range(99) < p_pos_wr);
      pos_wr_addr    <= 8'($urandom());
      pos_wr_xyzw    <= data[127:0];
      pos_wr_outcode <= 7'($urandom());
    end
    if (!hold_attr_wr) begin
      attr_wr_req  <= ring_run && ($urandom_range(99) < p_attr_wr);
      attr_wr_pair <= 2'($urandom());
      attr_wr_addr <= 8'($urandom());
      attr_wr_data <= rand256();
    end

    // Readers may change their request when refused
    pos_rd_req  <= ring_run && ($urandom_range(99) < p_pos_rd);
    pos_rd_addr <= 8'($urandom());
    ra_rd_req   <= ring_run && ($urandom_range(99) < p_ra_rd);
    ra_rd_pair  <= 2'($urandom());
    ra_rd_addr  <= 8'($urandom());

    // Clip producers hold a write until it is taken
    if (!hold_cpw) begin
      data = rand256();
      cpw_valid <= may_produce(0) && (clip_finish || $urandom_range(99) < p_cpw);
      cpw_slot  <= 6'(prod_seq[0]);
      cpw_data  <= data[191:0];
    end
    if (!hold_caw) begin
      eligible.delete();
      for (int k = 0; k < 4; k++) begin
        if (may_produce(k + 1)) eligible.push_back(k);
      end
      beat = (eligible.size() > 0) ? eligible[$urandom_range(eligible.size() - 1)] : 0;
      caw_valid <= (eligible.size() > 0) && (clip_finish || $urandom_range(99) < p_caw);
      caw_beat  <= 2'(beat);
      caw_slot  <= 6'(prod_seq[beat + 1]);
      caw_data  <= rand256();
    end

    // Slots leave the readable window once no read of them is in flight
    if (free_seq < done_total && inflight[free_seq % 64] == 0 && $urandom_range(99) < p_free) begin
      free_seq++;
    end
  endtask

  // ================================================================ phases
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain_clip();
    int wait_cycles;
    clip_run    = 1'b0;
    clip_finish = 1'b1;
    wait_cycles = 0;
    while (!(prod_seq[0] == prod_seq[1] && prod_seq[0] == prod_seq[2] && prod_seq[0] == prod_seq[3]
             && prod_seq[0] == prod_seq[4] && done_total == prod_seq[0] && !cpw_valid && !caw_valid)) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 5000) begin
        fail("clip store did not drain");
        break;
      end
    end
    clip_finish = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    #0.1;
    rst_hs = 1'b1;
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst    = 1'b0;
    rst_hs = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("bad=%d", bad_expect)) bad_expect = 0;

    rst = 1'b1;
    rst_hs = 1'b1;
    rd_valid = 1'b0;
    rd_ref = '0;
    rd_beat = '0;
    pos_wr_req = 1'b0;
    pos_rd_req = 1'b0;
    attr_wr_req = 1'b0;
    ra_rd_req = 1'b0;
    cpw_valid = 1'b0;
    caw_valid = 1'b0;
    foreach (inflight[i]) inflight[i] = 0;
    foreach (prod_seq[i]) prod_seq[i] = 0;
    foreach (macro_writes[i]) macro_writes[i] = 0;
    foreach (m_pos_ok[i]) m_pos_ok[i] = 1'b0;
    foreach (m_attr_ok[i, k]) m_attr_ok[i][k] = 1'b0;
    read_run = 1'b1;   // requests during reset must be ignored
    repeat (6) @(posedge clk);
    #0.1;
    rst = 1'b0;
    rst_hs = 1'b0;

    // Fill part of the ring, then everything competes
    ring_run = 1'b1;
    run(600);
    clip_run = 1'b1;
    run(6000);

    // Read port keeps hitting one clip macro, then the ring positions
    for (int m = 0; m < 5; m++) begin
      hammer = m;
      p_free = 0;
      run(150);
      hammer = -1;
      p_free = 30;
      run(200);
    end
    hammer_ring = 1;
    run(150);
    hammer_ring = 0;

    // Light and heavy mixes
    p_read = 95; p_read_clip = 70;
    run(3000);
    p_read = 10; p_cpw = 100; p_caw = 100; p_free = 80;
    run(3000);
    p_read = 60; p_read_clip = 40; p_cpw = 60; p_caw = 70; p_free = 30;

    // Resets in the middle of read traffic, with the writers idle
    for (int i = 0; i < 4; i++) begin
      drain_clip();
      ring_run = 1'b0;
      run(8);
      core_reset(5 + i);
      done_total = 0;
      free_seq = 0;
      foreach (prod_seq[i]) prod_seq[i] = 0;
      foreach (macro_writes[i]) macro_writes[i] = 0;
      ring_run = 1'b1;
      clip_run = 1'b1;
      run(1500);
    end

    drain_clip();
    ring_run = 1'b0;
    read_run = 1'b0;
    run(20);

    // Outcode bits stored beside the coordinates
    for (int i = 0; i < 256; i++) begin
      if (m_pos_ok[i]) begin
        if (u_ring.g_pos[0].u_sram.u_macro.mem[i][33:32] !== m_outcode[i][1:0] ||
            u_ring.g_pos[1].u_sram.u_macro.mem[i][33:32] !== m_outcode[i][3:2] ||
            u_ring.g_pos[2].u_sram.u_macro.mem[i][33:32] !== m_outcode[i][5:4] ||
            u_ring.g_pos[3].u_sram.u_macro.mem[i][33:32] !== {1'b0, m_outcode[i][6]}) begin
          fail($sformatf("outcode bits of ring entry %0d", i));
        end
      end
    end
    for (int m = 0; m < 5; m++) begin
      if (macro_writes[m] != prod_seq[m]) begin
        fail($sformatf("clip macro %0d took %0d of %0d writes", m, macro_writes[m], prod_seq[m]));
      end
    end
    if (rq.size() != 0) fail("reads left in flight");

    $display("reads %0d (returned %0d: clip %0d, zero beats %0d, unwritten %0d), ring writes %0d + %0d, ring reads %0d + %0d, clip writes %0d, slots done %0d, stalls %0d + %0d",
             n_reads, n_read_checked, n_read_clip, n_read_zero, n_read_unknown, n_pos_wr, n_attr_wr, n_pos_rd, n_ra_rd, n_clip_wr, done_total,
             n_cpw_stall, n_caw_stall);
    if (errors == 0) begin
      $display("PASS tb_stores");
    end else begin
      $display("FAIL tb_stores: %0d errors", errors);
    end
    $finish;
  end

endmodule
