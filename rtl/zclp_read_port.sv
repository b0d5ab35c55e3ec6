// ============================================================================
// zclp_read_port.sv  Vertex read port, five-cycle pipeline
// ============================================================================

module zclp_read_port (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         rst_hs,

  // Pins
  input  logic         rd_valid,
  input  logic [8:0]   rd_ref,
  input  logic [2:0]   rd_beat,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,

  // Request to the stores, and their group mux outputs
  output logic         rp_valid,
  output logic [8:0]   rp_ref,
  output logic [2:0]   rp_beat,
  input  logic [255:0] rs_rd_data,
  input  logic [255:0] cs_rd_data,

  output logic         busy
);

  // -------------------------------------------------------- request register
  always_ff @(posedge clk) begin
    if (rst | rst_hs) begin
      rp_valid <= 1'b0;
    end else begin
      rp_valid <= rd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_valid) begin
      rp_ref  <= rd_ref;
      rp_beat <= rd_beat;
    end
  end

  // ------------------------------------------------------- source pipeline
  // Beats 5 to 7 select neither store and read as zero
  logic       beat_valid;
  logic [2:0] valid_q;
  logic [1:0] source_q;
  logic [1:0] source_out;

  assign beat_valid = (rp_beat <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], rp_valid};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      source_q   <= 2'd0;
      source_out <= 2'd0;
    end else begin
      source_q   <= {rp_valid & beat_valid & rp_ref[8],
                     rp_valid & beat_valid & ~rp_ref[8]};
      source_out <= source_q;
    end
  end

  // ---------------------------------------------------------- merge register
  logic [255:0] merge_data;

  always_ff @(posedge gclk) begin
    if (valid_q[1]) begin
      merge_data <= ({256{source_out[0]}} & rs_rd_data)
                  | ({256{source_out[1]}} & cs_rd_data);
    end
  end

  // --------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (rst | rst_hs) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= valid_q[2];
    end
  end

  always_ff @(posedge gclk) begin
    if (valid_q[2]) begin
      rd_data <= merge_data;
    end
  end

  assign busy = rp_valid | (|valid_q);

endmodule
