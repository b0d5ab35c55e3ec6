// ============================================================================
// zclp_skid.sv  Pin-registered input skid buffer
// ============================================================================

module zclp_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst,
  input  logic             rst_hs,

  // Extra qualifier of the ready flop
  input  logic             allow,

  // Pin side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Consumer side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH+1);

  // The pin register is one of the DEPTH + 1 entries and keeps its beat
  // while the queue behind it is full.
  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic             take;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    rd_ptr;
  logic [CW-1:0]    count;
  logic             fifo_valid;
  logic             fifo_full;
  logic             fifo_select;
  logic             bypass;
  logic             push;
  logic             pop;

  assign take       = in_valid & in_ready;
  assign fifo_valid = (count != '0);
  assign fifo_full  = (count == CW'(DEPTH));

  // The oldest beat goes out first, from the queue head or else the pin
  // register.
  // fifo_select is a copy of fifo_valid on its own flop, so the wide data
  // select does not load the handshake logic.
  assign out_valid = fifo_valid | pin_valid;
  assign out_data  = fifo_select ? mem[rd_ptr] : pin_data;
  assign pop       = fifo_valid & out_ready;
  assign bypass    = pin_valid & ~fifo_valid & out_ready;
  assign push      = pin_valid & ~fifo_full & ~bypass;

  // ------------------------------------------------------------ pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= take | (pin_valid & ~bypass & ~push);
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      pin_data <= in_data;
    end
  end

  // ------------------------------------------------------------------ queue
  // A waiting pin beat is always written into the free tail entry, and only
  // the pointer waits for out_ready.
  always_ff @(posedge gclk) begin
    if (pin_valid && !fifo_full) begin
      mem[wr_ptr] <= pin_data;
    end
  end

  logic [CW:0] count_next;

  assign count_next = {1'b0, count} + (CW+1)'(push) - (CW+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      count       <= '0;
      fifo_select <= 1'b0;
    end else begin
      fifo_select <= (count_next != '0);
      if (push) begin
        wr_ptr <= (wr_ptr == PW'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == PW'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ ready flop
  // A beat may arrive at the edge that loads this flop (counted through the
  // current ready) and one more while the flop is high, so ready stays up
  // only while the held beats leave room for both among the DEPTH + 1.
  logic [CW:0] held_next;
  logic        room;

  assign held_next = {1'b0, count} + (CW+1)'(pin_valid) - (CW+1)'(pop | bypass);
  assign room      = (held_next + (CW+1)'(in_ready)) <= (CW+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst || rst_hs) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & room;
    end
  end

  assign busy = pin_valid | fifo_valid;

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // A beat only arrives while the pin register is empty or leaving
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!(take && pin_valid && !bypass && !push));
    end
  end
`endif

endmodule
