// ============================================================================
// zclp_retire.sv  In-order retire of ring entries and clip slots
// ============================================================================

module zclp_retire (
  input  logic       clk,
  input  logic       gclk,
  input  logic       rst,
  input  logic       rst_hs,

  input  logic       tri_done,

  // Retire entries
  input  logic       ret_valid,
  output logic       ret_ready,
  input  logic [2:0] ret_nout,
  input  logic [8:0] ret_free,
  input  logic [3:0] ret_nslots,

  output logic [8:0] ring_tail,
  output logic       slot_free_valid,
  output logic [3:0] slot_free_count,

  output logic       busy
);

  // ------------------------------------------------------------ done pin
  logic done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= tri_done & ~rst_hs;
    end
  end

  // ------------------------------------------------------------ retire queue
  // Thirty-one queued entries and a head register, which keeps the retire
  // decision and its sums on flops.
  logic        q_valid;
  logic [15:0] q_data;
  logic        q_full;
  logic [4:0]  q_count;
  logic        q_pop;
  logic        retire;

  zclp_fifo #(
    .WIDTH (16),
    .DEPTH (31)
  ) u_queue (
    .clk        (clk),
    .gclk       (gclk),
    .rst        (rst),
    .push       (ret_valid & ret_ready),
    .push_data  ({ret_nslots, ret_free, ret_nout}),
    .pop        (q_pop),
    .head_valid (q_valid),
    .head_data  (q_data),
    .full       (q_full),
    .count      (q_count)
  );

  assign ret_ready = ~q_full;

  logic       h_valid;
  logic [2:0] h_nout;
  logic [8:0] h_free;
  logic [3:0] h_nslots;

  assign q_pop = q_valid & (~h_valid | retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else if (~h_valid | retire) begin
      h_valid <= q_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (q_pop) begin
      {h_nslots, h_free, h_nout} <= q_data;
    end
  end

  // ------------------------------------------------------------ done count
  // Pulses only come for accepted outputs whose triangle has not retired,
  // at most seven for each queued or pending entry, so nine bits hold them.
  logic [8:0] done_count;
  logic [8:0] done_sum;
  logic [8:0] done_left;

  assign retire    = h_valid & (done_count >= 9'(h_nout));
  assign done_sum  = done_count + 9'(done_q);
  assign done_left = done_sum - 9'(h_nout);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count <= 9'd0;
    end else begin
      done_count <= retire ? done_left : done_sum;
    end
  end

  // ------------------------------------------------------------ release
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail       <= 9'd0;
      slot_free_valid <= 1'b0;
    end else begin
      if (retire) begin
        ring_tail <= ring_tail + h_free;
      end
      slot_free_valid <= retire & (h_nslots != 4'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (retire && (h_nslots != 4'd0)) begin
      slot_free_count <= h_nslots;
    end
  end

  assign busy = q_valid | h_valid | slot_free_valid;

  logic unused_count;
  assign unused_count = ^q_count;

endmodule
