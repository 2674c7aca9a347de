// ===========================================================================
// sce_sum.sv : partition result sum, scaling and scatter writes
// ===========================================================================

module sce_sum (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_valid,
  input  logic [11:0]  res_index,
  input  logic [39:0]  res_data0,
  input  logic [39:0]  res_data2,
  input  logic [40:0]  east_sum,

  input  logic         view_start,
  input  logic [2:0]   view_passes,
  input  logic [4:0]   view_shift,
  input  logic         view_bin_bank,
  input  logic         view_sct_bank,
  input  logic [1:0]   cfg_ecc_flip,

  input  logic         init_rd_req,
  input  logic [11:0]  init_rd_index,
  output logic         init_rd_grant,
  output logic         init_rd_valid,
  output logic [15:0]  init_rd_mean,

  output logic         bin_rd_valid,
  output logic         bin_rd_bank,
  output logic [11:0]  bin_rd_index,
  input  logic [38:0]  bin_rdata0,
  input  logic [38:0]  bin_rdata1,
  input  logic [38:0]  bin_rdata2,
  input  logic [38:0]  bin_rdata3,

  output logic         sct_wr_valid,
  output logic         sct_wr_bank,
  output logic [10:0]  sct_wr_addr,
  output logic [38:0]  sct_wr_word,

  output logic         upd_valid,
  output logic [11:0]  upd_index,
  output logic [15:0]  upd_scatter,
  output logic [15:0]  upd_mean,

  output logic         map_done,
  output logic         ev_ecc_sec,
  output logic         ev_ecc_ded
);

  localparam int FIFO_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Mean prefetch for the updates
  // ---------------------------------------------------------------------------

  // Results leave the partitions in raster order, so the means of a pass are
  // read ahead into a small queue and popped as the sums arrive.
  logic        prefetch_active;
  logic [11:0] prefetch_index;
  logic [2:0]  prefetch_pass;
  logic [3:0]  prefetch_credit;
  logic        prefetch_req;
  logic        mean_pop;
  logic        mean_push;

  assign prefetch_req = prefetch_active && (prefetch_credit != '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_index  <= '0;
      prefetch_pass   <= '0;
    end else if (view_start) begin
      prefetch_active <= 1'b1;
      prefetch_index  <= '0;
      prefetch_pass   <= '0;
    end else if (prefetch_req) begin
      prefetch_index <= prefetch_index + 12'd1;
      if (prefetch_index == 12'd4095) begin
        prefetch_pass <= prefetch_pass + 3'd1;
        if (prefetch_pass + 3'd1 == view_passes)
          prefetch_active <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (!rst_n)
      prefetch_credit <= 4'(FIFO_DEPTH);
    else
      prefetch_credit <= prefetch_credit - 4'(prefetch_req) + 4'(mean_pop);

  assign init_rd_grant = init_rd_req && !prefetch_req;
  assign bin_rd_valid  = prefetch_req || init_rd_req;
  assign bin_rd_bank   = view_bin_bank;
  assign bin_rd_index  = prefetch_req ? prefetch_index : init_rd_index;

  // ---------------------------------------------------------------------------
  // Bin buffer read data
  // ---------------------------------------------------------------------------

  // A read leaves through the top's port register, takes two cycles in the
  // wrapper, and is then selected and decoded in stages of its own.
  logic [2:0]  tag_valid;
  logic [2:0]  tag_update;
  logic [2:0]  tag_upper;
  logic [2:0]  tag_bank;
  logic        sel_valid;
  logic        sel_update;
  logic [38:0] sel_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dec_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        dec_single;
  logic        dec_double;

  always_ff @(posedge clk)
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], bin_rd_valid};
    end

  always_ff @(posedge clk) begin
    tag_update <= {tag_update[1:0], prefetch_req};
    tag_upper  <= {tag_upper[1:0], bin_rd_index[11]};
    tag_bank   <= {tag_bank[1:0], bin_rd_bank};
  end

  always_ff @(posedge clk)
    if (!rst_n)
      sel_valid <= 1'b0;
    else
      sel_valid <= tag_valid[2];

  always_ff @(posedge clk)
    if (tag_valid[2]) begin
      sel_update <= tag_update[2];
      unique case ({tag_bank[2], tag_upper[2]})
        2'd0: sel_word <= bin_rdata0;
        2'd1: sel_word <= bin_rdata1;
        2'd2: sel_word <= bin_rdata2;
        2'd3: sel_word <= bin_rdata3;
      endcase
    end

  sce_ecc_dec u_dec (
    .word   (sel_word),
    .data   (dec_data),
    .single_error (dec_single),
    .double_error (dec_double)
  );

  logic [15:0] dec_mean;

  always_ff @(posedge clk)
    if (!rst_n) begin
      init_rd_valid <= 1'b0;
      mean_push     <= 1'b0;
      ev_ecc_sec    <= 1'b0;
      ev_ecc_ded    <= 1'b0;
    end else begin
      init_rd_valid <= sel_valid && !sel_update;
      mean_push     <= sel_valid && sel_update;
      ev_ecc_sec    <= sel_valid && dec_single;
      ev_ecc_ded    <= sel_valid && dec_double;
    end

  always_ff @(posedge clk)
    if (sel_valid)
      dec_mean <= dec_data[20:5];

  assign init_rd_mean = dec_mean;

  logic [15:0] mean_fifo [FIFO_DEPTH];
  logic [2:0]  mean_wr_ptr;
  logic [2:0]  mean_rd_ptr;

  always_ff @(posedge clk)
    if (!rst_n) begin
      mean_wr_ptr <= '0;
      mean_rd_ptr <= '0;
    end else begin
      if (mean_push)
        mean_wr_ptr <= mean_wr_ptr + 3'd1;
      if (mean_pop)
        mean_rd_ptr <= mean_rd_ptr + 3'd1;
    end

  always_ff @(posedge clk)
    if (mean_push)
      mean_fifo[mean_wr_ptr] <= dec_mean;

  // ---------------------------------------------------------------------------
  // Result sum
  // ---------------------------------------------------------------------------

  // The west pair is registered at the partition pins and added in the next
  // cycle. The east strip adds its pair on arrival, and that sum crosses the
  // channel in a cycle of its own, so both reach the final adder together.
  logic        west_valid;
  logic [11:0] west_index;
  logic [39:0] west_res0;
  logic [39:0] west_res2;

  always_ff @(posedge clk)
    if (!rst_n)
      west_valid <= 1'b0;
    else
      west_valid <= res_valid;

  always_ff @(posedge clk)
    if (res_valid) begin
      west_index <= res_index;
      west_res0  <= res_data0;
      west_res2  <= res_data2;
    end

  logic        pair_valid;
  logic [11:0] pair_index;
  logic [40:0] west_sum;
  logic [40:0] east_sum_q;

  always_ff @(posedge clk)
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= west_valid;

  always_ff @(posedge clk)
    if (west_valid) begin
      pair_index <= west_index;
      west_sum   <= {west_res0[39], west_res0} + {west_res2[39], west_res2};
      east_sum_q <= east_sum;
    end

  logic        total_valid;
  logic [11:0] total_index;
  logic [41:0] total;

  always_ff @(posedge clk)
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= pair_valid;

  always_ff @(posedge clk)
    if (pair_valid) begin
      total_index <= pair_index;
      total       <= {west_sum[40], west_sum} + {east_sum_q[40], east_sum_q};
    end

  // ---------------------------------------------------------------------------
  // Scaling and clamp
  // ---------------------------------------------------------------------------

  logic [41:0] shifted;
  logic [15:0] scatter;

  assign shifted = $signed(total) >>> view_shift;
  assign scatter = shifted[41] ? 16'd0 : (|shifted[40:16]) ? 16'hffff : shifted[15:0];
  assign mean_pop = total_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      upd_valid <= 1'b0;
    else
      upd_valid <= total_valid;

  always_ff @(posedge clk)
    if (total_valid) begin
      upd_index   <= total_index;
      upd_scatter <= scatter;
      upd_mean    <= mean_fifo[mean_rd_ptr];
    end

  // ---------------------------------------------------------------------------
  // Scatter map write
  // ---------------------------------------------------------------------------

  logic [2:0]  result_pass;
  logic        last_pass;
  logic [15:0] even_scatter;
  logic [38:0] pair_word;

  assign last_pass = (result_pass + 3'd1 == view_passes);

  always_ff @(posedge clk)
    if (!rst_n || view_start)
      result_pass <= '0;
    else if (upd_valid && (upd_index == 12'd4095))
      result_pass <= result_pass + 3'd1;

  always_ff @(posedge clk)
    if (upd_valid && !upd_index[0])
      even_scatter <= upd_scatter;

  sce_ecc_enc u_enc (
    .data ({upd_scatter, even_scatter}),
    .word (pair_word)
  );

  always_ff @(posedge clk)
    if (!rst_n) begin
      sct_wr_valid <= 1'b0;
      map_done     <= 1'b0;
    end else begin
      sct_wr_valid <= upd_valid && upd_index[0] && last_pass;
      map_done     <= upd_valid && (upd_index == 12'd4095) && last_pass;
    end

  always_ff @(posedge clk)
    if (upd_valid && upd_index[0] && last_pass) begin
      sct_wr_bank <= view_sct_bank;
      sct_wr_addr <= upd_index[11:1];
      sct_wr_word <= pair_word ^ {37'b0, cfg_ecc_flip[1], cfg_ecc_flip[1] | cfg_ecc_flip[0]};
    end

endmodule
