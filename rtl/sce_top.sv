// ===========================================================================
// sce_top.sv : Coney-SCE top level
// ===========================================================================

module sce_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         tap_tck,
  input  logic         tap_trst_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic         det_last,
  input  logic [3:0]   det_kset,

  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic [127:0] rep_data,
  input  logic         rep_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         fab_irq,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic bist_active;
  logic flow_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_n     (fab_rst_sync_n)
  );

  // A BIST run clears the datapath as a core reset does, but not the
  // registers of sce_cfg.
  assign flow_rst_n = core_rst_sync_n && !bist_active;

  // ---------------------------------------------------------------------------
  // Configuration and bridge
  // ---------------------------------------------------------------------------

  logic        br_req;
  logic [15:0] br_addr;
  logic        br_write;
  logic [31:0] br_wdata;
  logic        br_ack;
  logic [31:0] br_rdata;
  logic        br_err;
  logic        irq_core;

  logic        cfg_enable;
  logic [1:0]  cfg_passes;
  logic [15:0] cfg_pmin;
  logic [4:0]  cfg_shift;
  logic [15:0] cfg_th0;
  logic [15:0] cfg_th1;
  logic [15:0] cfg_th2;
  logic [1:0]  cfg_ecc_flip;

  logic        sts_busy;
  logic [2:0]  sts_views;
  logic        ev_view_done;
  logic        ev_det_len;
  logic        ev_rep_len;
  logic        bin_ecc_sec;
  logic        bin_ecc_ded;
  logic        sct_ecc_sec;
  logic        sct_ecc_ded;

  logic        tbl_valid;
  logic        tbl_write;
  logic        tbl_sel;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_rvalid;
  logic [31:0] tbl_rdata;

  logic [3:0]  cfg_krn_valid;
  logic        cfg_krn_write;
  logic [9:0]  cfg_krn_addr;
  logic [31:0] cfg_krn_wdata;
  logic [3:0]  cfg_krn_rvalid;
  logic [127:0] cfg_krn_rdata;

  sce_ahb u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .fab_irq       (fab_irq),
    .core_active   (core_rst_sync_n),
    .irq_core      (irq_core),
    .br_req        (br_req),
    .br_addr       (br_addr),
    .br_write      (br_write),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .br_err        (br_err)
  );

  sce_cfg u_cfg (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .br_req       (br_req),
    .br_addr      (br_addr),
    .br_write     (br_write),
    .br_wdata     (br_wdata),
    .br_ack       (br_ack),
    .br_rdata     (br_rdata),
    .br_err       (br_err),
    .cfg_enable   (cfg_enable),
    .cfg_passes   (cfg_passes),
    .cfg_pmin     (cfg_pmin),
    .cfg_shift    (cfg_shift),
    .cfg_th0      (cfg_th0),
    .cfg_th1      (cfg_th1),
    .cfg_th2      (cfg_th2),
    .cfg_ecc_flip (cfg_ecc_flip),
    .irq_core     (irq_core),
    .sts_busy     (sts_busy),
    .sts_views    (sts_views),
    .bist_active  (bist_active),
    .ev_view_done (ev_view_done),
    .ev_det_len   (ev_det_len),
    .ev_rep_len   (ev_rep_len),
    .ev_ecc_sec   ({sct_ecc_sec, bin_ecc_sec}),
    .ev_ecc_ded   ({sct_ecc_ded, bin_ecc_ded}),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata),
    .krn_valid    (cfg_krn_valid),
    .krn_write    (cfg_krn_write),
    .krn_addr     (cfg_krn_addr),
    .krn_wdata    (cfg_krn_wdata),
    .krn_rvalid   (cfg_krn_rvalid),
    .krn_rdata0   (cfg_krn_rdata[31:0]),
    .krn_rdata1   (cfg_krn_rdata[63:32]),
    .krn_rdata2   (cfg_krn_rdata[95:64]),
    .krn_rdata3   (cfg_krn_rdata[127:96])
  );

  // ---------------------------------------------------------------------------
  // Test access and memory BIST
  // ---------------------------------------------------------------------------

  logic [5:0]  bist_ctrl;
  logic [37:0] bist_status;
  logic        top_bist_start;
  logic [3:0]  part_bist_start;
  logic        top_bist_busy;
  logic        top_bist_done;
  logic [7:0]  top_bist_fail;
  logic [3:0]  part_bist_busy;
  logic [3:0]  part_bist_done;
  logic [19:0] part_bist_fail;

  sce_tap u_tap (
    .tck         (tap_tck),
    .trst_n      (tap_trst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status)
  );

  sce_bist_ctl u_bist_ctl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .bist_ctrl       (bist_ctrl),
    .top_bist_start  (top_bist_start),
    .part_bist_start (part_bist_start),
    .bist_active     (bist_active),
    .bist_status     (bist_status),
    .top_bist_busy   (top_bist_busy),
    .top_bist_done   (top_bist_done),
    .top_bist_fail   (top_bist_fail),
    .part_bist_busy  (part_bist_busy),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail)
  );

  logic        mbist_sel;
  logic [7:0]  mbist_ce;
  logic        mbist_we;
  logic [10:0] mbist_addr;
  logic        mbist_data;
  logic        mbist_expect;
  logic [7:0]  mbist_mismatch;

  sce_mbist #(
    .MACROS (8),
    .AW     (11),
    .SHORT  (8'b1100_0000)
  ) u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .start         (top_bist_start),
    .busy          (top_bist_busy),
    .done          (top_bist_done),
    .fail          (top_bist_fail),
    .bist_sel      (mbist_sel),
    .bist_ce       (mbist_ce),
    .bist_we       (mbist_we),
    .bist_addr     (mbist_addr),
    .bist_data     (mbist_data),
    .bist_expect   (mbist_expect),
    .bist_mismatch (mbist_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Datapath units
  // ---------------------------------------------------------------------------

  logic        bin_view_start;
  logic        bin_view_done;
  logic [3:0]  bin_view_kset;
  logic [1:0]  bin_free;
  logic        bin_wr_valid;
  logic        bin_wr_bank;
  logic [11:0] bin_wr_index;
  logic [38:0] bin_wr_word;
  logic        bin_rd_valid;
  logic        bin_rd_bank;
  logic [11:0] bin_rd_index;
  logic [38:0] bin_rdata [4];

  logic        view_start;
  logic [2:0]  view_passes;
  logic [15:0] view_pmin;
  logic [4:0]  view_shift;
  logic [15:0] view_th0;
  logic [15:0] view_th1;
  logic [15:0] view_th2;
  logic        view_bank;

  logic        cmd_start;
  logic [3:0]  cmd_kset;
  logic [2:0]  cmd_passes;
  logic        cmd_flush;
  logic [1:0]  map_ready;
  logic        map_done;
  logic        rep_release;

  logic        init_rd_req;
  logic [11:0] init_rd_index;
  logic        init_rd_grant;
  logic        init_rd_valid;
  logic [15:0] init_rd_mean;

  logic        upd_valid;
  logic [11:0] upd_index;
  logic [15:0] upd_scatter;
  logic [15:0] upd_mean;

  logic        sct_wr_valid;
  logic        sct_wr_bank;
  logic [10:0] sct_wr_addr;
  logic [38:0] sct_wr_word;
  logic        sct_rd_valid;
  logic        sct_rd_bank;
  logic [10:0] sct_rd_addr;
  logic [38:0] sct_rdata [2];

  logic        thk_ce;
  logic        thk_we;
  logic [7:0]  thk_addr;
  logic [31:0] thk_wdata;
  logic [31:0] thk_rdata;
  logic        amp_ce;
  logic        amp_we;
  logic [7:0]  amp_addr;
  logic [31:0] amp_wdata;
  logic [31:0] amp_rdata;

  logic        img_valid;
  logic        img_init;
  logic [11:0] img_index;
  logic [14:0] img_weight;
  logic [1:0]  img_group;
  logic        east_valid;
  logic        east_init;
  logic [11:0] east_index;
  logic [14:0] east_weight;
  logic [1:0]  east_group;
  logic [40:0] east_sum;

  logic        res_valid [4];
  logic [11:0] res_index [4];
  logic [39:0] res_data  [4];

  sce_bin u_bin (
    .clk          (core_clk),
    .rst_n        (flow_rst_n),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .det_last     (det_last),
    .det_kset     (det_kset),
    .cfg_enable   (cfg_enable),
    .cfg_ecc_flip (cfg_ecc_flip),
    .bank_free    (bin_free),
    .view_start   (bin_view_start),
    .view_done    (bin_view_done),
    .view_kset    (bin_view_kset),
    .ev_det_len   (ev_det_len),
    .wr_valid     (bin_wr_valid),
    .wr_bank      (bin_wr_bank),
    .wr_index     (bin_wr_index),
    .wr_word      (bin_wr_word)
  );

  sce_seq u_seq (
    .clk            (core_clk),
    .rst_n          (flow_rst_n),
    .bist_active    (bist_active),
    .bin_view_start (bin_view_start),
    .bin_view_kset  (bin_view_kset),
    .bin_view_done  (bin_view_done),
    .bin_free       (bin_free),
    .cfg_passes     (cfg_passes),
    .cfg_pmin       (cfg_pmin),
    .cfg_shift      (cfg_shift),
    .cfg_th0        (cfg_th0),
    .cfg_th1        (cfg_th1),
    .cfg_th2        (cfg_th2),
    .view_start     (view_start),
    .view_passes    (view_passes),
    .view_pmin      (view_pmin),
    .view_shift     (view_shift),
    .view_th0       (view_th0),
    .view_th1       (view_th1),
    .view_th2       (view_th2),
    .view_bank      (view_bank),
    .east_valid     (east_valid),
    .east_init      (east_init),
    .map_done       (map_done),
    .cmd_start      (cmd_start),
    .cmd_kset       (cmd_kset),
    .cmd_passes     (cmd_passes),
    .cmd_flush      (cmd_flush),
    .map_ready      (map_ready),
    .rep_release    (rep_release),
    .sts_busy       (sts_busy),
    .sts_views      (sts_views),
    .ev_view_done   (ev_view_done)
  );

  sce_sum u_sum (
    .clk           (core_clk),
    .rst_n         (flow_rst_n),
    .res_valid     (res_valid[0]),
    .res_index     (res_index[0]),
    .res_data0     (res_data[0]),
    .res_data2     (res_data[2]),
    .east_sum      (east_sum),
    .view_start    (view_start),
    .view_passes   (view_passes),
    .view_shift    (view_shift),
    .view_bin_bank (view_bank),
    .view_sct_bank (view_bank),
    .cfg_ecc_flip  (cfg_ecc_flip),
    .init_rd_req   (init_rd_req),
    .init_rd_index (init_rd_index),
    .init_rd_grant (init_rd_grant),
    .init_rd_valid (init_rd_valid),
    .init_rd_mean  (init_rd_mean),
    .bin_rd_valid  (bin_rd_valid),
    .bin_rd_bank   (bin_rd_bank),
    .bin_rd_index  (bin_rd_index),
    .bin_rdata0    (bin_rdata[0]),
    .bin_rdata1    (bin_rdata[1]),
    .bin_rdata2    (bin_rdata[2]),
    .bin_rdata3    (bin_rdata[3]),
    .sct_wr_valid  (sct_wr_valid),
    .sct_wr_bank   (sct_wr_bank),
    .sct_wr_addr   (sct_wr_addr),
    .sct_wr_word   (sct_wr_word),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .upd_scatter   (upd_scatter),
    .upd_mean      (upd_mean),
    .map_done      (map_done),
    .ev_ecc_sec    (bin_ecc_sec),
    .ev_ecc_ded    (bin_ecc_ded)
  );

  sce_rwt u_rwt (
    .clk           (core_clk),
    .rst_n         (flow_rst_n),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .upd_scatter   (upd_scatter),
    .upd_mean      (upd_mean),
    .init_start    (view_start),
    .init_rd_req   (init_rd_req),
    .init_rd_index (init_rd_index),
    .init_rd_grant (init_rd_grant),
    .init_rd_valid (init_rd_valid),
    .init_rd_mean  (init_rd_mean),
    .view_pmin     (view_pmin),
    .view_th0      (view_th0),
    .view_th1      (view_th1),
    .view_th2      (view_th2),
    .thk_ce        (thk_ce),
    .thk_we        (thk_we),
    .thk_addr      (thk_addr),
    .thk_wdata     (thk_wdata),
    .thk_rdata     (thk_rdata),
    .amp_ce        (amp_ce),
    .amp_we        (amp_we),
    .amp_addr      (amp_addr),
    .amp_wdata     (amp_wdata),
    .amp_rdata     (amp_rdata),
    .win_open      (!cfg_enable && !sts_busy && !bist_active),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .img_valid     (img_valid),
    .img_init      (img_init),
    .img_index     (img_index),
    .img_weight    (img_weight),
    .img_group     (img_group)
  );

  // The output pin's hold: high in the cycle before each cycle of a BIST
  // run; sce_ups gives the reason beside its output register.
  logic west_bist_ahead;
  logic out_hold;

  assign out_hold = top_bist_start || top_bist_busy || west_bist_ahead;

  sce_ups u_ups (
    .clk          (core_clk),
    .rst_n        (flow_rst_n),
    .core_rst_n   (core_rst_sync_n),
    .rep_valid    (rep_valid),
    .rep_ready    (rep_ready),
    .rep_data     (rep_data),
    .rep_last     (rep_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_hold     (out_hold),
    .out_data     (out_data),
    .out_last     (out_last),
    .map_ready    (map_ready),
    .rep_release  (rep_release),
    .sct_rd_valid (sct_rd_valid),
    .sct_rd_bank  (sct_rd_bank),
    .sct_rd_addr  (sct_rd_addr),
    .sct_rdata0   (sct_rdata[0]),
    .sct_rdata1   (sct_rdata[1]),
    .ev_rep_len   (ev_rep_len),
    .ev_ecc_sec   (sct_ecc_sec),
    .ev_ecc_ded   (sct_ecc_ded)
  );

  // ---------------------------------------------------------------------------
  // Bin buffer
  // ---------------------------------------------------------------------------

  // Bank b is u_bin(2b) below sample 2048 and u_bin(2b+1) above. Binning
  // writes one bank while the passes read the other, so a macro never sees
  // both in one cycle.
  logic        bin_ce    [4];
  logic        bin_we    [4];
  logic [10:0] bin_addr  [4];
  logic [38:0] bin_wdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_bin
    logic write_here;
    logic read_here;

    assign write_here = bin_wr_valid && ({bin_wr_bank, bin_wr_index[11]} == 2'(k));
    assign read_here  = bin_rd_valid && ({bin_rd_bank, bin_rd_index[11]} == 2'(k));

    always_ff @(posedge core_clk)
      if (!flow_rst_n) begin
        bin_ce[k] <= 1'b0;
        bin_we[k] <= 1'b0;
      end else begin
        bin_ce[k] <= write_here || read_here;
        bin_we[k] <= write_here;
      end

    always_ff @(posedge core_clk) begin
      bin_addr[k]  <= write_here ? bin_wr_index[10:0] : bin_rd_index[10:0];
      bin_wdata[k] <= bin_wr_word;
    end
  end

  sram_2048x39 u_bin0 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (bin_ce[0]), .we (bin_we[0]), .addr (bin_addr[0]), .wdata (bin_wdata[0]), .rdata (bin_rdata[0]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[0]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[0])
  );

  sram_2048x39 u_bin1 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (bin_ce[1]), .we (bin_we[1]), .addr (bin_addr[1]), .wdata (bin_wdata[1]), .rdata (bin_rdata[1]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[1]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[1])
  );

  sram_2048x39 u_bin2 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (bin_ce[2]), .we (bin_we[2]), .addr (bin_addr[2]), .wdata (bin_wdata[2]), .rdata (bin_rdata[2]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[2]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[2])
  );

  sram_2048x39 u_bin3 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (bin_ce[3]), .we (bin_we[3]), .addr (bin_addr[3]), .wdata (bin_wdata[3]), .rdata (bin_rdata[3]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[3]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[3])
  );

  // ---------------------------------------------------------------------------
  // Scatter map
  // ---------------------------------------------------------------------------

  logic        sct_ce    [2];
  logic        sct_we    [2];
  logic [10:0] sct_addr  [2];
  logic [38:0] sct_wdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_sct
    logic write_here;
    logic read_here;

    assign write_here = sct_wr_valid && (sct_wr_bank == 1'(b));
    assign read_here  = sct_rd_valid && (sct_rd_bank == 1'(b));

    always_ff @(posedge core_clk)
      if (!flow_rst_n) begin
        sct_ce[b] <= 1'b0;
        sct_we[b] <= 1'b0;
      end else begin
        sct_ce[b] <= write_here || read_here;
        sct_we[b] <= write_here;
      end

    always_ff @(posedge core_clk) begin
      sct_addr[b]  <= write_here ? sct_wr_addr : sct_rd_addr;
      sct_wdata[b] <= sct_wr_word;
    end
  end

  sram_2048x39 u_sct0 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (sct_ce[0]), .we (sct_we[0]), .addr (sct_addr[0]), .wdata (sct_wdata[0]), .rdata (sct_rdata[0]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[4]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[4])
  );

  sram_2048x39 u_sct1 (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (sct_ce[1]), .we (sct_we[1]), .addr (sct_addr[1]), .wdata (sct_wdata[1]), .rdata (sct_rdata[1]),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[5]), .bist_we (mbist_we), .bist_addr (mbist_addr),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[5])
  );

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  sram_256x32 u_thk (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (thk_ce), .we (thk_we), .addr (thk_addr), .wdata (thk_wdata), .rdata (thk_rdata),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[6]), .bist_we (mbist_we), .bist_addr (mbist_addr[7:0]),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[6])
  );

  sram_256x32 u_amp (
    .clk (core_clk), .scan_mode (scan_mode),
    .ce (amp_ce), .we (amp_we), .addr (amp_addr), .wdata (amp_wdata), .rdata (amp_rdata),
    .bist_sel (mbist_sel), .bist_ce (mbist_ce[7]), .bist_we (mbist_we), .bist_addr (mbist_addr[7:0]),
    .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[7])
  );

  // ---------------------------------------------------------------------------
  // Partition boundary
  // ---------------------------------------------------------------------------

  // Every partition pin but scan and the static ones is driven or captured by
  // a register beside it. sce_west holds those of u_part0 and u_part2 apart
  // from img_ and res_, which sce_rwt and sce_sum hold, and sce_east holds
  // all of u_part1 and u_part3. Index 0 of a pair is the north partition.
  logic        west_rst_n;
  logic        west_cmd_start;
  logic [3:0]  west_cmd_kset;
  logic [2:0]  west_cmd_passes;
  logic        west_cmd_flush;
  logic [1:0]  west_krn_valid;
  logic        west_krn_write;
  logic [9:0]  west_krn_addr;
  logic [31:0] west_krn_wdata;
  logic [1:0]  west_bist_start;

  logic        east_rst_n;
  logic        east_cmd_start;
  logic [3:0]  east_cmd_kset;
  logic [2:0]  east_cmd_passes;
  logic        east_cmd_flush;
  logic [1:0]  east_krn_valid;
  logic        east_krn_write;
  logic [9:0]  east_krn_addr;
  logic [31:0] east_krn_wdata;
  logic [1:0]  east_bist_start;

  logic [1:0]  east_krn_rvalid;
  logic [63:0] east_krn_rdata;
  logic [1:0]  east_bist_busy;
  logic [1:0]  east_bist_done;
  logic [9:0]  east_bist_fail;

  logic        part_krn_rvalid [4];
  logic [31:0] part_krn_rdata  [4];
  logic        part_sts_busy   [4];
  logic        part_sts_stall  [4];
  logic        part_bist_busy_pin [4];
  logic        part_bist_done_pin [4];
  logic [4:0]  part_bist_fail_pin [4];

  // The partitions' status is registered at the pins and not used further.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  west_sts_busy;
  logic [1:0]  west_sts_stall;
  logic [1:0]  east_sts_busy;
  logic [1:0]  east_sts_stall;
  /* verilator lint_on UNUSEDSIGNAL */

  sce_west u_west (
    .clk             (core_clk),
    .rst_n           (flow_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .cmd_start       (cmd_start),
    .cmd_kset        (cmd_kset),
    .cmd_passes      (cmd_passes),
    .cmd_flush       (cmd_flush),
    .west_rst_n      (west_rst_n),
    .west_cmd_start  (west_cmd_start),
    .west_cmd_kset   (west_cmd_kset),
    .west_cmd_passes (west_cmd_passes),
    .west_cmd_flush  (west_cmd_flush),
    .krn_valid       ({cfg_krn_valid[2], cfg_krn_valid[0]}),
    .krn_write       (cfg_krn_write),
    .krn_addr        (cfg_krn_addr),
    .krn_wdata       (cfg_krn_wdata),
    .west_krn_valid  (west_krn_valid),
    .west_krn_write  (west_krn_write),
    .west_krn_addr   (west_krn_addr),
    .west_krn_wdata  (west_krn_wdata),
    .bist_start      ({part_bist_start[2], part_bist_start[0]}),
    .west_bist_start (west_bist_start),
    .part_krn_rvalid ({part_krn_rvalid[2], part_krn_rvalid[0]}),
    .part_krn_rdata  ({part_krn_rdata[2], part_krn_rdata[0]}),
    .part_bist_busy  ({part_bist_busy_pin[2], part_bist_busy_pin[0]}),
    .part_bist_done  ({part_bist_done_pin[2], part_bist_done_pin[0]}),
    .part_bist_fail  ({part_bist_fail_pin[2], part_bist_fail_pin[0]}),
    .part_sts_busy   ({part_sts_busy[2], part_sts_busy[0]}),
    .part_sts_stall  ({part_sts_stall[2], part_sts_stall[0]}),
    .sts_busy        (west_sts_busy),
    .sts_stall       (west_sts_stall),
    .east_krn_rvalid (east_krn_rvalid),
    .east_krn_rdata  (east_krn_rdata),
    .east_bist_busy  (east_bist_busy),
    .east_bist_done  (east_bist_done),
    .east_bist_fail  (east_bist_fail),
    .krn_rvalid      (cfg_krn_rvalid),
    .krn_rdata       (cfg_krn_rdata),
    .bist_busy       (part_bist_busy),
    .bist_busy_ahead (west_bist_ahead),
    .bist_done       (part_bist_done),
    .bist_fail       (part_bist_fail)
  );

  sce_east u_east (
    .clk             (core_clk),
    .rst_n           (flow_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .res_data1       (res_data[1]),
    .res_data3       (res_data[3]),
    .east_sum        (east_sum),
    .img_valid       (img_valid),
    .img_init        (img_init),
    .img_index       (img_index),
    .img_weight      (img_weight),
    .img_group       (img_group),
    .east_valid      (east_valid),
    .east_init       (east_init),
    .east_index      (east_index),
    .east_weight     (east_weight),
    .east_group      (east_group),
    .cmd_start       (cmd_start),
    .cmd_kset        (cmd_kset),
    .cmd_passes      (cmd_passes),
    .cmd_flush       (cmd_flush),
    .east_rst_n      (east_rst_n),
    .east_cmd_start  (east_cmd_start),
    .east_cmd_kset   (east_cmd_kset),
    .east_cmd_passes (east_cmd_passes),
    .east_cmd_flush  (east_cmd_flush),
    .krn_valid       ({cfg_krn_valid[3], cfg_krn_valid[1]}),
    .krn_write       (cfg_krn_write),
    .krn_addr        (cfg_krn_addr),
    .krn_wdata       (cfg_krn_wdata),
    .east_krn_valid  (east_krn_valid),
    .east_krn_write  (east_krn_write),
    .east_krn_addr   (east_krn_addr),
    .east_krn_wdata  (east_krn_wdata),
    .part_krn_rvalid ({part_krn_rvalid[3], part_krn_rvalid[1]}),
    .part_krn_rdata  ({part_krn_rdata[3], part_krn_rdata[1]}),
    .krn_rvalid      (east_krn_rvalid),
    .krn_rdata       (east_krn_rdata),
    .bist_start      ({part_bist_start[3], part_bist_start[1]}),
    .east_bist_start (east_bist_start),
    .part_bist_busy  ({part_bist_busy_pin[3], part_bist_busy_pin[1]}),
    .part_bist_done  ({part_bist_done_pin[3], part_bist_done_pin[1]}),
    .part_bist_fail  ({part_bist_fail_pin[3], part_bist_fail_pin[1]}),
    .bist_busy       (east_bist_busy),
    .bist_done       (east_bist_done),
    .bist_fail       (east_bist_fail),
    .part_sts_busy   ({part_sts_busy[3], part_sts_busy[1]}),
    .part_sts_stall  ({part_sts_stall[3], part_sts_stall[1]}),
    .sts_busy        (east_sts_busy),
    .sts_stall       (east_sts_stall)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [15:0] part_scan_in  [4];
  logic [15:0] part_scan_out [4];

  // chain order: west segment, u_part0, u_part2, u_part3, u_part1, east segment
  assign part_scan_in[0] = scan_in;
  assign part_scan_in[2] = part_scan_out[0];
  assign part_scan_in[3] = part_scan_out[2];
  assign part_scan_in[1] = part_scan_out[3];
  assign scan_out        = part_scan_out[1];

  sce_part u_part0 (
    .core_clk   (core_clk),           .core_rst_n (west_rst_n),        .grp_id     (2'd0),
    .cmd_start  (west_cmd_start),     .cmd_kset   (west_cmd_kset),     .cmd_passes (west_cmd_passes),
    .cmd_flush  (west_cmd_flush),     .sts_busy   (part_sts_busy[0]),  .sts_stall  (part_sts_stall[0]),
    .img_valid  (img_valid),          .img_init   (img_init),          .img_index  (img_index),
    .img_weight (img_weight),         .img_group  (img_group),
    .res_valid  (res_valid[0]),       .res_index  (res_index[0]),      .res_data   (res_data[0]),
    .krn_valid  (west_krn_valid[0]),  .krn_write  (west_krn_write),    .krn_addr   (west_krn_addr),
    .krn_wdata  (west_krn_wdata),     .krn_rvalid (part_krn_rvalid[0]), .krn_rdata (part_krn_rdata[0]),
    .bist_start (west_bist_start[0]), .bist_busy  (part_bist_busy_pin[0]),
    .bist_done  (part_bist_done_pin[0]), .bist_fail (part_bist_fail_pin[0]),
    .scan_en    (scan_en),            .scan_mode  (scan_mode),
    .scan_in    (part_scan_in[0]),    .scan_out   (part_scan_out[0])
  );

  sce_part u_part1 (
    .core_clk   (core_clk),           .core_rst_n (east_rst_n),        .grp_id     (2'd1),
    .cmd_start  (east_cmd_start),     .cmd_kset   (east_cmd_kset),     .cmd_passes (east_cmd_passes),
    .cmd_flush  (east_cmd_flush),     .sts_busy   (part_sts_busy[1]),  .sts_stall  (part_sts_stall[1]),
    .img_valid  (east_valid),         .img_init   (east_init),         .img_index  (east_index),
    .img_weight (east_weight),        .img_group  (east_group),
    .res_valid  (res_valid[1]),       .res_index  (res_index[1]),      .res_data   (res_data[1]),
    .krn_valid  (east_krn_valid[0]),  .krn_write  (east_krn_write),    .krn_addr   (east_krn_addr),
    .krn_wdata  (east_krn_wdata),     .krn_rvalid (part_krn_rvalid[1]), .krn_rdata (part_krn_rdata[1]),
    .bist_start (east_bist_start[0]), .bist_busy  (part_bist_busy_pin[1]),
    .bist_done  (part_bist_done_pin[1]), .bist_fail (part_bist_fail_pin[1]),
    .scan_en    (scan_en),            .scan_mode  (scan_mode),
    .scan_in    (part_scan_in[1]),    .scan_out   (part_scan_out[1])
  );

  sce_part u_part2 (
    .core_clk   (core_clk),           .core_rst_n (west_rst_n),        .grp_id     (2'd2),
    .cmd_start  (west_cmd_start),     .cmd_kset   (west_cmd_kset),     .cmd_passes (west_cmd_passes),
    .cmd_flush  (west_cmd_flush),     .sts_busy   (part_sts_busy[2]),  .sts_stall  (part_sts_stall[2]),
    .img_valid  (img_valid),          .img_init   (img_init),          .img_index  (img_index),
    .img_weight (img_weight),         .img_group  (img_group),
    .res_valid  (res_valid[2]),       .res_index  (res_index[2]),      .res_data   (res_data[2]),
    .krn_valid  (west_krn_valid[1]),  .krn_write  (west_krn_write),    .krn_addr   (west_krn_addr),
    .krn_wdata  (west_krn_wdata),     .krn_rvalid (part_krn_rvalid[2]), .krn_rdata (part_krn_rdata[2]),
    .bist_start (west_bist_start[1]), .bist_busy  (part_bist_busy_pin[2]),
    .bist_done  (part_bist_done_pin[2]), .bist_fail (part_bist_fail_pin[2]),
    .scan_en    (scan_en),            .scan_mode  (scan_mode),
    .scan_in    (part_scan_in[2]),    .scan_out   (part_scan_out[2])
  );

  sce_part u_part3 (
    .core_clk   (core_clk),           .core_rst_n (east_rst_n),        .grp_id     (2'd3),
    .cmd_start  (east_cmd_start),     .cmd_kset   (east_cmd_kset),     .cmd_passes (east_cmd_passes),
    .cmd_flush  (east_cmd_flush),     .sts_busy   (part_sts_busy[3]),  .sts_stall  (part_sts_stall[3]),
    .img_valid  (east_valid),         .img_init   (east_init),         .img_index  (east_index),
    .img_weight (east_weight),        .img_group  (east_group),
    .res_valid  (res_valid[3]),       .res_index  (res_index[3]),      .res_data   (res_data[3]),
    .krn_valid  (east_krn_valid[1]),  .krn_write  (east_krn_write),    .krn_addr   (east_krn_addr),
    .krn_wdata  (east_krn_wdata),     .krn_rvalid (part_krn_rvalid[3]), .krn_rdata (part_krn_rdata[3]),
    .bist_start (east_bist_start[1]), .bist_busy  (part_bist_busy_pin[3]),
    .bist_done  (part_bist_done_pin[3]), .bist_fail (part_bist_fail_pin[3]),
    .scan_en    (scan_en),            .scan_mode  (scan_mode),
    .scan_in    (part_scan_in[3]),    .scan_out   (part_scan_out[3])
  );

endmodule
