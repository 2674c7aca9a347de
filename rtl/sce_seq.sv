// ===========================================================================
// sce_seq.sv : view sequencer and bank ownership
// ===========================================================================

module sce_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  input  logic         bin_view_start,
  input  logic [3:0]   bin_view_kset,
  input  logic         bin_view_done,
  output logic [1:0]   bin_free,

  input  logic [1:0]   cfg_passes,
  input  logic [15:0]  cfg_pmin,
  input  logic [4:0]   cfg_shift,
  input  logic [15:0]  cfg_th0,
  input  logic [15:0]  cfg_th1,
  input  logic [15:0]  cfg_th2,

  output logic         view_start,
  output logic [2:0]   view_passes,
  output logic [15:0]  view_pmin,
  output logic [4:0]   view_shift,
  output logic [15:0]  view_th0,
  output logic [15:0]  view_th1,
  output logic [15:0]  view_th2,
  output logic         view_bank,

  input  logic         east_valid,
  input  logic         east_init,
  input  logic         map_done,

  output logic         cmd_start,
  output logic [3:0]   cmd_kset,
  output logic [2:0]   cmd_passes,
  output logic         cmd_flush,

  output logic [1:0]   map_ready,
  input  logic         rep_release,

  output logic         sts_busy,
  output logic [2:0]   sts_views,
  output logic         ev_view_done
);

  // rows 0 to 4 of the initial weights
  localparam logic [9:0] HEAD_WEIGHTS = 10'd640;

  typedef enum logic [1:0] {IDLE, INIT, RUN} state_t;

  // ---------------------------------------------------------------------------
  // Bin banks
  // ---------------------------------------------------------------------------

  // A bin bank is taken at the first beat of its view and given back after
  // the last update of the view's last pass, when its means are no longer read.
  logic [1:0] bin_full;
  logic [1:0] bin_ready;
  logic       bin_start_bank;
  logic       bin_done_bank;
  logic [3:0] kset [2];
  logic       passes_end;

  always_ff @(posedge clk)
    if (!rst_n) begin
      bin_full       <= '0;
      bin_ready      <= '0;
      bin_start_bank <= 1'b0;
      bin_done_bank  <= 1'b0;
    end else begin
      if (bin_view_start) begin
        bin_full[bin_start_bank] <= 1'b1;
        bin_start_bank           <= !bin_start_bank;
      end
      if (bin_view_done) begin
        bin_ready[bin_done_bank] <= 1'b1;
        bin_done_bank            <= !bin_done_bank;
      end
      if (passes_end) begin
        bin_full[view_bank]  <= 1'b0;
        bin_ready[view_bank] <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (bin_view_start)
      kset[bin_start_bank] <= bin_view_kset;

  assign bin_free = ~bin_full;

  // ---------------------------------------------------------------------------
  // Passes
  // ---------------------------------------------------------------------------

  // The scatter bank of a view has the parity of its bin bank, and it is free
  // once the replay of the view two before has ended.
  state_t      state;
  logic [1:0]  sct_busy;
  logic [9:0]  head_count;
  logic [14:0] update_count;
  logic [14:0] update_total;

  assign update_total = {view_passes, 12'd0};
  assign passes_end   = (state == RUN) && east_valid && !east_init
                     && (update_count + 15'd1 == update_total);

  always_ff @(posedge clk)
    if (!rst_n) begin
      state        <= IDLE;
      view_bank    <= 1'b0;
      view_start   <= 1'b0;
      cmd_start    <= 1'b0;
      head_count   <= '0;
      update_count <= '0;
    end else begin
      view_start <= 1'b0;
      cmd_start  <= 1'b0;
      unique case (state)
        IDLE: if (bin_ready[view_bank] && !sct_busy[view_bank]) begin
          view_start   <= 1'b1;
          head_count   <= '0;
          update_count <= '0;
          state        <= INIT;
        end
        INIT: if (east_valid && east_init) begin
          head_count <= head_count + 10'd1;
          if (head_count + 10'd1 == HEAD_WEIGHTS) begin
            cmd_start <= 1'b1;
            state     <= RUN;
          end
        end
        RUN: if (east_valid && !east_init) begin
          update_count <= update_count + 15'd1;
          if (passes_end) begin
            view_bank <= !view_bank;
            state     <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      view_passes <= 3'd1;
      view_pmin   <= '0;
      view_shift  <= '0;
      view_th0    <= '0;
      view_th1    <= '0;
      view_th2    <= '0;
    end else if ((state == IDLE) && bin_ready[view_bank] && !sct_busy[view_bank]) begin
      view_passes <= {1'b0, cfg_passes} + 3'd1;
      view_pmin   <= cfg_pmin;
      view_shift  <= cfg_shift;
      view_th0    <= cfg_th0;
      view_th1    <= cfg_th1;
      view_th2    <= cfg_th2;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      cmd_kset   <= '0;
      cmd_passes <= '0;
    end else if ((state == INIT) && east_valid && east_init && (head_count + 10'd1 == HEAD_WEIGHTS)) begin
      cmd_kset   <= kset[view_bank];
      cmd_passes <= view_passes;
    end

  always_ff @(posedge clk)
    cmd_flush <= bist_active;

  // ---------------------------------------------------------------------------
  // Scatter banks
  // ---------------------------------------------------------------------------

  logic rep_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sct_busy     <= '0;
      map_ready    <= '0;
      rep_bank     <= 1'b0;
      ev_view_done <= 1'b0;
    end else begin
      ev_view_done <= map_done;
      if ((state == IDLE) && bin_ready[view_bank] && !sct_busy[view_bank])
        sct_busy[view_bank] <= 1'b1;
      if (map_done)
        map_ready[view_bank] <= 1'b1;
      if (rep_release) begin
        sct_busy[rep_bank]  <= 1'b0;
        map_ready[rep_bank] <= 1'b0;
        rep_bank            <= !rep_bank;
      end
    end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n)
      sts_views <= '0;
    else
      sts_views <= sts_views + 3'(bin_view_start) - 3'(rep_release);

  assign sts_busy = sts_views != '0;

endmodule
