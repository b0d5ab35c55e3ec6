// ============================================================================
// zclp_clip_store.sv  Clip-vertex macros, write buffers and done pointer
// ============================================================================

module zclp_clip_store (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  // Read port
  input  logic         rp_valid,
  // Slot references keep bits 7:6 at zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   rp_ref,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   rp_beat,
  output logic [255:0] cs_rd_data,

  // Position writes
  input  logic         cpw_valid,
  output logic         cpw_ready,
  input  logic [5:0]   cpw_slot,
  input  logic [191:0] cpw_data,

  // Attribute writes
  input  logic         caw_valid,
  output logic         caw_ready,
  input  logic [1:0]   caw_beat,
  input  logic [5:0]   caw_slot,
  input  logic [255:0] caw_data,

  output logic [6:0]   done_ptr,

  output logic         busy
);

  // Macro 0 holds positions, macros 1 to 4 attribute beats 1 to 4
  localparam int MACROS = 5;

  // ------------------------------------------------------ read port targets
  logic [MACROS-1:0] rp_hit;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      rp_hit[m] = rp_valid & rp_ref[8] & (rp_beat == 3'(m));
    end
  end

  // ----------------------------------------------------------- write buffers
  logic [MACROS-1:0] buffer_valid;
  logic [5:0]        buffer_slot [MACROS];
  logic [191:0]      pos_buffer_data;
  logic [255:0]      attr_buffer_data [1:MACROS-1];
  logic [MACROS-1:0] buffer_load;
  logic [MACROS-1:0] drain;
  logic [MACROS-1:0] buffer_free;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      drain[m]       = buffer_valid[m] & ~rp_hit[m];
      buffer_free[m] = ~buffer_valid[m] | drain[m];
    end
  end

  assign cpw_ready = buffer_free[0];
  assign caw_ready = buffer_free[3'(caw_beat) + 3'd1];

  always_comb begin
    buffer_load[0] = cpw_valid & cpw_ready;
    for (int m = 1; m < MACROS; m++) begin
      buffer_load[m] = caw_valid & caw_ready & (caw_beat == 2'(m - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_load | (buffer_valid & ~drain);
    end
  end

  always_ff @(posedge gclk) begin
    if (buffer_load[0]) begin
      buffer_slot[0]  <= cpw_slot;
      pos_buffer_data <= cpw_data;
    end
  end

  for (genvar m = 1; m < MACROS; m++) begin : g_attr_buffer
    always_ff @(posedge gclk) begin
      if (buffer_load[m]) begin
        buffer_slot[m]      <= caw_slot;
        attr_buffer_data[m] <= caw_data;
      end
    end
  end

  // ------------------------------------------------ macro input registers
  logic [MACROS-1:0] access;
  logic [MACROS-1:0] macro_ce_q;
  logic [MACROS-1:0] macro_we_q;
  logic [5:0]        macro_addr_q [MACROS];
  logic [191:0]      pos_wdata_q;
  logic [255:0]      attr_wdata_q [1:MACROS-1];
  logic [255:0]      macro_rdata  [MACROS];

  assign access = rp_hit | drain;

  always_ff @(posedge gclk) begin
    if (rst) begin
      macro_ce_q <= '0;
    end else begin
      macro_ce_q <= access;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_regs
    always_ff @(posedge gclk) begin
      if (access[m]) begin
        macro_we_q[m]   <= drain[m];
        macro_addr_q[m] <= rp_hit[m] ? rp_ref[5:0] : buffer_slot[m];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (drain[0]) begin
      pos_wdata_q <= pos_buffer_data;
    end
  end

  // Bits 255:192 of the position macro are tied to zero
  zclp_sram_64x256 u_sram_pos (
    .clk   (gclk),
    .ce    (macro_ce_q[0]),
    .we    (macro_we_q[0]),
    .addr  (macro_addr_q[0]),
    .wdata ({64'd0, pos_wdata_q}),
    .rdata (macro_rdata[0])
  );

  for (genvar m = 1; m < MACROS; m++) begin : g_attr
    always_ff @(posedge gclk) begin
      if (drain[m]) begin
        attr_wdata_q[m] <= attr_buffer_data[m];
      end
    end

    zclp_sram_64x256 u_sram (
      .clk   (gclk),
      .ce    (macro_ce_q[m]),
      .we    (macro_we_q[m]),
      .addr  (macro_addr_q[m]),
      .wdata (attr_wdata_q[m]),
      .rdata (macro_rdata[m])
    );
  end

  // ------------------------------------------------------------ done pointer
  // Writes reach each macro in slot order, so a count of the writes each
  // macro has taken is its next slot sequence number.
  logic [6:0]        taken [MACROS];
  logic [MACROS-1:0] ahead;

  for (genvar m = 0; m < MACROS; m++) begin : g_taken
    always_ff @(posedge clk) begin
      if (rst) begin
        taken[m] <= 7'd0;
      end else if (drain[m]) begin
        taken[m] <= taken[m] + 7'd1;
      end
    end

    assign ahead[m] = (taken[m] != done_ptr);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_ptr <= 7'd0;
    end else if (&ahead) begin
      done_ptr <= done_ptr + 7'd1;
    end
  end

  // ----------------------------------------------------- read port group mux
  logic [MACROS-1:0] rp_sel_q;
  logic [MACROS-1:0] rp_sel_out;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rp_sel_q   <= '0;
      rp_sel_out <= '0;
    end else begin
      rp_sel_q   <= rp_hit;
      rp_sel_out <= rp_sel_q;
    end
  end

  // Beat 0 returns x, y, z, w only
  always_comb begin
    cs_rd_data = {256{rp_sel_out[0]}} & {128'd0, macro_rdata[0][127:0]};
    for (int m = 1; m < MACROS; m++) begin
      cs_rd_data = cs_rd_data | ({256{rp_sel_out[m]}} & macro_rdata[m]);
    end
  end

  // A full write buffer, a macro access or a read select in flight keeps the
  // store's gate open
  assign busy = (|buffer_valid) | (|macro_ce_q) | (|rp_sel_q) | (|rp_sel_out);

endmodule
