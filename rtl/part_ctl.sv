// ===========================================================================
// part_ctl.sv : group and pass sequencer with image interlock
// ===========================================================================

module part_ctl #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_start,
  input  logic [3:0]  cmd_kset,
  input  logic [2:0]  cmd_passes,
  output logic        sts_busy,
  output logic        sts_stall,
  output logic        started,
  output logic [3:0]  kset,
  input  logic        wr_init,
  input  logic        wr_update,
  input  logic [11:0] wr_index,
  output logic [12:0] init_count,
  output logic        row_advance,
  output logic        fetch_start,
  output logic        fetch_row_valid,
  output logic [4:0]  fetch_row,
  output logic [5:0]  fetch_word,
  output logic [1:0]  fetch_offset,
  output logic [6:0]  fetch_column,
  output logic        fetch_allowed,
  input  logic        fetch_done,
  output logic        tap_valid,
  output logic [6:0]  tap_index,
  output logic        tap_first,
  output logic        win_load,
  output logic        win_shift,
  output logic        res_load,
  output logic [11:0] res_base,
  output logic [5:0]  res_count,
  input  logic        res_last
);

  localparam int GROUPS     = (128 + LANES - 1) / LANES;
  localparam int LAST_COUNT = 128 - (GROUPS - 1) * LANES;

  // Rows of a group run 0 to 3, then 5 to 8, and the center row 4 last
  typedef struct packed {
    logic [1:0] pass;
    logic [4:0] row;
    logic [2:0] group;
    logic [3:0] step;
  } position_t;

  function automatic logic [3:0] kernel_row(input logic [3:0] step);
    if (step < 4'd4)      return step;
    else if (step < 4'd8) return step + 4'd1;
    else                  return 4'd4;
  endfunction

  function automatic logic [6:0] group_column(input logic [2:0] group);
    return 7'(int'(group) * LANES);
  endfunction

  // Next kernel row, or the first row of the next group. The top bit marks
  // the end of the view.
  function automatic logic [14:0] advance(input position_t at, input logic [1:0] pass_last);
    position_t next;
    logic      over;
    next = at;
    over = 1'b0;
    if (at.step != 4'd8) begin
      next.step = at.step + 4'd1;
    end else begin
      next.step = 4'd0;
      if (at.group != 3'(GROUPS - 1)) begin
        next.group = at.group + 3'd1;
      end else begin
        next.group = 3'd0;
        next.row   = at.row + 5'd1;
        if (at.row == 5'd31) begin
          next.pass = at.pass + 2'd1;
          over      = at.pass == pass_last;
        end
      end
    end
    return {over, next};
  endfunction

  // ---------------------------------------------------------------------------
  // View state
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {IDLE, SETUP, RUN, DRAIN} state_t;

  state_t     state;
  logic [1:0] setup_count;
  logic [1:0] pass_last;
  logic       drain_loaded;

  position_t  issue_at;
  logic [3:0] issue_tap;
  position_t  fetch_at;
  logic       fetch_end;

  logic        row_start;
  logic        issue;
  logic        group_end;
  logic        view_end;
  logic [14:0] issue_next;
  logic [14:0] fetch_next;

  assign started    = cmd_start && state == IDLE;
  assign row_start  = issue_tap == 4'd0;
  assign issue      = state == RUN && (!row_start || fetch_done);
  assign group_end  = issue_at.step == 4'd8 && issue_tap == 4'd12;
  assign issue_next = advance(issue_at, pass_last);
  assign fetch_next = advance(fetch_at, pass_last);
  assign view_end   = group_end && issue_next[14];

  // Every kernel row moves the window's row parameters along, and all but
  // the last of a view start the fetch of the row after.
  assign row_advance = (state == SETUP && setup_count == 2'd1) || (issue && row_start);
  assign fetch_start = row_advance && !fetch_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      setup_count  <= '0;
      sts_busy     <= 1'b0;
      drain_loaded <= 1'b0;
      fetch_end    <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (started) begin
            state        <= SETUP;
            setup_count  <= '0;
            sts_busy     <= 1'b1;
            drain_loaded <= 1'b0;
            fetch_end    <= 1'b0;
          end
        SETUP: begin
          setup_count <= setup_count + 2'd1;
          if (setup_count == 2'd2)
            state <= RUN;
        end
        RUN:
          if (issue && view_end)
            state <= DRAIN;
        DRAIN: begin
          if (res_load)
            drain_loaded <= 1'b1;
          if (drain_loaded && res_last) begin
            state    <= IDLE;
            sts_busy <= 1'b0;
          end
        end
      endcase
      if (fetch_start && fetch_next[14])
        fetch_end <= 1'b1;
    end
  end

  // view parameters
  always_ff @(posedge clk)
    if (started) begin
      kset      <= cmd_kset;
      pass_last <= 2'(cmd_passes - 3'd1);
    end

  // ---------------------------------------------------------------------------
  // Tap issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (started) begin
      issue_at  <= '0;
      issue_tap <= '0;
    end else if (issue) begin
      if (issue_tap == 4'd12) begin
        issue_tap <= '0;
        issue_at  <= issue_next[13:0];
      end else begin
        issue_tap <= issue_tap + 4'd1;
      end
    end
  end

  assign tap_valid = issue;
  assign tap_index = 7'(13 * int'(kernel_row(issue_at.step))) + 7'(issue_tap);
  assign tap_first = issue_at.step == 4'd0 && row_start;

  // ---------------------------------------------------------------------------
  // Row fetch parameters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (started)
      fetch_at <= '0;
    else if (fetch_start)
      fetch_at <= fetch_next[13:0];

  // Derived one cycle after the pointer moves, and ready well before the next
  // start, which comes a kernel row later.
  logic [6:0]  row_sum;
  logic [6:0]  column;
  logic [7:0]  left;
  logic [7:0]  right;

  logic [11:0] next_init_need;
  logic        next_center;
  logic [1:0]  next_pass;
  logic [11:0] next_first_sample;

  assign row_sum = 7'(fetch_at.row) + 7'(kernel_row(fetch_at.step)) - 7'd4;
  assign column  = group_column(fetch_at.group);
  assign left    = 8'(column) - 8'd6;
  assign right   = 8'(column) + 8'(LANES + 5);

  always_ff @(posedge clk) begin
    fetch_row_valid   <= !row_sum[6] && !row_sum[5];
    fetch_row         <= row_sum[4:0];
    fetch_word        <= left[7:2];
    fetch_offset      <= left[1:0];
    fetch_column      <= column;
    next_init_need    <= {row_sum[4:0], right > 8'd127 ? 7'd127 : right[6:0]};
    next_center       <= fetch_at.step == 4'd8;
    next_pass         <= fetch_at.pass;
    next_first_sample <= {fetch_at.row, column};
  end

  // ---------------------------------------------------------------------------
  // Interlock
  // ---------------------------------------------------------------------------

  logic [2:0]  update_pass;
  logic [11:0] update_count;

  // updates written in this view, counted by index
  always_ff @(posedge clk) begin
    if (!rst_n || started) begin
      update_pass  <= '0;
      update_count <= '0;
    end else if (wr_update) begin
      if (wr_index == 12'd4095) begin
        update_pass  <= update_pass + 3'd1;
        update_count <= '0;
      end else begin
        update_count <= wr_index + 12'd1;
      end
    end
  end

  // Initial weights written, counted by index. The count is cleared by the
  // last update of a view, so that a start sent ahead of the next view's
  // weights does not find the old view's count.
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_count <= '0;
    else if (wr_init)
      init_count <= 13'(wr_index) + 13'd1;
    else if (wr_update && wr_index == 12'd4095 && update_pass == {1'b0, pass_last})
      init_count <= '0;
  end

  logic        active_pass1;
  logic        active_row_valid;
  logic [11:0] active_init_need;
  logic        active_center;
  logic [1:0]  active_pass;
  logic [11:0] active_first_sample;

  always_ff @(posedge clk)
    if (fetch_start) begin
      active_pass1        <= next_pass == 2'd0;
      active_row_valid    <= fetch_row_valid;
      active_init_need    <= next_init_need;
      active_center       <= next_center;
      active_pass         <= next_pass;
      active_first_sample <= next_first_sample;
    end

  function automatic logic clear_to_load(input logic        pass1,
                                         input logic        row_valid,
                                         input logic [11:0] init_need,
                                         input logic        center,
                                         input logic [1:0]  pass,
                                         input logic [11:0] first_sample);
    logic init_ok;
    logic update_ok;
    init_ok   = !pass1 || !row_valid || init_count > {1'b0, init_need};
    update_ok = !center || first_sample == '0 ||
                {update_pass, update_count} >= {1'b0, pass, first_sample};
    return init_ok && update_ok;
  endfunction

  // Judged one cycle late, which is safe because both counts only grow
  // while a view runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_allowed <= 1'b0;
      sts_stall     <= 1'b0;
    end else begin
      if (fetch_start)
        fetch_allowed <= clear_to_load(next_pass == 2'd0, fetch_row_valid, next_init_need,
                                       next_center, next_pass, next_first_sample);
      else
        fetch_allowed <= clear_to_load(active_pass1, active_row_valid, active_init_need,
                                       active_center, active_pass, active_first_sample);
      sts_stall <= sts_busy && !fetch_done && !fetch_allowed;
    end
  end

  // A kernel row waits for its window only when the interlock held the fetch.
  // Bank conflicts alone must leave the fetch done in time.
  logic fetch_held;

  always_ff @(posedge clk)
    if (!rst_n || fetch_start)
      fetch_held <= 1'b0;
    else if (!fetch_done && !fetch_allowed)
      fetch_held <= 1'b1;

  // The checks start at the first reset, since a random start state means
  // nothing until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   state == RUN && row_start && !fetch_done |-> fetch_held);

  // ---------------------------------------------------------------------------
  // Window and result timing
  // ---------------------------------------------------------------------------

  // A tap issued in cycle t meets its window sample in the lanes in cycle
  // t + 5, and its product reaches the accumulator at the end of cycle t + 7.
  logic [3:0] load_pipe;
  logic [3:0] shift_pipe;
  logic [7:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe  <= '0;
      shift_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      load_pipe  <= {load_pipe[2:0], issue && row_start};
      shift_pipe <= {shift_pipe[2:0], issue && !row_start};
      last_pipe  <= {last_pipe[6:0], issue && group_end};
    end
  end

  assign win_load  = load_pipe[3];
  assign win_shift = shift_pipe[3];
  assign res_load  = last_pipe[7];

  always_ff @(posedge clk)
    if (issue && group_end) begin
      res_base  <= {issue_at.row, group_column(issue_at.group)};
      res_count <= issue_at.group == 3'(GROUPS - 1) ? 6'(LAST_COUNT) : 6'(LANES);
    end

endmodule
