// ============================================================================
// tb_intake.sv  Vertex intake bench with a ring store model
// ============================================================================

`timescale 1ns/1ps

module tb_intake;

  localparam int MAX_VTX = 4096;

  // ------------------------------------------------------------------ clock
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic         rst_hs;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [255:0] vtx_data;
  logic [31:0]  guard;
  logic         shadow_valid;
  logic [8:0]   ring_tail;
  logic [8:0]   wr_ptr;
  logic         pos_wr_req;
  logic         pos_wr_gnt;
  logic [7:0]   pos_wr_addr;
  logic [127:0] pos_wr_xyzw;
  logic [6:0]   pos_wr_outcode;
  logic         attr_wr_req;
  logic         attr_wr_gnt;
  logic [1:0]   attr_wr_pair;
  logic [7:0]   attr_wr_addr;
  logic [255:0] attr_wr_data;
  logic         oc_we;
  logic [7:0]   oc_waddr;
  logic [6:0]   oc_wdata;
  logic         busy;

  zclp_intake dut (.gclk (clk), .*);

  // ------------------------------------------------------------------ stimulus
  logic [255:0] beats   [MAX_VTX*5];
  logic [7:0]   outcode [MAX_VTX];
  int           nvtx;
  int           bad;

  // xorshift32, so a seed gives the same run on every simulator build
  int unsigned rng_state;
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction
  function automatic bit chance(input int percent);
    return (rnd() % 100) < percent;
  endfunction

  // Knobs set by the phase sequence
  int  p_valid;
  int  p_pos_gnt;
  int  p_attr_gnt;
  int  p_tail;
  bit  tail_follow;
  bit  hold_tail;

  logic pos_gnt_en;
  logic attr_gnt_en;

  assign pos_wr_gnt  = pos_wr_req & pos_gnt_en;
  assign attr_wr_gnt = attr_wr_req & attr_gnt_en;

  // ------------------------------------------------------------------ state
  int  src_file;      // next file vertex to send
  int  src_beat;
  int  seq_file [MAX_VTX];   // file vertex of each vertex since reset
  int  seq_sent;             // vertices whose beat 0 was sent since reset
  int  attr_seq;
  int  attr_beat;
  int  pos_seq;
  int  errors;
  int  checked;
  int  cycle;
  int  pos_stall;
  int  attr_stall;
  int  full_cycles;
  int  low_run;
  int  first_take_run;
  bit  watch_first;
  bit  prev_shadow;
  bit  prev_full;
  bit  prev_rst;
  int  beat_takes;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic int ring_used();
    return int'(9'(wr_ptr - ring_tail));
  endfunction

  // ------------------------------------------------------------------ models
  always @(posedge clk) begin
    cycle++;

    // Pins stay low through reset and until the shadow copy exists
    if (vtx_ready && (prev_rst || !prev_shadow || prev_full)) begin
      fail($sformatf("vtx_ready high (rst %0d shadow %0d full %0d in the cycle before)",
                     prev_rst, prev_shadow, prev_full));
    end
    prev_rst    <= rst;
    prev_shadow <= shadow_valid;
    prev_full   <= (ring_used() == 256);

    if (!rst && ring_used() > 256) fail("ring overrun");
    if (!rst && ring_used() == 256) full_cycles++;

    if (!rst) begin
      // Attribute writes, in vertex and beat order
      if (attr_wr_req && attr_wr_gnt) begin
        if (attr_seq >= seq_sent) begin
          fail("attribute write for a vertex not sent");
        end else begin
          if (attr_wr_pair != 2'(attr_beat - 1))
            fail($sformatf("attr pair %0d, expected %0d", attr_wr_pair, attr_beat - 1));
          if (attr_wr_addr != 8'(attr_seq))
            fail($sformatf("attr addr %0d, expected %0d", attr_wr_addr, 8'(attr_seq)));
          if (attr_wr_data != beats[seq_file[attr_seq]*5 + attr_beat])
            fail($sformatf("attr data of vertex %0d beat %0d", attr_seq, attr_beat));
          if (int'(9'(9'(attr_seq) - ring_tail)) >= 256)
            fail("attribute write into an entry not free");
        end
        if (attr_beat == 4) begin
          attr_beat <= 1;
          attr_seq  <= attr_seq + 1;
        end else begin
          attr_beat <= attr_beat + 1;
        end
      end
      if (attr_wr_req && !attr_wr_gnt) attr_stall++;
      if (pos_wr_req && !pos_wr_gnt) pos_stall++;

      // Position, outcode and outcode table, together and in order
      if (pos_wr_req && pos_wr_gnt) begin
        logic [255:0] b0;
        logic [6:0]   expect_oc;
        b0 = beats[seq_file[pos_seq]*5];
        expect_oc = outcode[seq_file[pos_seq]][6:0];
        if (pos_seq == bad) expect_oc = expect_oc ^ 7'h04;
        if (attr_seq <= pos_seq) fail("position written before the attributes");
        if (pos_wr_addr != 8'(pos_seq)) fail("position address");
        if (pos_wr_xyzw != b0[127:0]) fail($sformatf("position data of vertex %0d", pos_seq));
        if (pos_wr_outcode != expect_oc)
          fail($sformatf("outcode of vertex %0d (file %0d): got %02x expected %02x",
                         pos_seq, seq_file[pos_seq], pos_wr_outcode, expect_oc));
        if (!oc_we || oc_waddr != 8'(pos_seq) || oc_wdata != expect_oc)
          fail("outcode table write differs from the position write");
        if (wr_ptr != 9'(pos_seq)) fail("wr_ptr out of step");
        if (int'(9'(9'(pos_seq) - ring_tail)) >= 256) fail("position write into an entry not free");
        pos_seq <= pos_seq + 1;
        checked++;
      end else if (oc_we) begin
        fail("outcode table write without a position write");
      end
      if (wr_ptr != 9'(pos_seq)) fail($sformatf("wr_ptr %0d, expected %0d", wr_ptr, 9'(pos_seq)));

      // Ring store grants for the next cycle
      pos_gnt_en  <= chance(p_pos_gnt);
      attr_gnt_en <= chance(p_attr_gnt);

      // Retire model
      if (!hold_tail && ring_tail != wr_ptr && (tail_follow || chance(p_tail))) begin
        ring_tail <= ring_tail + 9'd1;
      end
    end

    // Vertex source
    if (vtx_valid && vtx_ready) begin
      beat_takes++;
      if (watch_first) begin
        first_take_run <= low_run + 1;
        watch_first <= 1'b0;
      end
      if (src_beat == 0) begin
        seq_file[seq_sent] <= src_file;
        seq_sent <= seq_sent + 1;
      end
      if (src_beat == 4) begin
        src_beat <= 0;
        src_file <= src_file + 1;
      end else begin
        src_beat <= src_beat + 1;
      end
    end
    low_run <= rst ? 0 : low_run + 1;
  end

  // Data follows the source position, and valid is held until taken
  always @(posedge clk) begin
    logic taken;
    int   next_file;
    int   next_beat;
    taken = vtx_valid && vtx_ready;
    next_file = src_file;
    next_beat = src_beat;
    if (taken) begin
      next_beat = (src_beat == 4) ? 0 : src_beat + 1;
      next_file = (src_beat == 4) ? src_file + 1 : src_file;
    end
    if (next_file >= nvtx) begin
      vtx_valid <= 1'b0;
    end else if ((vtx_valid && !taken) || chance(p_valid)) begin
      vtx_valid <= 1'b1;
      vtx_data  <= beats[next_file*5 + next_beat];
    end else begin
      vtx_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ phases
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic do_reset(input int shadow_delay);
    // rst_hs leads rst by one cycle and both fall together
    rst_hs <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    shadow_valid <= 1'b0;
    watch_first <= 1'b1;
    first_take_run <= -1;
    @(posedge clk);
    src_beat  <= 0;
    if (src_beat != 0) src_file <= src_file + 1;
    seq_sent  <= 0;
    attr_seq  <= 0;
    attr_beat <= 1;
    pos_seq   <= 0;
    ring_tail <= 9'd0;
    wait_cycles(3);
    rst    <= 1'b0;
    rst_hs <= 1'b0;
    if (shadow_delay == 0) shadow_valid <= 1'b1;
    @(posedge clk);
    if (shadow_delay > 0) begin
      wait_cycles(shadow_delay - 1);
      shadow_valid <= 1'b1;
    end
  endtask

  task automatic wait_vertices(input int n, input int limit);
    int start;
    start = cycle;
    while (pos_seq < n && cycle - start < limit) @(posedge clk);
  endtask

  initial begin
    string vec;
    int    seed;
    int    t0;
    int    n0;
    int    b0;
    if (!$value$plusargs("vec=%s", vec)) vec = "build/unit_control/intake";
    if (!$value$plusargs("nvtx=%d", nvtx)) nvtx = 600;
    if (!$value$plusargs("guard=%h", guard)) guard = 32'h4000_0000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bad=%d", bad)) bad = -1;
    $readmemh({vec, "/beats.hex"}, beats, 0, nvtx*5 - 1);
    $readmemh({vec, "/outcode.hex"}, outcode, 0, nvtx - 1);
    rng_state = 32'h9E37_79B9 ^ seed;

    vtx_valid = 1'b0;
    vtx_data = '0;
    shadow_valid = 1'b0;
    ring_tail = 9'd0;
    pos_gnt_en = 1'b0;
    attr_gnt_en = 1'b0;
    p_valid = 80; p_pos_gnt = 70; p_attr_gnt = 70; p_tail = 30;
    tail_follow = 1'b0;
    hold_tail = 1'b0;
    attr_beat = 1;
    rst = 1'b1;
    rst_hs = 1'b1;
    wait_cycles(4);
    rst <= 1'b0;
    rst_hs <= 1'b0;

    // Shadow copy arrives late and ready must wait for it
    wait_cycles(20);
    if (beat_takes != 0) fail("beat taken before the shadow copy");
    shadow_valid <= 1'b1;

    // Random traffic with refused grants
    wait_vertices(150, 20000);

    // Ring full: hold the tail until the intake stops at 256
    hold_tail = 1'b1;
    p_pos_gnt = 90; p_attr_gnt = 90;
    wait_cycles(3000);
    if (ring_used() != 256) fail($sformatf("ring did not fill (%0d entries)", ring_used()));
    hold_tail = 1'b0;

    // Sustained rate with free grants and a tail that keeps up
    tail_follow = 1'b1;
    p_valid = 100; p_pos_gnt = 100; p_attr_gnt = 100;
    wait_cycles(100);
    t0 = cycle;
    n0 = pos_seq;
    b0 = beat_takes;
    wait_cycles(1000);
    $display("intake: %0d beats and %0d vertices in %0d cycles, %.3f cycles per beat, %.3f per vertex",
             beat_takes - b0, pos_seq - n0, cycle - t0,
             real'(cycle - t0) / real'(beat_takes - b0), real'(cycle - t0) / real'(pos_seq - n0));
    if (beat_takes - b0 < 995) fail("intake below one beat per cycle");

    // Reset in mid-traffic, valid held across the release
    tail_follow = 1'b0;
    p_valid = 80; p_pos_gnt = 70; p_attr_gnt = 70;
    wait_cycles(37);
    p_valid = 100;
    do_reset(0);
    wait_cycles(10);
    // rst is low from cycle 1 after release and ready rises in cycle 2
    if (first_take_run != 2)
      fail($sformatf("first transfer after reset in cycle %0d after release, expected 2",
                     first_take_run));
    p_valid = 80;

    // Second reset with a late shadow copy, then the rest of the stimulus
    wait_cycles(211);
    do_reset(7);
    p_valid = 90;
    while (src_file < nvtx && cycle < 400000) @(posedge clk);
    tail_follow = 1'b1;
    while ((busy || vtx_valid) && cycle < 400000) @(posedge clk);
    wait_cycles(20);
    if (pos_seq != seq_sent) fail($sformatf("%0d vertices sent, %0d written", seq_sent, pos_seq));

    $display("intake: %0d vertex writes checked, %0d position and %0d attribute refusals, %0d ring-full cycles",
             checked, pos_stall, attr_stall, full_cycles);
    if (pos_stall == 0 || attr_stall == 0) fail("no refused grant was exercised");
    if (errors == 0) begin
      $display("intake: 1 passed, 0 failed");
    end else begin
      $display("intake: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
