// ============================================================================
// zclp_fifo.sv  Parameterized flop-based FIFO
// ============================================================================

module zclp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH+1);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    rd_ptr;
  logic [PW-1:0]    wr_ptr_next;
  logic [PW-1:0]    rd_ptr_next;

  // Pointer wrap for any depth
  assign wr_ptr_next = (wr_ptr == PW'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
  assign rd_ptr_next = (rd_ptr == PW'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr_next;
      end
      if (pop) begin
        rd_ptr <= rd_ptr_next;
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Storage on the unit's gated clock, pointers on the ungated one
  always_ff @(posedge gclk) begin
    if (push) begin
      mem[wr_ptr] <= push_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = mem[rd_ptr];
  assign full       = (count == CW'(DEPTH));

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Callers never push into a full FIFO or pop an empty one
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(push && full && !pop));
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
