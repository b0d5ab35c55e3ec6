// ============================================================================
// zclp_clip_fetch.sv  Clip engine ring position fetch
// ============================================================================

module zclp_clip_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   phase,
  input  logic [6:0]   write_free,

  // Contexts, allocated in order 0, 1, 2, 0, ...
  input  logic         alloc,
  input  logic [71:0]  ctx_idx,

  // Ring position reads
  output logic         pos_rd_req,
  input  logic         pos_rd_gnt,
  output logic [7:0]   pos_rd_addr,
  input  logic [127:0] pos_rd_xyzw,

  // Polygon buffer write of one original vertex
  output logic         wr_valid,
  output logic [1:0]   wr_ctx,
  output logic [1:0]   wr_vertex,
  output logic [127:0] wr_xyzw
);

  logic [1:0] pending;
  logic [1:0] fetch_ctx;
  logic [1:0] fetch_vertex;
  logic       grant;
  logic       ctx_done;

  // Data returns two cycles after the grant and is written one cycle later,
  // in a phase that the vertex stream leaves free
  logic req_phase;

  assign req_phase = (phase & {write_free[2:0], write_free[6:3]}) != 7'd0;

  assign pos_rd_req  = (pending != 2'd0) & req_phase;
  assign pos_rd_addr = ctx_idx[24 * fetch_ctx + 8 * fetch_vertex +: 8];
  assign grant       = pos_rd_req & pos_rd_gnt;
  assign ctx_done    = grant & (fetch_vertex == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= '0;
      fetch_ctx    <= '0;
      fetch_vertex <= '0;
    end else begin
      pending <= pending + {1'b0, alloc} - {1'b0, ctx_done};
      if (grant) begin
        fetch_vertex <= ctx_done ? 2'd0 : fetch_vertex + 2'd1;
      end
      if (ctx_done) begin
        fetch_ctx <= (fetch_ctx == 2'd2) ? 2'd0 : fetch_ctx + 2'd1;
      end
    end
  end

  // Return pipeline
  logic       ret1_valid;
  logic [1:0] ret1_ctx;
  logic [1:0] ret1_vertex;
  logic       ret2_valid;
  logic [1:0] ret2_ctx;
  logic [1:0] ret2_vertex;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret1_valid <= 1'b0;
      ret2_valid <= 1'b0;
      wr_valid   <= 1'b0;
    end else begin
      ret1_valid <= grant;
      ret2_valid <= ret1_valid;
      wr_valid   <= ret2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      ret1_ctx    <= fetch_ctx;
      ret1_vertex <= fetch_vertex;
    end
    if (ret1_valid) begin
      ret2_ctx    <= ret1_ctx;
      ret2_vertex <= ret1_vertex;
    end
    if (ret2_valid) begin
      wr_ctx    <= ret2_ctx;
      wr_vertex <= ret2_vertex;
      wr_xyzw   <= pos_rd_xyzw;
    end
  end

endmodule
