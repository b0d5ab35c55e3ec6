// ============================================================================
// zclp_interp_lane.sv  Interpolator FMA lane with accumulator queue
// ============================================================================

module zclp_interp_lane #(
  parameter int ACC_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  // Issue
  input  logic        issue_valid,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_b,
  input  logic        issue_acc,
  input  logic [5:0]  issue_tag,

  // Partial sums from the producing lane
  input  logic        acc_valid,
  input  logic [31:0] acc_data,

  // Result
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [5:0]  res_tag
);

  localparam int AW = (ACC_DEPTH > 1) ? $clog2(ACC_DEPTH) : 1;
  localparam int CW = $clog2(ACC_DEPTH + 1);

  // ------------------------------------------------------- accumulator queue
  logic [31:0]   acc_mem [ACC_DEPTH];
  logic [AW-1:0] acc_wr;
  logic [AW-1:0] acc_rd;
  logic [CW-1:0] acc_count;
  logic          acc_empty;
  logic          acc_bypass;
  logic          acc_push;
  logic          acc_pop;
  logic [31:0]   issue_c;

  // The schedule guarantees that a partial sum is at the producer's output
  // no later than the issue of its consumer. When the queue is empty it is
  // arriving in this very cycle and is taken straight from the producer.
  assign acc_empty  = (acc_count == '0);
  assign acc_bypass = issue_valid & issue_acc & acc_empty;
  assign acc_pop    = issue_valid & issue_acc & ~acc_empty;
  assign acc_push   = acc_valid & ~acc_bypass;

  always_comb begin
    if (!issue_acc) begin
      issue_c = zclp_pkg::FP_MINUS_ZERO;
    end else if (acc_empty) begin
      issue_c = acc_data;
    end else begin
      issue_c = acc_mem[acc_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_wr    <= '0;
      acc_rd    <= '0;
      acc_count <= '0;
    end else begin
      if (acc_push) begin
        acc_wr <= (acc_wr == AW'(ACC_DEPTH - 1)) ? '0 : acc_wr + 1'b1;
      end
      if (acc_pop) begin
        acc_rd <= (acc_rd == AW'(ACC_DEPTH - 1)) ? '0 : acc_rd + 1'b1;
      end
      if (acc_push != acc_pop) begin
        acc_count <= acc_push ? acc_count + 1'b1 : acc_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_push) begin
      acc_mem[acc_wr] <= acc_data;
    end
  end

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // The schedule never overfills the queue and never bypasses a missing sum
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(acc_push && !acc_pop && acc_count == CW'(ACC_DEPTH)));
      assert (!acc_bypass || acc_valid);
    end
  end
`endif

  // --------------------------------------------------------- input register
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [5:0]  in_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      in_a   <= issue_a;
      in_b   <= issue_b;
      in_c   <= issue_c;
      in_tag <= issue_tag;
    end
  end

  // -------------------------------------------------------------------- FMA
  zclp_fp_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .a         (in_a),
    .b         (in_b),
    .c         (in_c),
    .out_valid (res_valid),
    .result    (res_data)
  );

  // --------------------------------------------------------------- tag pipe
  // Stage s holds the tag of the operation that is s + 1 cycles into the FMA
  localparam int STAGES = zclp_pkg::FMA_LATENCY;

  logic [STAGES-2:0] tag_valid;
  logic [5:0]        tag_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_pipe[0] <= in_tag;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_tag
    always_ff @(posedge clk) begin
      if (tag_valid[s-1]) begin
        tag_pipe[s] <= tag_pipe[s-1];
      end
    end
  end

  assign res_tag = tag_pipe[STAGES-1];

endmodule
