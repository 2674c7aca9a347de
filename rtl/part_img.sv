// ===========================================================================
// part_img.sv : image memory writes, read-ahead and window reads
// ===========================================================================

module part_img #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       grp_id,
  input  logic             started,
  input  logic             img_valid,
  input  logic             img_init,
  input  logic [11:0]      img_index,
  input  logic [14:0]      img_weight,
  input  logic [1:0]       img_group,
  output logic             wr_init,
  output logic             wr_update,
  output logic [11:0]      wr_index,
  input  logic             fetch_start,
  input  logic             fetch_row_valid,
  input  logic [4:0]       fetch_row,
  input  logic [5:0]       fetch_word,
  input  logic             fetch_allowed,
  output logic             fetch_done,
  output logic [3:0]       mem_ce,
  output logic [3:0]       mem_we,
  output logic [3:0][7:0]  mem_addr,
  output logic [63:0]      mem_wdata,
  input  logic [3:0][63:0] mem_rdata,
  output logic [3:0]       tag_window,
  output logic [3:0][3:0]  tag_slot
);

  // Window words: a window of LANES + 12 samples starting anywhere in a word
  localparam int WORDS = (LANES + 14) / 4 + 1;

  // ---------------------------------------------------------------------------
  // Arriving sample
  // ---------------------------------------------------------------------------

  logic [9:0]  in_word;
  logic [1:0]  in_bank;
  logic [15:0] in_value;

  assign in_word  = img_index[11:2];
  assign in_bank  = img_index[3:2];
  assign in_value = img_group == grp_id ? {1'b0, img_weight} : 16'd0;

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // Initial weights fill every sample of a word in order, and the interlock
  // keeps window reads off samples not yet loaded, so their word starts from
  // zero. Pass updates merge into a copy of the old word read ahead: one
  // word a bank, refilled with the next word of that bank as soon as the
  // stream leaves it, twelve samples before it is needed.
  logic [63:0]      init_buffer;
  logic [9:0]       init_word;
  logic             init_open;
  logic [3:0][63:0] update_buffer;
  logic [9:0]       update_word;
  logic             init_same;
  logic [3:0]       in_slot;
  logic [63:0]      merge_base;
  logic [63:0]      merged;

  assign init_same = init_open && init_word == in_word;

  // The sample goes in through fixed slices. An indexed part-select here
  // comes back from synthesis as a select at a negative offset, which the
  // simulator takes as offset zero.
  always_comb begin
    for (int s = 0; s < 4; s++)
      in_slot[s] = img_index[1:0] == 2'(s);
    if (img_init)
      merge_base = init_same ? init_buffer : 64'd0;
    else
      merge_base = update_buffer[in_bank];
    for (int s = 0; s < 4; s++)
      merged[16 * s +: 16] = in_slot[s] ? in_value : merge_base[16 * s +: 16];
  end

  logic [3:0]      refill_pending;
  logic [3:0][7:0] refill_addr;
  logic [3:0]      refill_return;
  logic [3:0]      write_issue;
  logic [3:0]      refill_issue;
  logic [3:0]      window_issue;
  logic [3:0][2:0] window_pick;
  logic [3:0][1:0] window_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_open <= 1'b0;
      wr_init   <= 1'b0;
      wr_update <= 1'b0;
    end else begin
      wr_init   <= img_valid && img_init;
      wr_update <= img_valid && !img_init;
      if (img_valid && img_init)
        init_open <= 1'b1;
    end
    wr_index <= img_index;
    if (img_valid)
      mem_wdata <= merged;
    if (img_valid && img_init)
      init_word <= in_word;
  end

  // The buffers take the sample through their own slices, which keeps the
  // bank select of the write word off their inputs.
  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      if (img_valid && img_init) begin
        if (in_slot[s])
          init_buffer[16 * s +: 16] <= in_value;
        else if (!init_same)
          init_buffer[16 * s +: 16] <= 16'd0;
      end
      for (int b = 0; b < 4; b++)
        if (img_valid && !img_init && in_bank == 2'(b) && in_slot[s])
          update_buffer[b][16 * s +: 16] <= in_value;
        else if (refill_return[b])
          update_buffer[b][16 * s +: 16] <= mem_rdata[b][16 * s +: 16];
    end

  // read-ahead requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= '0;
    end else if (started) begin
      refill_pending <= 4'b1111;
      refill_addr    <= '0;
      update_word    <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (refill_issue[b])
          refill_pending[b] <= 1'b0;
      if (img_valid && !img_init) begin
        update_word <= in_word;
        if (in_word != update_word) begin
          refill_pending[update_word[1:0]] <= 1'b1;
          refill_addr[update_word[1:0]]    <= update_word[9:2] + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window fetch
  // ---------------------------------------------------------------------------

  // Word w of the window sits in bank (fetch_word + w) mod 4, so every bank
  // serves one phase (w mod 4) of the window, in up to three rounds (w / 4).
  logic [3:0][2:0] window_mask;
  logic [3:0][3:0] window_base;
  logic [3:0][1:0] window_phase;
  logic [4:0]      window_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mask <= '0;
    end else if (fetch_start) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] phase;
        logic [6:0] first;
        phase = 2'(b) - fetch_word[1:0];
        first = {fetch_word[5], fetch_word} + 7'(phase);
        // A word left of column 0 wraps to 64 and above, so one compare
        // keeps both edges.
        for (int r = 0; r < 3; r++)
          window_mask[b][r] <= fetch_row_valid && int'(phase) + 4 * r < WORDS &&
                               first + 7'(4 * r) < 7'd32;
        window_phase[b] <= phase;
        window_base[b] <= first[5:2];
      end
      window_row <= fetch_row;
    end else begin
      for (int b = 0; b < 4; b++)
        if (window_issue[b])
          window_mask[b] <= window_mask[b] & ~window_pick[b];
    end
  end

  assign fetch_done = window_mask == '0;

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // A write always goes ahead, because the sample must reach the macro the
  // cycle after its input register. Read-ahead comes next, and the window
  // takes the cycles left over.

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_issue[b]  = img_valid && in_bank == 2'(b);
      refill_issue[b] = !write_issue[b] && refill_pending[b];
      window_issue[b] = !write_issue[b] && !refill_pending[b] && fetch_allowed &&
                        window_mask[b] != '0;
      window_pick[b]  = window_mask[b] & -window_mask[b];
      window_round[b] = window_pick[b][0] ? 2'd0 : window_pick[b][1] ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_we <= '0;
    end else begin
      mem_ce <= write_issue | refill_issue | window_issue;
      mem_we <= write_issue;
    end
    for (int b = 0; b < 4; b++)
      if (write_issue[b])
        mem_addr[b] <= img_index[11:4];
      else if (refill_issue[b])
        mem_addr[b] <= refill_addr[b];
      else
        mem_addr[b] <= {window_row, 3'(window_base[b] + 4'(window_round[b]))};
  end

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------

  logic [2:0][3:0]      refill_pipe;
  logic [2:0][3:0]      window_pipe;
  logic [2:0][3:0][3:0] slot_pipe;
  logic [3:0][3:0]      window_slot;

  always_comb
    for (int b = 0; b < 4; b++)
      window_slot[b] = {window_round[b], window_phase[b]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pipe <= '0;
      window_pipe <= '0;
    end else begin
      refill_pipe <= {refill_pipe[1:0], refill_issue};
      window_pipe <= {window_pipe[1:0], window_issue};
    end
    slot_pipe <= {slot_pipe[1:0], window_slot};
  end

  assign refill_return = refill_pipe[2];
  assign tag_window    = window_pipe[2];
  assign tag_slot      = slot_pipe[2];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start at the first reset, since a random start state means
  // nothing until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // A read-ahead word must be back before the stream reaches it.
  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     !(img_valid && !img_init && in_bank == 2'(b) &&
                       (refill_pending[b] || refill_pipe[0][b] || refill_pipe[1][b] ||
                        refill_pipe[2][b])));
  end

endmodule
