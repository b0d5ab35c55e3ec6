// ============================================================================
// zclp_interp_fetch.sv  Interpolator operand fetch and operand buffer
// ============================================================================

module zclp_interp_fetch (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst,

  // Vertex whose beats each bank fetches next
  input  logic [2:0]      fetch_valid,
  input  logic [2:0][7:0] fetch_idx,
  input  logic [2:0]      fetch_chain,
  input  logic [2:0][4:0] fetch_key,
  output logic [2:0]      fetch_done,

  // Issue side
  input  logic            use_valid,
  input  logic [3:0]      use_entry,
  output logic [11:0]     entry_ready,
  input  logic [3:0]      read_entry,
  input  logic [3:0]      read_second,
  input  logic [2:0]      read_split,
  output logic [255:0]    read_words,

  // Ring attribute pairs
  output logic            ra_rd_req,
  input  logic            ra_rd_gnt,
  output logic [1:0]      ra_rd_pair,
  output logic [7:0]      ra_rd_addr,
  input  logic [255:0]    ra_rd_data,

  output logic            busy
);

  // Bank x (entries 4x to 4x + 3) holds beats 1 to 4 of original vertex x
  // of the vertex that reads them next
  localparam int ENTRIES = 12;

  logic [255:0]       entry_data [ENTRIES];
  logic [7:0]         entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_tagged;
  logic [ENTRIES-1:0] entry_landed;
  logic [1:0]         entry_uses [ENTRIES];

  // ------------------------------------------------------------ fetch step
  // Each bank walks its four entries per vertex. An entry is reused when it
  // already holds that ring vertex's beat, and otherwise requested once the
  // vertex before has read it. The bank whose data is needed first gets the
  // request register.
  logic [1:0]      bank_pos [3];
  logic [3:0]      bank_entry [3];
  logic [2:0]      bank_match;
  logic [2:0]      bank_reuse;
  logic [2:0]      bank_want;
  logic [2:0]      bank_load;
  logic [2:0]      bank_step;
  logic [1:0]      winner;
  logic            winner_valid;

  logic            request_valid;
  logic [3:0]      request_entry;
  logic [7:0]      request_addr;
  logic            request_taken;
  logic            request_free;

  assign request_taken = request_valid & ra_rd_gnt;
  assign request_free  = ~request_valid | ra_rd_gnt;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      bank_entry[x] = 4'(4 * x) + 4'(bank_pos[x]);
      bank_match[x] = fetch_chain[x] & entry_tagged[bank_entry[x]]
                    & (entry_tag[bank_entry[x]] == fetch_idx[x]);
      bank_reuse[x] = fetch_valid[x] & bank_match[x];
      bank_want[x]  = fetch_valid[x] & ~bank_match[x] & (entry_uses[bank_entry[x]] == 2'd0);
    end
  end

  always_comb begin
    winner       = '0;
    winner_valid = 1'b0;
    for (int x = 0; x < 3; x++) begin
      if (bank_want[x] && (!winner_valid || fetch_key[x] < fetch_key[winner])) begin
        winner       = 2'(x);
        winner_valid = 1'b1;
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      bank_load[x]  = winner_valid & request_free & (winner == 2'(x));
      bank_step[x]  = bank_reuse[x] | bank_load[x];
      fetch_done[x] = bank_step[x] & (bank_pos[x] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < 3; x++) begin
        bank_pos[x] <= '0;
      end
    end else begin
      for (int x = 0; x < 3; x++) begin
        if (bank_step[x]) begin
          bank_pos[x] <= bank_pos[x] + 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------- request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (|bank_load) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (|bank_load) begin
      request_entry <= bank_entry[winner];
      request_addr  <= fetch_idx[winner];
    end
  end

  assign ra_rd_req  = request_valid;
  assign ra_rd_pair = request_entry[1:0];
  assign ra_rd_addr = request_addr;

  // ------------------------------------------------------------ read return
  // Data of a grant in cycle t is on ra_rd_data in cycle t + 2
  logic [1:0] return_valid;
  logic [3:0] return_entry [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], request_taken};
    end
  end

  always_ff @(posedge gclk) begin
    if (request_taken) begin
      return_entry[0] <= request_entry;
    end
    if (return_valid[0]) begin
      return_entry[1] <= return_entry[0];
    end
  end

  // ---------------------------------------------------------- entry state
  // entry_uses counts the vertices still to read an entry, at most the one
  // reading the bank and the one after it
  logic [ENTRIES-1:0] entry_step;
  logic [ENTRIES-1:0] entry_load;

  always_comb begin
    entry_step = '0;
    entry_load = '0;
    for (int x = 0; x < 3; x++) begin
      entry_step[bank_entry[x]] = bank_step[x];
      entry_load[bank_entry[x]] = bank_load[x];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tagged <= '0;
      entry_landed <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_uses[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_load[e]) begin
          entry_tagged[e] <= 1'b1;
          entry_landed[e] <= 1'b0;
        end else if (return_valid[1] && return_entry[1] == 4'(e)) begin
          entry_landed[e] <= 1'b1;
        end
        entry_uses[e] <= entry_uses[e]
                       + 2'(entry_step[e])
                       - 2'(use_valid && use_entry == 4'(e));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        entry_tag[e] <= fetch_idx[e / 4];
      end
    end
    if (return_valid[1]) begin
      entry_data[return_entry[1]] <= ra_rd_data;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_ready[e] = (entry_uses[e] != 2'd0) & entry_landed[e];
    end
  end

`ifndef SYNTHESIS
  // Power-up state is random until the first reset, so the checks
  // start after it
  logic checks_armed = 1'b0;

  // Only a ready entry is read, and a third pending use never arises
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (!rst && checks_armed) begin
      assert (!use_valid || entry_ready[use_entry]);
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(entry_step[e] && entry_uses[e] == 2'd2));
      end
    end
  end
`endif

  // ---------------------------------------------------------- operand read
  // Words at or above the split come from read_entry and the words below it
  // from read_second. Each word position has its own entry select, so the
  // buffer needs one 12:1 mux per bit.
  logic [3:0] word_entry [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_entry[j] = (3'(j) >= read_split) ? read_entry : read_second;
      read_words[32*j +: 32] = entry_data[word_entry[j]][32*j +: 32];
    end
  end

  // A bank with a vertex to fetch, a request or a return in flight keeps the
  // operand buffer's gate open
  assign busy = (|fetch_valid) | request_valid | (|return_valid);

endmodule
