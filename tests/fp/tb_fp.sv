// ============================================================================
// tb_fp.sv  Vector testbench for the FMA and divider pipelines
// ============================================================================

module tb_fp;

  localparam int MAX_VECTORS = 1 << 19;
  localparam int FMA_LATENCY = zclp_pkg::FMA_LATENCY;
  localparam int DIV_LATENCY = zclp_pkg::DIV_LATENCY;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors and run options
  // --------------------------------------------------------------------------

  logic [127:0] fma_vectors [MAX_VECTORS];
  logic [95:0]  div_vectors [MAX_VECTORS];
  int           fma_count;
  int           div_count;
  int           gap_percent;
  int           seed;
  string        fma_path;
  string        div_path;

  initial begin
    if (!$value$plusargs("fma=%s", fma_path)) fma_path = "fma.hex";
    if (!$value$plusargs("div=%s", div_path)) div_path = "div.hex";
    if (!$value$plusargs("fma_count=%d", fma_count)) fma_count = 0;
    if (!$value$plusargs("div_count=%d", div_count)) div_count = 0;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (fma_count > MAX_VECTORS || div_count > MAX_VECTORS) begin
      $fatal(1, "vector count above %0d", MAX_VECTORS);
    end
    $readmemh(fma_path, fma_vectors, 0, fma_count - 1);
    $readmemh(div_path, div_vectors, 0, div_count - 1);
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        fma_in_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic        fma_out_valid;
  logic [31:0] fma_result;

  logic        div_in_valid;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic        div_out_valid;
  logic [31:0] div_result;

  zclp_fp_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fma_in_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .out_valid (fma_out_valid),
    .result    (fma_result)
  );

  zclp_fp_div u_div (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (div_in_valid),
    .a         (div_a),
    .b         (div_b),
    .out_valid (div_out_valid),
    .result    (div_result)
  );

  // --------------------------------------------------------------------------
  // Stimulus: one operation per cycle, or random idle cycles
  // --------------------------------------------------------------------------

  int     fma_issued;
  int     div_issued;
  int     cycle;
  int     fma_issue_cycle [$];
  int     div_issue_cycle [$];
  int     fma_issue_index [$];
  int     div_issue_index [$];
  logic   flush_test;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle        = 0;
    fma_issued   = 0;
    div_issued   = 0;
    flush_test   = 1'b0;
    fma_in_valid = 1'b0;
    div_in_valid = 1'b0;
    fma_a        = '0;
    fma_b        = '0;
    fma_c        = '0;
    div_a        = '0;
    div_b        = '0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while (fma_issued < fma_count || div_issued < div_count) begin
      @(negedge clk);
      fma_in_valid = 1'b0;
      div_in_valid = 1'b0;
      fma_a        = $urandom;
      fma_b        = $urandom;
      fma_c        = $urandom;
      div_a        = $urandom;
      div_b        = $urandom;
      if (fma_issued < fma_count && ($urandom % 100) >= gap_percent) begin
        fma_in_valid = 1'b1;
        {fma_a, fma_b, fma_c} = fma_vectors[fma_issued][127:32];
        fma_issue_cycle.push_back(cycle);
        fma_issue_index.push_back(fma_issued);
        fma_issued++;
      end
      if (div_issued < div_count && ($urandom % 100) >= gap_percent) begin
        div_in_valid = 1'b1;
        {div_a, div_b} = div_vectors[div_issued][95:32];
        div_issue_cycle.push_back(cycle);
        div_issue_index.push_back(div_issued);
        div_issued++;
      end
    end
    @(negedge clk);
    fma_in_valid = 1'b0;
    div_in_valid = 1'b0;
    repeat (DIV_LATENCY + 2) @(posedge clk);

    // Reset with operations in flight: nothing may come out afterwards
    @(negedge clk);
    fma_in_valid = 1'b1;
    div_in_valid = 1'b1;
    repeat (2) @(negedge clk);
    fma_in_valid = 1'b0;
    div_in_valid = 1'b0;
    rst          = 1'b1;
    flush_test   = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (DIV_LATENCY + 2) @(posedge clk);
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int fma_checked;
  int div_checked;
  int fma_mismatches;
  int div_mismatches;
  int protocol_errors;

  initial begin
    fma_checked     = 0;
    div_checked     = 0;
    fma_mismatches  = 0;
    div_mismatches  = 0;
    protocol_errors = 0;
  end

  always @(posedge clk) begin
    if (!rst && fma_out_valid) begin
      if (flush_test || fma_issue_cycle.size() == 0) begin
        protocol_errors++;
        $display("ERROR fma out_valid without an operation in flight at cycle %0d", cycle);
      end else begin
        int issue_cycle;
        int index;
        logic [31:0] expected;
        issue_cycle = fma_issue_cycle.pop_front();
        index       = fma_issue_index.pop_front();
        expected    = fma_vectors[index][31:0];
        if (cycle - issue_cycle != FMA_LATENCY) begin
          protocol_errors++;
          $display("ERROR fma vector %0d latency %0d", index, cycle - issue_cycle);
        end
        if (fma_result !== expected) begin
          fma_mismatches++;
          if (fma_mismatches <= 20) begin
            $display("MISMATCH fma vector %0d: a=%08h b=%08h c=%08h got %08h expected %08h", index,
                     fma_vectors[index][127:96], fma_vectors[index][95:64], fma_vectors[index][63:32],
                     fma_result, expected);
          end
        end
        fma_checked++;
      end
    end

    if (!rst && div_out_valid) begin
      if (flush_test || div_issue_cycle.size() == 0) begin
        protocol_errors++;
        $display("ERROR div out_valid without an operation in flight at cycle %0d", cycle);
      end else begin
        int issue_cycle;
        int index;
        logic [31:0] expected;
        issue_cycle = div_issue_cycle.pop_front();
        index       = div_issue_index.pop_front();
        expected    = div_vectors[index][31:0];
        if (cycle - issue_cycle != DIV_LATENCY) begin
          protocol_errors++;
          $display("ERROR div vector %0d latency %0d", index, cycle - issue_cycle);
        end
        if (div_result !== expected) begin
          div_mismatches++;
          if (div_mismatches <= 20) begin
            $display("MISMATCH div vector %0d: a=%08h b=%08h got %08h expected %08h", index,
                     div_vectors[index][95:64], div_vectors[index][63:32], div_result, expected);
          end
        end
        div_checked++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath coverage
  // --------------------------------------------------------------------------

  int cover_negative_sum;
  int cover_negative_carry;
  int cover_sub_sticky;
  int cover_exact_zero;
  int cover_fma_flush;
  int cover_fma_overflow;
  int cover_div_negative;
  int cover_div_low_quotient;
  int cover_div_exact;
  int cover_div_flush;

  initial begin
    cover_negative_sum     = 0;
    cover_negative_carry   = 0;
    cover_sub_sticky       = 0;
    cover_exact_zero       = 0;
    cover_fma_flush        = 0;
    cover_fma_overflow     = 0;
    cover_div_negative     = 0;
    cover_div_low_quotient = 0;
    cover_div_exact        = 0;
    cover_div_flush        = 0;
  end

  always @(posedge clk) begin
    if (u_fma.valid_q[0] && u_fma.s1_sub && !u_fma.s1_addend[0]) cover_sub_sticky++;
    if (u_fma.valid_q[1] && u_fma.sum_negative) cover_negative_sum++;
    if (u_fma.valid_q[1] && u_fma.norm_carry) cover_negative_carry++;
    if (u_fma.valid_q[1] && u_fma.exact_zero && !u_fma.s2_zero) cover_exact_zero++;
    if (u_fma.valid_q[2] && !u_fma.s3_nan && !u_fma.s3_inf && !u_fma.s3_zero && !u_fma.s3_exact_zero) begin
      if (u_fma.exp_rounded <= 0) cover_fma_flush++;
      if (u_fma.exp_rounded >= 255) cover_fma_overflow++;
    end
    if (u_div.valid_q[9] && u_div.remainder_negative) cover_div_negative++;
    if (u_div.valid_q[10] && !u_div.s11_nan && !u_div.s11_inf && !u_div.s11_zero) begin
      if (!u_div.quot_high) cover_div_low_quotient++;
      if (!u_div.mant_sticky && !u_div.mant_round) cover_div_exact++;
      if (u_div.exp_rounded <= 0) cover_div_flush++;
    end
  end

  task automatic finish_run();
    int missing;
    missing = (fma_count - fma_checked) + (div_count - div_checked);
    $display("fma: %0d vectors checked, %0d mismatches", fma_checked, fma_mismatches);
    $display("div: %0d vectors checked, %0d mismatches", div_checked, div_mismatches);
    $display("protocol errors %0d, results missing %0d", protocol_errors, missing);
    $display("fma coverage: negative sum %0d, negative with carry %0d, subtracted sticky %0d, exact zero %0d, flush %0d, overflow %0d",
             cover_negative_sum, cover_negative_carry, cover_sub_sticky, cover_exact_zero, cover_fma_flush, cover_fma_overflow);
    $display("div coverage: negative remainder %0d, quotient below 1 %0d, exact %0d, flush %0d",
             cover_div_negative, cover_div_low_quotient, cover_div_exact, cover_div_flush);
    if (fma_mismatches == 0 && div_mismatches == 0 && protocol_errors == 0 && missing == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "fp unit test failed");
    end
  endtask

endmodule
