// ===========================================================================
// sce_ups.sv : replay intake, upsampling, subtraction and output
// ===========================================================================

module sce_ups (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic [127:0] rep_data,
  input  logic         rep_last,

  output logic         out_valid,
  input  logic         out_ready,
  input  logic         out_hold,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic [1:0]   map_ready,
  output logic         rep_release,

  output logic         sct_rd_valid,
  output logic         sct_rd_bank,
  output logic [10:0]  sct_rd_addr,
  input  logic [38:0]  sct_rdata0,
  input  logic [38:0]  sct_rdata1,

  output logic         ev_rep_len,
  output logic         ev_ecc_sec,
  output logic         ev_ecc_ded
);

  localparam logic [13:0] LAST_BEAT   = 14'd16383;
  localparam int          WORDS       = 4;
  localparam int          OUT_DEPTH   = 12;
  localparam int          RESERVE_MAX = OUT_DEPTH + 1;

  typedef enum logic [1:0] {WAIT, FILL, RUN, DROP} phase_t;

  phase_t      phase;
  logic        bank;
  logic        ready_q;
  logic        accept;
  logic [13:0] count;
  logic [6:0]  fill_count;
  logic        fill_step;
  logic        beat_step;
  logic        drained;

  assign rep_ready = ready_q && rst_n;
  assign accept    = rep_valid && rep_ready;

  // ---------------------------------------------------------------------------
  // Scatter map readers
  // ---------------------------------------------------------------------------

  // Ring 0 takes the even coarse rows and ring 1 the odd ones, each row in
  // the order that the ring consumes it: words 1 to 63, then word 0.
  logic [1:0]  reader_done;
  logic [3:0]  reader_row  [2];
  logic [5:0]  reader_word [2];
  logic [2:0]  credit      [2];
  logic [1:0]  request;
  logic        grant;
  logic        turn;
  logic [1:0]  word_pop;
  logic        reader_run;

  assign reader_run = (phase == FILL) || (phase == RUN);

  always_comb
    for (int k = 0; k < 2; k++)
      request[k] = reader_run && !reader_done[k] && (credit[k] != '0);

  assign grant        = (request[1] && !request[0]) || (request[1] && turn);
  assign sct_rd_valid = |request;
  assign sct_rd_bank  = bank;
  assign sct_rd_addr  = {reader_row[grant], grant, reader_word[grant] + 6'd1};

  always_ff @(posedge clk)
    if (!rst_n || (phase == WAIT)) begin
      reader_done <= '0;
      turn        <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        reader_row[k]  <= '0;
        reader_word[k] <= '0;
      end
    end else if (sct_rd_valid) begin
      turn <= !grant;
      reader_word[grant] <= reader_word[grant] + 6'd1;
      if (reader_word[grant] == 6'd63) begin
        reader_row[grant] <= reader_row[grant] + 4'd1;
        if (reader_row[grant] == 4'd15)
          reader_done[grant] <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (!rst_n || (phase == WAIT))
        credit[k] <= 3'(WORDS);
      else
        credit[k] <= credit[k] - 3'(sct_rd_valid && (grant == 1'(k))) + 3'(word_pop[k]);

  // read return: port register, macro, wrapper register, then decode
  // The bank travels with each read, because the last reads of a view can
  // still be in flight when the map is released and the bank turns.
  logic [2:0] tag_valid;
  logic [2:0] tag_ring;
  logic [2:0] tag_bank;

  always_ff @(posedge clk)
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[1:0], sct_rd_valid};

  always_ff @(posedge clk) begin
    tag_ring <= {tag_ring[1:0], grant};
    tag_bank <= {tag_bank[1:0], bank};
  end

  logic [31:0] dec_data;
  logic        dec_single;
  logic        dec_double;

  sce_ecc_dec u_dec (
    .word   (tag_bank[2] ? sct_rdata1 : sct_rdata0),
    .data   (dec_data),
    .single_error (dec_single),
    .double_error (dec_double)
  );

  logic        push_valid;
  logic        push_ring;
  logic [31:0] push_word;

  always_ff @(posedge clk)
    if (!rst_n) begin
      push_valid <= 1'b0;
      ev_ecc_sec <= 1'b0;
      ev_ecc_ded <= 1'b0;
    end else begin
      push_valid <= tag_valid[2];
      ev_ecc_sec <= tag_valid[2] && dec_single;
      ev_ecc_ded <= tag_valid[2] && dec_double;
    end

  always_ff @(posedge clk)
    if (tag_valid[2]) begin
      push_ring <= tag_ring[2];
      push_word <= dec_data;
    end

  assign drained = (tag_valid == '0) && !push_valid;

  // ---------------------------------------------------------------------------
  // Word queues
  // ---------------------------------------------------------------------------

  logic [31:0] queue     [2][WORDS];
  logic [1:0]  queue_wr  [2];
  logic [1:0]  queue_rd  [2];
  logic [2:0]  queue_cnt [2];
  logic [1:0]  half;
  logic [15:0] column    [2];
  logic [3:0]  columns   [2];

  always_comb
    for (int k = 0; k < 2; k++) begin
      column[k]   = half[k] ? queue[k][queue_rd[k]][31:16] : queue[k][queue_rd[k]][15:0];
      columns[k]  = {queue_cnt[k], 1'b0} - 4'(half[k]);
      word_pop[k] = refill[k] && half[k];
    end

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (!rst_n || (phase == WAIT)) begin
        queue_wr[k]  <= '0;
        queue_rd[k]  <= '0;
        queue_cnt[k] <= '0;
        half[k]      <= 1'b0;
      end else begin
        if (push_valid && (push_ring == 1'(k))) begin
          queue[k][queue_wr[k]] <= push_word;
          queue_wr[k] <= queue_wr[k] + 2'd1;
        end
        if (refill[k])
          half[k] <= !half[k];
        if (word_pop[k])
          queue_rd[k] <= queue_rd[k] + 2'd1;
        queue_cnt[k] <= queue_cnt[k] + 3'(push_valid && (push_ring == 1'(k))) - 3'(word_pop[k]);
      end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic         r0_valid;
  logic [127:0] r0_data;
  logic [13:0]  r0_beat;
  logic         r0_last;
  logic [4:0]   reserved;
  logic         out_taken;
  logic         out_taken_q;
  phase_t       phase_next;
  logic         beat_keep;
  logic         beat_end;
  logic         len_error;
  logic         columns_ok;

  always_comb begin
    phase_next = phase;
    beat_keep  = 1'b0;
    beat_end   = 1'b0;
    len_error  = 1'b0;
    case (phase)
      WAIT: if (map_ready[bank] && drained && !r0_valid && !rep_release)
        phase_next = FILL;
      FILL: if (fill_step && (fill_count == 7'd127))
        phase_next = RUN;
      RUN: if (accept) begin
        beat_keep = 1'b1;
        if (count == LAST_BEAT) begin
          beat_end   = 1'b1;
          len_error  = !rep_last;
          phase_next = rep_last ? WAIT : DROP;
        end else if (rep_last) begin
          beat_end   = 1'b1;
          len_error  = 1'b1;
          phase_next = WAIT;
        end
      end
      DROP: if (accept && rep_last)
        phase_next = WAIT;
      default: phase_next = WAIT;
    endcase
  end

  // Three columns of each ring cover the beat in the first register, the
  // beat taken at this edge and the one that the new ready admits.
  assign columns_ok = ((columns[0] >= 4'd3) || reader_done[0]) && ((columns[1] >= 4'd3) || reader_done[1]);

  always_ff @(posedge clk)
    if (!rst_n) begin
      phase      <= WAIT;
      bank       <= 1'b0;
      count      <= '0;
      ready_q    <= 1'b0;
      ev_rep_len <= 1'b0;
    end else begin
      phase      <= phase_next;
      ev_rep_len <= len_error;
      if (beat_keep)
        count <= count + 14'd1;
      if ((phase == FILL) && (phase_next == RUN))
        count <= '0;
      case (phase_next)
        RUN:     ready_q <= columns_ok && (reserved + 5'd2 <= 5'(RESERVE_MAX));
        DROP:    ready_q <= 1'b1;
        default: ready_q <= 1'b0;
      endcase
      if (rep_release)
        bank <= !bank;
    end

  // The map is released once the last beat of the view has left the first
  // register, the last use of the rings.
  always_ff @(posedge clk)
    if (!rst_n)
      rep_release <= 1'b0;
    else
      rep_release <= r0_valid && r0_last;

  always_ff @(posedge clk)
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + 5'(beat_keep) - 5'(out_taken_q);

  always_ff @(posedge clk)
    if (!rst_n)
      r0_valid <= 1'b0;
    else
      r0_valid <= beat_keep;

  always_ff @(posedge clk)
    if (beat_keep) begin
      r0_data <= rep_data;
      r0_beat <= count;
      r0_last <= beat_end;
    end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------

  // Each ring holds one coarse row of S and turns by one column a beat. A
  // ring that is being refilled takes the new row at its tail while the old
  // one is still read at its head, and the window takes the new columns 0
  // and 1 at the last two beats for the next pixel row.
  logic [15:0] ring   [2][128];
  logic [15:0] prev   [2];
  logic [15:0] cur    [2];
  logic [15:0] next   [2];
  logic        low_ring;
  logic [6:0]  step_column;
  logic [6:0]  beat_row;
  logic [6:0]  beat_column;
  logic        refill_row;
  logic        swap_row;
  logic [1:0]  refill;

  assign beat_row    = r0_beat[13:7];
  assign beat_column = r0_beat[6:0];
  assign fill_step   = (phase == FILL) && (columns[0] != '0) && (columns[1] != '0);
  assign beat_step   = r0_valid;
  assign step_column = (phase == FILL) ? fill_count : beat_column;

  assign refill_row = (beat_row[1:0] == 2'd1) && (beat_row >= 7'd5) && (beat_row <= 7'd121);
  assign swap_row   = (beat_row[1:0] == 2'd1) && (beat_row >= 7'd5);

  always_comb
    for (int k = 0; k < 2; k++) begin
      refill[k] = fill_step || (beat_step && refill_row && (low_ring == 1'(k)));
    end

  always_ff @(posedge clk)
    if (!rst_n || (phase == WAIT))
      fill_count <= '0;
    else if (fill_step)
      fill_count <= fill_count + 7'd1;

  always_ff @(posedge clk)
    if (!rst_n || (phase == FILL))
      low_ring <= 1'b0;
    else if (beat_step && swap_row && (beat_column == 7'd127))
      low_ring <= !low_ring;

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (fill_step || beat_step) begin
        for (int i = 0; i < 127; i++)
          ring[k][i] <= ring[k][i+1];
        ring[k][127] <= refill[k] ? column[k] : ring[k][0];
        prev[k] <= cur[k];
        cur[k]  <= next[k];
        next[k] <= (refill[k] && (step_column >= 7'd126)) ? column[k] : ring[k][0];
      end

  // ---------------------------------------------------------------------------
  // Window snapshot
  // ---------------------------------------------------------------------------

  // Columns c - 1, c and c + 1 of the upper and lower coarse rows. At the
  // edges the outer column is replaced by the inner one, which gives the
  // clamped weights of the map.
  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_last;
  logic [2:0]   s1_fy;
  logic [15:0]  s1_col [2][3];
  logic [2:0]   fy;
  logic         high_ring;

  assign high_ring = !low_ring;
  assign fy = ((beat_row < 7'd2) || (beat_row > 7'd125)) ? 3'd0 : 3'({beat_row[1:0], 1'b0} + 3'd5);

  always_ff @(posedge clk)
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= beat_step;

  always_ff @(posedge clk)
    if (beat_step) begin
      s1_data <= r0_data;
      s1_last <= r0_last;
      s1_fy   <= fy;
      s1_col[0][0] <= (beat_column == 7'd0)   ? cur[low_ring]  : prev[low_ring];
      s1_col[0][1] <= cur[low_ring];
      s1_col[0][2] <= (beat_column == 7'd127) ? cur[low_ring]  : next[low_ring];
      s1_col[1][0] <= (beat_column == 7'd0)   ? cur[high_ring] : prev[high_ring];
      s1_col[1][1] <= cur[high_ring];
      s1_col[1][2] <= (beat_column == 7'd127) ? cur[high_ring] : next[high_ring];
    end

  // ---------------------------------------------------------------------------
  // Vertical blend
  // ---------------------------------------------------------------------------

  logic         s2_valid;
  logic [127:0] s2_data;
  logic         s2_last;
  logic [18:0]  s2_upper [3];
  logic [18:0]  s2_lower [3];

  always_ff @(posedge clk)
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;

  always_ff @(posedge clk)
    if (s1_valid) begin
      s2_data <= s1_data;
      s2_last <= s1_last;
      for (int c = 0; c < 3; c++) begin
        s2_upper[c] <= s1_col[0][c] * (19'd8 - 19'(s1_fy));
        s2_lower[c] <= s1_col[1][c] * s1_fy;
      end
    end

  logic         s3_valid;
  logic [127:0] s3_data;
  logic         s3_last;
  logic [18:0]  s3_blend [3];

  always_ff @(posedge clk)
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;

  always_ff @(posedge clk)
    if (s2_valid) begin
      s3_data <= s2_data;
      s3_last <= s2_last;
      for (int c = 0; c < 3; c++)
        s3_blend[c] <= s2_upper[c] + s2_lower[c];
    end

  // ---------------------------------------------------------------------------
  // Horizontal blend
  // ---------------------------------------------------------------------------

  // Pixels 0 to 3 of a beat lie between columns c - 1 and c, pixels 4 to 7
  // between c and c + 1, each at a fixed fraction.
  logic         s4_valid;
  logic [127:0] s4_data;
  logic         s4_last;
  logic [22:0]  s4_left  [8];
  logic [22:0]  s4_right [8];

  always_ff @(posedge clk)
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;

  always_ff @(posedge clk)
    if (s3_valid) begin
      s4_data <= s3_data;
      s4_last <= s3_last;
      for (int j = 0; j < 8; j++) begin
        if (j < 4) begin
          s4_left[j]  <= s3_blend[0] * 23'(16 - (2 * j + 9));
          s4_right[j] <= s3_blend[1] * 23'(2 * j + 9);
        end else begin
          s4_left[j]  <= s3_blend[1] * 23'(16 - (2 * j - 7));
          s4_right[j] <= s3_blend[2] * 23'(2 * j - 7);
        end
      end
    end

  logic         s5_valid;
  logic [127:0] s5_data;
  logic         s5_last;
  logic [15:0]  s5_scatter [8];

  always_ff @(posedge clk)
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;

  always_ff @(posedge clk)
    if (s4_valid) begin
      s5_data <= s4_data;
      s5_last <= s4_last;
      for (int j = 0; j < 8; j++)
        s5_scatter[j] <= 16'((s4_left[j] + s4_right[j] + 23'd64) >> 7);
    end

  // ---------------------------------------------------------------------------
  // Subtraction and output queue
  // ---------------------------------------------------------------------------

  logic [127:0] corrected;

  always_comb
    for (int j = 0; j < 8; j++)
      corrected[16*j +: 16] = (s5_data[16*j +: 16] > s5_scatter[j])
                            ? s5_data[16*j +: 16] - s5_scatter[j] : 16'd0;

  // The corrected beat is registered before the queue, so the queue and the
  // output register can stand in the east strip at the output pins.
  logic         s6_valid;
  logic [128:0] s6_beat;

  always_ff @(posedge clk)
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;

  always_ff @(posedge clk)
    if (s5_valid)
      s6_beat <= {s5_last, corrected};

  logic [128:0] out_queue [OUT_DEPTH];
  logic [3:0]   out_wr;
  logic [3:0]   out_rd;
  logic [3:0]   out_cnt;
  logic         out_valid_q;
  logic         out_load;

  // out_ready enters at the east edge and acts only on the registers here,
  // which stand in the east strip at the pins. The reservation count sees a
  // beat leave one cycle late, so it may count one beat too many; the queue
  // has one entry more to keep the replay rate.
  //
  // The datapath reset reaches out_valid through out_mute_q, which is set in
  // the cycle before each cycle of a BIST run (out_hold), and through the
  // synchronized core reset. The pin therefore still drops exactly with rst_n,
  // as the assertion below checks, without a path from the BIST controllers.
  logic         out_mute_q;

  // Every next value is formed from registers ahead of out_ready, which then
  // only selects, as it arrives late in its 50% input budget.
  logic         out_any;
  logic [3:0]   out_rd_next;
  logic [3:0]   out_cnt_keep;
  logic [3:0]   out_cnt_less;

  assign out_any      = out_cnt != '0;
  assign out_rd_next  = (out_rd == 4'(OUT_DEPTH - 1)) ? '0 : out_rd + 4'd1;
  assign out_cnt_keep = out_cnt + 4'(s6_valid);
  assign out_cnt_less = out_cnt_keep - 4'd1;

  assign out_taken = out_valid && out_ready;
  assign out_load  = out_any && (!out_valid_q || out_ready);
  assign out_valid = out_valid_q && core_rst_n && !out_mute_q;

  always_ff @(posedge clk)
    if (s6_valid)
      out_queue[out_wr] <= s6_beat;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_wr      <= '0;
      out_rd      <= '0;
      out_cnt     <= '0;
      out_valid_q <= 1'b0;
      out_taken_q <= 1'b0;
    end else begin
      out_taken_q <= out_taken;
      if (s6_valid)
        out_wr <= (out_wr == 4'(OUT_DEPTH - 1)) ? '0 : out_wr + 4'd1;
      if (out_load)
        out_rd <= out_rd_next;
      out_cnt <= out_load ? out_cnt_less : out_cnt_keep;
      if (out_load)
        out_valid_q <= 1'b1;
      else if (out_ready)
        out_valid_q <= 1'b0;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      out_last <= 1'b0;
    else if (out_load)
      out_last <= out_queue[out_rd][128];

  always_ff @(posedge clk)
    if (out_load)
      out_data <= out_queue[out_rd][127:0];

  always_ff @(posedge clk)
    out_mute_q <= out_hold;

  // The pin follows the datapath reset exactly, from the first reset on.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!reset_seen) out_valid === (out_valid_q && rst_n));

endmodule
