// ===========================================================================
// sce_bin.sv : detector stream intake and 8 x 4 binning
// ===========================================================================

module sce_bin (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic         det_last,
  input  logic [3:0]   det_kset,

  input  logic         cfg_enable,
  input  logic [1:0]   cfg_ecc_flip,
  input  logic [1:0]   bank_free,

  output logic         view_start,
  output logic         view_done,
  output logic [3:0]   view_kset,
  output logic         ev_det_len,

  output logic         wr_valid,
  output logic         wr_bank,
  output logic [11:0]  wr_index,
  output logic [38:0]  wr_word
);

  localparam logic [13:0] LAST_BEAT = 14'd16383;

  typedef enum logic [1:0] {IDLE, RUN, FILL, DROP} state_t;

  state_t      state;
  logic [13:0] count;
  logic        bank;
  logic        ready_q;
  logic        accept;

  state_t      state_next;
  logic [13:0] count_next;
  logic        bank_next;
  logic        beat_valid;
  logic [13:0] beat_number;
  logic        beat_end;
  logic        len_error;

  assign det_ready = ready_q && rst_n;
  assign accept    = det_valid && det_ready;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next  = state;
    count_next  = count;
    bank_next   = bank;
    beat_valid  = 1'b0;
    beat_number = count;
    beat_end    = 1'b0;
    len_error   = 1'b0;

    case (state)
      IDLE, RUN: if (accept) begin
        beat_valid  = 1'b1;
        beat_number = (state == IDLE) ? '0 : count;
        count_next  = beat_number + 14'd1;
        state_next  = RUN;
        if (state == IDLE)
          bank_next = !bank;
        if (beat_number == LAST_BEAT) begin
          beat_end   = 1'b1;
          len_error  = !det_last;
          state_next = det_last ? IDLE : DROP;
        end else if (det_last) begin
          len_error  = 1'b1;
          state_next = FILL;
        end
      end
      FILL: begin
        beat_valid = 1'b1;
        count_next = count + 14'd1;
        if (count == LAST_BEAT) begin
          beat_end   = 1'b1;
          state_next = IDLE;
        end
      end
      DROP: if (accept && det_last)
        state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // The bank of a new view is the one after the last view's, and it must be
  // free before the first beat is taken.
  always_ff @(posedge clk)
    if (!rst_n) begin
      state   <= IDLE;
      count   <= '0;
      bank    <= 1'b1;
      ready_q <= 1'b0;
    end else begin
      state   <= state_next;
      count   <= count_next;
      bank    <= bank_next;
      case (state_next)
        IDLE:    ready_q <= cfg_enable && bank_free[!bank_next];
        FILL:    ready_q <= 1'b0;
        default: ready_q <= 1'b1;
      endcase
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      view_start <= 1'b0;
      view_kset  <= '0;
      ev_det_len <= 1'b0;
    end else begin
      view_start <= (state == IDLE) && accept;
      ev_det_len <= len_error;
      if ((state == IDLE) && accept)
        view_kset <= det_kset;
    end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         a_valid;
  logic [127:0] a_data;
  logic [13:0]  a_beat;
  logic         a_end;

  always_ff @(posedge clk)
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= beat_valid;

  logic [127:0] a_select;

  // The column select is decoded on entry, so the accumulator read is a
  // plain AND-OR in the next stage. These registers load in every cycle and
  // only a_valid tells a beat, so they take the beat's number from the
  // registers alone: whenever a beat is taken it equals beat_number, and
  // det_valid drives neither an enable nor the decode of their 300 bits (run
  // r28: det_valid to a_select -73 ps at global route).
  logic [13:0] entry_number;

  assign entry_number = (state == IDLE) ? '0 : count;

  always_ff @(posedge clk) begin
    a_select <= 128'(1) << entry_number[6:0];
    a_data   <= (state == FILL) ? '0 : det_data;
    a_beat   <= entry_number;
    a_end    <= entry_number == LAST_BEAT;
  end

  // ---------------------------------------------------------------------------
  // Pair sums and accumulator read
  // ---------------------------------------------------------------------------

  logic [20:0]  acc [128];
  logic [20:0]  a_head;

  logic         b_valid;
  logic [16:0]  b_pair [4];
  logic [20:0]  b_head;
  logic [11:0]  b_index;
  logic [1:0]   b_rowsub;
  logic         b_end;

  always_comb begin
    a_head = '0;
    for (int i = 0; i < 128; i++)
      a_head = a_head | (acc[i] & {21{a_select[i]}});
  end

  always_ff @(posedge clk)
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;

  always_ff @(posedge clk)
    if (a_valid) begin
      for (int i = 0; i < 4; i++)
        b_pair[i] <= {1'b0, a_data[32*i +: 16]} + {1'b0, a_data[32*i+16 +: 16]};
      b_head   <= (a_beat[8:7] == 2'd0) ? '0 : a_head;
      b_index  <= {a_beat[13:9], a_beat[6:0]};
      b_rowsub <= a_beat[8:7];
      b_end    <= a_end;
    end

  // ---------------------------------------------------------------------------
  // Quad sums
  // ---------------------------------------------------------------------------

  logic         c_valid;
  logic [17:0]  c_quad [2];
  logic [20:0]  c_head;
  logic [11:0]  c_index;
  logic [1:0]   c_rowsub;
  logic         c_end;

  always_ff @(posedge clk)
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;

  always_ff @(posedge clk)
    if (b_valid) begin
      c_quad[0] <= {1'b0, b_pair[0]} + {1'b0, b_pair[1]};
      c_quad[1] <= {1'b0, b_pair[2]} + {1'b0, b_pair[3]};
      c_head    <= b_head;
      c_index   <= b_index;
      c_rowsub  <= b_rowsub;
      c_end     <= b_end;
    end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // An entry is read at the second stage and written at the fourth, 128
  // beats before the next read of the same column, so no bypass is needed.
  logic [20:0]  c_sum;
  logic         d_valid;
  logic [31:0]  d_total;
  logic [11:0]  d_index;
  logic         d_end;

  assign c_sum = {3'b0, c_quad[0]} + {3'b0, c_quad[1]} + c_head;

  always_ff @(posedge clk)
    if (c_valid && (c_rowsub != 2'd3))
      acc[c_index[6:0]] <= c_sum;

  always_ff @(posedge clk)
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid && (c_rowsub == 2'd3);

  always_ff @(posedge clk)
    if (c_valid && (c_rowsub == 2'd3)) begin
      d_total <= {11'b0, c_sum};
      d_index <= c_index;
      d_end   <= c_end;
    end

  // ---------------------------------------------------------------------------
  // Check bits and bin buffer write
  // ---------------------------------------------------------------------------

  logic [38:0] d_word;

  sce_ecc_enc u_enc (
    .data (d_total),
    .word (d_word)
  );

  always_ff @(posedge clk)
    if (!rst_n) begin
      wr_valid  <= 1'b0;
      view_done <= 1'b0;
    end else begin
      wr_valid  <= d_valid;
      view_done <= d_valid && d_end;
    end

  // The write of the last sample leaves with view_done, so the bank of the
  // view is still the current one even when the next view has begun.
  always_ff @(posedge clk)
    if (d_valid) begin
      wr_index <= d_index;
      wr_word  <= d_word ^ {37'b0, cfg_ecc_flip[1], cfg_ecc_flip[1] | cfg_ecc_flip[0]};
    end

  // bank of the beat in stages B, C, D and the write register
  logic [3:0] bank_pipe;

  always_ff @(posedge clk)
    bank_pipe <= {bank_pipe[2:0], bank};

  assign wr_bank = bank_pipe[3];

  // The input registers' beat number is the taken beat's.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   beat_valid |-> (entry_number == beat_number) && ((entry_number == LAST_BEAT) == beat_end));

endmodule
