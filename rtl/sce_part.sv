// ===========================================================================
// sce_part.sv : convolution partition of one thickness group
// ===========================================================================

module sce_part #(
  parameter int LANES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  grp_id,
  input  logic        cmd_start,
  input  logic [3:0]  cmd_kset,
  input  logic [2:0]  cmd_passes,
  input  logic        cmd_flush,
  output logic        sts_busy,
  output logic        sts_stall,
  input  logic        img_valid,
  input  logic        img_init,
  input  logic [11:0] img_index,
  input  logic [14:0] img_weight,
  input  logic [1:0]  img_group,
  output logic        res_valid,
  output logic [11:0] res_index,
  output logic [39:0] res_data,
  input  logic        krn_valid,
  input  logic        krn_write,
  input  logic [9:0]  krn_addr,
  input  logic [31:0] krn_wdata,
  output logic        krn_rvalid,
  output logic [31:0] krn_rdata,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ===========================================================================
  // Reset
  // ===========================================================================

  // Flush holds every unit but the BIST controller in reset.
  logic rst_n;

  assign rst_n = core_rst_n && !cmd_flush;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic        started;
  logic [3:0]  kset;
  logic        wr_init;
  logic        wr_update;
  logic [11:0] wr_index;
  logic [12:0] init_count;
  logic        row_advance;
  logic        fetch_start;
  logic        fetch_row_valid;
  logic [4:0]  fetch_row;
  logic [5:0]  fetch_word;
  logic [1:0]  fetch_offset;
  logic [6:0]  fetch_column;
  logic        fetch_allowed;
  logic        fetch_done;
  logic        tap_valid;
  logic [6:0]  tap_index;
  logic        tap_first;
  logic        win_load;
  logic        win_shift;
  logic        res_load;
  logic [11:0] res_base;
  logic [5:0]  res_count;
  logic        res_last;

  part_ctl #(.LANES(LANES)) u_ctl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cmd_start       (cmd_start),
    .cmd_kset        (cmd_kset),
    .cmd_passes      (cmd_passes),
    .sts_busy        (sts_busy),
    .sts_stall       (sts_stall),
    .started         (started),
    .kset            (kset),
    .wr_init         (wr_init),
    .wr_update       (wr_update),
    .wr_index        (wr_index),
    .init_count      (init_count),
    .row_advance     (row_advance),
    .fetch_start     (fetch_start),
    .fetch_row_valid (fetch_row_valid),
    .fetch_row       (fetch_row),
    .fetch_word      (fetch_word),
    .fetch_offset    (fetch_offset),
    .fetch_column    (fetch_column),
    .fetch_allowed   (fetch_allowed),
    .fetch_done      (fetch_done),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_first       (tap_first),
    .win_load        (win_load),
    .win_shift       (win_shift),
    .res_load        (res_load),
    .res_base        (res_base),
    .res_count       (res_count),
    .res_last        (res_last)
  );

  // ===========================================================================
  // Memories and BIST
  // ===========================================================================

  logic             bist_sel;
  logic [4:0]       bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic             bist_expect;
  logic [4:0]       bist_mismatch;

  sce_mbist #(.MACROS(5), .AW(8)) u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  logic [3:0]       img_ce;
  logic [3:0]       img_we;
  logic [3:0][7:0]  img_addr;
  logic [63:0]      img_wdata;
  logic [3:0][63:0] img_rdata;

  sram_256x64 u_img0 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (img_ce[0]), .we (img_we[0]), .addr (img_addr[0]), .wdata (img_wdata), .rdata (img_rdata[0]),
    .bist_sel (bist_sel), .bist_ce (bist_ce[0]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_mismatch (bist_mismatch[0])
  );

  sram_256x64 u_img1 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (img_ce[1]), .we (img_we[1]), .addr (img_addr[1]), .wdata (img_wdata), .rdata (img_rdata[1]),
    .bist_sel (bist_sel), .bist_ce (bist_ce[1]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_mismatch (bist_mismatch[1])
  );

  sram_256x64 u_img2 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (img_ce[2]), .we (img_we[2]), .addr (img_addr[2]), .wdata (img_wdata), .rdata (img_rdata[2]),
    .bist_sel (bist_sel), .bist_ce (bist_ce[2]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_mismatch (bist_mismatch[2])
  );

  sram_256x64 u_img3 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (img_ce[3]), .we (img_we[3]), .addr (img_addr[3]), .wdata (img_wdata), .rdata (img_rdata[3]),
    .bist_sel (bist_sel), .bist_ce (bist_ce[3]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_mismatch (bist_mismatch[3])
  );

  logic         krn_ce;
  logic         krn_we;
  logic [7:0]   krn_mem_addr;
  logic [127:0] krn_mem_wdata;
  logic [127:0] krn_mem_rdata;

  sram_256x128 u_krn (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (krn_ce), .we (krn_we), .addr (krn_mem_addr), .wdata (krn_mem_wdata), .rdata (krn_mem_rdata),
    .bist_sel (bist_sel), .bist_ce (bist_ce[4]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_mismatch (bist_mismatch[4])
  );

  // ===========================================================================
  // Image
  // ===========================================================================

  logic [3:0]      tag_window;
  logic [3:0][3:0] tag_slot;

  part_img #(.LANES(LANES)) u_image (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .grp_id          (grp_id),
    .started         (started),
    .img_valid       (img_valid),
    .img_init        (img_init),
    .img_index       (img_index),
    .img_weight      (img_weight),
    .img_group       (img_group),
    .wr_init         (wr_init),
    .wr_update       (wr_update),
    .wr_index        (wr_index),
    .fetch_start     (fetch_start),
    .fetch_row_valid (fetch_row_valid),
    .fetch_row       (fetch_row),
    .fetch_word      (fetch_word),
    .fetch_allowed   (fetch_allowed),
    .fetch_done      (fetch_done),
    .mem_ce          (img_ce),
    .mem_we          (img_we),
    .mem_addr        (img_addr),
    .mem_wdata       (img_wdata),
    .mem_rdata       (img_rdata),
    .tag_window      (tag_window),
    .tag_slot        (tag_slot)
  );

  logic [LANES-1:0][14:0] lane_sample;

  part_win #(.LANES(LANES)) u_window (
    .clk             (core_clk),
    .row_advance     (row_advance),
    .fetch_row_valid (fetch_row_valid),
    .fetch_column    (fetch_column),
    .fetch_offset    (fetch_offset),
    .mem_rdata       (img_rdata),
    .tag_window      (tag_window),
    .tag_slot        (tag_slot),
    .win_load        (win_load),
    .win_shift       (win_shift),
    .lane_sample     (lane_sample)
  );

  // ===========================================================================
  // Kernel
  // ===========================================================================

  logic [LANES-1:0][24:0] lane_coef;

  part_krn #(.LANES(LANES)) u_kernel (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .busy       (sts_busy),
    .kset       (kset),
    .tap_valid  (tap_valid),
    .tap_index  (tap_index),
    .tap_first  (tap_first),
    .krn_valid  (krn_valid),
    .krn_write  (krn_write),
    .krn_addr   (krn_addr),
    .krn_wdata  (krn_wdata),
    .krn_rvalid (krn_rvalid),
    .krn_rdata  (krn_rdata),
    .mem_ce     (krn_ce),
    .mem_we     (krn_we),
    .mem_addr   (krn_mem_addr),
    .mem_wdata  (krn_mem_wdata),
    .mem_rdata  (krn_mem_rdata),
    .lane_coef  (lane_coef)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [LANES-1:0][39:0] lane_acc;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    part_lane u_lane (
      .clk    (core_clk),
      .coef   (lane_coef[l]),
      .sample (lane_sample[l]),
      .acc    (lane_acc[l])
    );
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  part_res #(.LANES(LANES)) u_result (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .load      (res_load),
    .base      (res_base),
    .count     (res_count),
    .acc       (lane_acc),
    .res_valid (res_valid),
    .res_index (res_index),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched on the netlist.
  assign scan_out = '0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks start at the first reset. From a random start state the
  // registers that they read mean nothing until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Every update written to the image within 20 stages of its result leaving,
  // the result register being the first stage and the macro write the last.
  // Results and updates come in the same order, so it is enough that no
  // more updates are owed than results left in the last 18 cycles.
  logic [16:0] recent;
  logic [5:0]  owed;
  logic [5:0]  owed_now;
  logic [4:0]  allowance;

  always_comb begin
    owed_now = owed + 6'(res_valid);
    if (wr_update && owed_now != '0)
      owed_now = owed_now - 6'd1;
    allowance = 5'(res_valid);
    for (int i = 0; i < 17; i++)
      allowance = allowance + 5'(recent[i]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recent <= '0;
      owed   <= '0;
    end else begin
      recent <= {recent[15:0], res_valid};
      owed   <= owed_now;
    end
  end

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen) owed_now <= 6'(allowance));

  // The interlock waits only for weights that have not arrived. Two cycles
  // before a stall, the held row must either lack its last initial weight or
  // be the center row of the group whose first sample is the next result,
  // with an update still owed. The row is taken from the fetch that the image
  // is given, and results leave in index order.
  logic        wait_row_valid;
  logic [11:0] wait_need;
  logic [11:0] wait_first;
  logic        row_valid_now;
  logic [11:0] need_now;
  logic [11:0] first_now;
  logic [7:0]  right_column;
  logic [11:0] next_result;
  logic        weights_missing;

  always_comb begin
    right_column  = 8'(fetch_column) + 8'(LANES + 5);
    row_valid_now = fetch_start ? fetch_row_valid : wait_row_valid;
    need_now      = fetch_start ? {fetch_row, right_column > 8'd127 ? 7'd127 : right_column[6:0]}
                                : wait_need;
    first_now     = fetch_start ? {fetch_row, fetch_column} : wait_first;
    weights_missing = (row_valid_now && init_count <= {1'b0, need_now}) ||
                      (owed != '0 && first_now == next_result);
  end

  always_ff @(posedge core_clk)
    if (fetch_start) begin
      wait_row_valid <= fetch_row_valid;
      wait_need      <= need_now;
      wait_first     <= first_now;
    end

  always_ff @(posedge core_clk)
    if (!rst_n)
      next_result <= '0;
    else if (res_valid)
      next_result <= res_index + 12'd1;

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   sts_stall |-> $past(weights_missing, 2));

endmodule
