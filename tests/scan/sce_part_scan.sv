// ===========================================================================
// sce_part_scan.sv : scan flush of the partition netlist
// ===========================================================================

`timescale 1ns/100fs

module sce_part_scan;

  // =========================================================================
  // Design under test
  // =========================================================================

  wire         core_clk;
  wire  [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         sts_busy;
  wire         sts_stall;
  wire         res_valid;
  wire  [11:0] res_index;
  wire  [39:0] res_data;
  wire         krn_rvalid;
  wire  [31:0] krn_rdata;
  wire         bist_busy;
  wire         bist_done;
  wire  [4:0]  bist_fail;

  sce_part dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .grp_id     (2'd0),
    .cmd_start  (1'b0),
    .cmd_kset   (4'd0),
    .cmd_passes (3'd0),
    .cmd_flush  (1'b0),
    .sts_busy   (sts_busy),
    .sts_stall  (sts_stall),
    .img_valid  (1'b0),
    .img_init   (1'b0),
    .img_index  (12'd0),
    .img_weight (15'd0),
    .img_group  (2'd0),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_data   (res_data),
    .krn_valid  (1'b0),
    .krn_write  (1'b0),
    .krn_addr   (10'd0),
    .krn_wdata  (32'd0),
    .krn_rvalid (krn_rvalid),
    .krn_rdata  (krn_rdata),
    .bist_start (1'b0),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Flush
  // =========================================================================

  scan_flush #(.CHAINS(16), .PERIOD(5.0)) u_flush (
    .test_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
