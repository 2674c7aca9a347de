// ===========================================================================
// sce_top_scan.sv : scan flush of the top netlist and partitions
// ===========================================================================

`timescale 1ns/100fs

module sce_top_scan;

  // =========================================================================
  // Design under test
  // =========================================================================

  wire          test_clk;
  wire  [15:0]  scan_in;
  wire  [15:0]  scan_out;

  wire          det_ready;
  wire          rep_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          fab_irq;
  wire          tap_tdo;

  // Shift drives core_clk and fab_clk from one test clock. The TAP is not
  // scanned and is held in reset.
  sce_top dut (
    .core_clk      (test_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (test_clk),
    .fab_rst_n     (1'b1),
    .tap_tck       (1'b0),
    .tap_trst_n    (1'b0),
    .det_valid     (1'b0),
    .det_ready     (det_ready),
    .det_data      (128'd0),
    .det_last      (1'b0),
    .det_kset      (4'd0),
    .rep_valid     (1'b0),
    .rep_ready     (rep_ready),
    .rep_data      (128'd0),
    .rep_last      (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_last      (out_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .fab_irq       (fab_irq),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  // =========================================================================
  // Flush
  // =========================================================================

  scan_flush #(.CHAINS(16), .PERIOD(5.0)) u_flush (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
