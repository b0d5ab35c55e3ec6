// ============================================================================
// zclp_outcode_table.sv  Flop array of ring vertex outcodes
// ============================================================================

module zclp_outcode_table (
  input  logic       clk,

  input  logic       we,
  input  logic [7:0] waddr,
  input  logic [6:0] wdata,

  input  logic [7:0] raddr0,
  input  logic [7:0] raddr1,
  input  logic [7:0] raddr2,
  output logic [6:0] rdata0,
  output logic [6:0] rdata1,
  output logic [6:0] rdata2
);

  logic [6:0] table_q [256];

  always_ff @(posedge clk) begin
    if (we) begin
      table_q[waddr] <= wdata;
    end
  end

  assign rdata0 = table_q[raddr0];
  assign rdata1 = table_q[raddr1];
  assign rdata2 = table_q[raddr2];

endmodule
