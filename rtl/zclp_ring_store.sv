// ============================================================================
// zclp_ring_store.sv  Vertex ring macros, arbitration and read muxes
// ============================================================================

module zclp_ring_store (
  input  logic         clk,
  input  logic         rst,

  // Read port
  input  logic         rp_valid,
  input  logic [8:0]   rp_ref,
  input  logic [2:0]   rp_beat,
  output logic [255:0] rs_rd_data,

  // Position group
  input  logic         pos_wr_req,
  output logic         pos_wr_gnt,
  input  logic [7:0]   pos_wr_addr,
  input  logic [127:0] pos_wr_xyzw,
  input  logic [6:0]   pos_wr_outcode,
  input  logic         pos_rd_req,
  output logic         pos_rd_gnt,
  input  logic [7:0]   pos_rd_addr,
  output logic [127:0] pos_rd_xyzw,

  // Attribute pairs
  input  logic         attr_wr_req,
  output logic         attr_wr_gnt,
  input  logic [1:0]   attr_wr_pair,
  input  logic [7:0]   attr_wr_addr,
  input  logic [255:0] attr_wr_data,
  input  logic         ra_rd_req,
  output logic         ra_rd_gnt,
  input  logic [1:0]   ra_rd_pair,
  input  logic [7:0]   ra_rd_addr,
  output logic [255:0] ra_rd_data,

  output logic         busy
);

  // ------------------------------------------------------------ arbitration
  // Read port targets in cycle 1
  logic       rp_ring;
  logic       rp_pos;
  logic [3:0] rp_pair;

  assign rp_ring = rp_valid & ~rp_ref[8];
  assign rp_pos  = rp_ring & (rp_beat == 3'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rp_pair[k] = rp_ring & (rp_beat == 3'(k + 1));
    end
  end

  // Read port, then intake writes, then clip engine reads
  assign pos_wr_gnt = pos_wr_req & ~rp_pos;
  assign pos_rd_gnt = pos_rd_req & ~rp_pos & ~pos_wr_req;

  // Each pair arbitrates on its own
  logic [3:0] pair_wr;
  logic [3:0] pair_rd;
  logic [3:0] pair_access;

  assign attr_wr_gnt = attr_wr_req & ~rp_pair[attr_wr_pair];
  assign ra_rd_gnt   = ra_rd_req & ~rp_pair[ra_rd_pair]
                     & ~(attr_wr_req & (attr_wr_pair == ra_rd_pair));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_wr[k]     = attr_wr_gnt & (attr_wr_pair == 2'(k));
      pair_rd[k]     = ra_rd_gnt & (ra_rd_pair == 2'(k));
      pair_access[k] = rp_pair[k] | pair_wr[k] | pair_rd[k];
    end
  end

  // ----------------------------------------------- position macro registers
  logic         pos_access;
  logic         pos_ce_q;
  logic         pos_we_q;
  logic [7:0]   pos_addr_q;
  logic [135:0] pos_wdata_q;

  assign pos_access = rp_pos | pos_wr_gnt | pos_rd_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_ce_q <= 1'b0;
    end else begin
      pos_ce_q <= pos_access;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_access) begin
      pos_we_q <= pos_wr_gnt;
      if (rp_pos) begin
        pos_addr_q <= rp_ref[7:0];
      end else if (pos_wr_gnt) begin
        pos_addr_q <= pos_wr_addr;
      end else begin
        pos_addr_q <= pos_rd_addr;
      end
    end
  end

  // Macro m holds coordinate m, with two outcode bits on top
  always_ff @(posedge clk) begin
    if (pos_wr_gnt) begin
      pos_wdata_q <= {1'b0, pos_wr_outcode[6], pos_wr_xyzw[127:96],
                      pos_wr_outcode[5:4],     pos_wr_xyzw[95:64],
                      pos_wr_outcode[3:2],     pos_wr_xyzw[63:32],
                      pos_wr_outcode[1:0],     pos_wr_xyzw[31:0]};
    end
  end

  // --------------------------------------------------------- position macros
  logic [33:0] pos_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_pos
    zclp_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (pos_ce_q),
      .we    (pos_we_q),
      .addr  (pos_addr_q),
      .wdata (pos_wdata_q[34 * m +: 34]),
      .rdata (pos_rdata[m])
    );

    assign pos_rd_xyzw[32 * m +: 32] = pos_rdata[m][31:0];
  end

  // -------------------------------------------- attribute pair registers
  logic [3:0]   pair_ce_q;
  logic [3:0]   pair_we_q;
  logic [7:0]   pair_addr_q  [4];
  logic [255:0] pair_wdata_q [4];
  logic [255:0] pair_rdata   [4];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_ce_q[k] <= 1'b0;
      end else begin
        pair_ce_q[k] <= pair_access[k];
      end
    end

    always_ff @(posedge clk) begin
      if (pair_access[k]) begin
        pair_we_q[k] <= pair_wr[k];
        if (rp_pair[k]) begin
          pair_addr_q[k] <= rp_ref[7:0];
        end else if (pair_wr[k]) begin
          pair_addr_q[k] <= attr_wr_addr;
        end else begin
          pair_addr_q[k] <= ra_rd_addr;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pair_wr[k]) begin
        pair_wdata_q[k] <= attr_wr_data;
      end
    end

    // Low half in the even macro
    zclp_sram_256x128 u_sram_lo (
      .clk   (clk),
      .ce    (pair_ce_q[k]),
      .we    (pair_we_q[k]),
      .addr  (pair_addr_q[k]),
      .wdata (pair_wdata_q[k][127:0]),
      .rdata (pair_rdata[k][127:0])
    );

    zclp_sram_256x128 u_sram_hi (
      .clk   (clk),
      .ce    (pair_ce_q[k]),
      .we    (pair_we_q[k]),
      .addr  (pair_addr_q[k]),
      .wdata (pair_wdata_q[k][255:128]),
      .rdata (pair_rdata[k][255:128])
    );
  end

  // ------------------------------------------------- interpolator read data
  // The pair index follows the access to the cycle in which data is out
  logic       ra_valid_q;
  logic [1:0] ra_pair_q;
  logic [1:0] ra_pair_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid_q <= 1'b0;
    end else begin
      ra_valid_q <= ra_rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (ra_rd_gnt) begin
      ra_pair_q <= ra_rd_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (ra_valid_q) begin
      ra_pair_out <= ra_pair_q;
    end
  end

  assign ra_rd_data = pair_rdata[ra_pair_out];

  // ----------------------------------------------------- read port group mux
  // One-hot selects, delayed to cycle 3, keep the mux to a flat AND-OR
  logic [4:0] rp_sel_q;
  logic [4:0] rp_sel_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_sel_q   <= 5'd0;
      rp_sel_out <= 5'd0;
    end else begin
      rp_sel_q   <= {rp_pair, rp_pos};
      rp_sel_out <= rp_sel_q;
    end
  end

  always_comb begin
    rs_rd_data = {256{rp_sel_out[0]}} & {128'd0, pos_rd_xyzw};
    for (int k = 0; k < 4; k++) begin
      rs_rd_data = rs_rd_data | ({256{rp_sel_out[k + 1]}} & pair_rdata[k]);
    end
  end

  // A macro access or a read select still in flight keeps the store's gate open
  assign busy = pos_ce_q | (|pair_ce_q) | ra_valid_q | (|rp_sel_q) | (|rp_sel_out);

endmodule
