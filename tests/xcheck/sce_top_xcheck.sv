// ===========================================================================
// sce_top_xcheck.sv : unknown-value check of the top-level outputs
// ===========================================================================

`timescale 1ns/100fs

module sce_top_xcheck;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int  CORE_RESET_CYCLES     = 16;
  localparam int  CORE_RESET_FAB_CYCLES = 3;
  localparam int  FAB_RESET_CYCLES      = 4;
  localparam real TRST_NS               = 20.0;
  localparam real TCK_HALF              = 10.0;
  localparam real TCK_PHASE             = 0.01;
  localparam int  WINDOW                = 300;
  localparam int  DET_BEATS             = 4;
  localparam int  WAIT_LIMIT            = 200;

  localparam logic [15:0] R_ID     = 16'h0000;
  localparam logic [15:0] R_CTRL   = 16'h0004;
  localparam logic [15:0] R_STATUS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] IDCODE   = 32'h05CE_0001;

  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [5:0]  BIST_ALL     = 6'b11111_1;

  string mode;
  bit    keep_going;
  int    scan_length;
  bit    stitched;
  real   core_half;
  real   fab_half;
  real   core_reset_ns;
  real   fab_reset_ns;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         core_clk = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         tap_tck  = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         tap_trst_n;

  logic         det_valid;
  logic [127:0] det_data;
  logic         det_last;
  logic [3:0]   det_kset;
  logic         rep_valid;
  logic [127:0] rep_data;
  logic         rep_last;
  logic         out_ready;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  logic         tap_tms;
  logic         tap_tdi;
  logic [15:0]  scan_in;
  logic         scan_en;
  logic         scan_mode;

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
  wire  [15:0]  scan_out;

  sce_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_last      (det_last),
    .det_kset      (det_kset),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_data      (rep_data),
    .rep_last      (rep_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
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
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // =========================================================================
  // Mode and clocks
  // =========================================================================

  bit tck_running;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("mode=%s", mode))
      mode = "func";
    keep_going = $test$plusargs("keep_going");
    stitched   = $value$plusargs("scan_length=%d", scan_length);

    // shift drives core_clk and fab_clk with one in-phase 200 MHz test clock
    unique case (mode)
      "func", "bist": begin scan_mode = 1'b0; scan_en = 1'b0; core_half = 0.3375; fab_half = 1.25; end
      "capture":      begin scan_mode = 1'b1; scan_en = 1'b0; core_half = 0.3375; fab_half = 1.25; end
      "shift":        begin scan_mode = 1'b1; scan_en = 1'b1; core_half = 2.5;    fab_half = 2.5;  end
      default: begin
        $display("XCHECK FAIL unknown mode %s", mode);
        $fatal(1, "unknown mode");
      end
    endcase

    core_reset_ns = CORE_RESET_CYCLES * 2.0 * core_half;
    if (CORE_RESET_FAB_CYCLES * 2.0 * fab_half > core_reset_ns)
      core_reset_ns = CORE_RESET_FAB_CYCLES * 2.0 * fab_half;
    fab_reset_ns = FAB_RESET_CYCLES * 2.0 * fab_half;
  end

  initial begin
    #0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #0;
    forever #(fab_half) fab_clk = ~fab_clk;
  end

  // TCK starts 10 ps off the core clock's grid, so a TDO change never
  // meets a falling core edge, where every output is sampled.
  initial begin
    wait (tck_running);
    #(TCK_PHASE);
    forever #(TCK_HALF) tap_tck = ~tap_tck;
  end

  // =========================================================================
  // Output check
  // =========================================================================

  bit       checking;
  int       failures;
  bit [8:0] reported;

  function automatic void check(int slot, string name, logic [15:0] value);
    if (!$isunknown(value) || reported[slot])
      return;
    reported[slot] = 1'b1;
    failures++;
    $display("XCHECK FAIL %s is %b at %t (mode %s)", name, value, $realtime, mode);
    if (!keep_going)
      $fatal(1, "unknown value on %s", name);
  endfunction

  // Core and fabric outputs change on rising edges, and TDO changes on the
  // falling TCK edge, none of which meets a falling core edge. Outside shift
  // a stitched netlist drives scan_out from the last register of a chain,
  // which has no reset, so scan_out is checked there in shift only.
  always @(negedge core_clk)
    if (checking) begin
      check(0, "det_ready",     16'(det_ready));
      check(1, "rep_ready",     16'(rep_ready));
      check(2, "out_valid",     16'(out_valid));
      check(3, "out_last",      16'(out_last));
      check(4, "ahb_hreadyout", 16'(ahb_hreadyout));
      check(5, "ahb_hresp",     16'(ahb_hresp));
      check(6, "fab_irq",       16'(fab_irq));
      check(7, "tap_tdo",       16'(tap_tdo));
      if (!stitched || mode == "shift")
        check(8, "scan_out",      scan_out);
    end

  // =========================================================================
  // Bus tasks
  // =========================================================================

  task automatic give_up(string what);
    $display("XCHECK FAIL sce_top %s: %s", mode, what);
    $fatal(1, "%s", what);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // One slave on the bus, so HREADY stays high and the master waits on
  // HREADYOUT. Inputs change on the falling edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waited;

    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = 3'd2;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waited > WAIT_LIMIT)
        give_up($sformatf("AHB transfer to %h never ended", addr));
      @(negedge fab_clk);
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    @(negedge fab_clk);
  endtask

  // TMS and TDI change on the falling edge, and TDO is taken on the rising
  // edge, half a cycle after it changed.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
  endtask

  // From Run-Test/Idle through Shift-DR or Shift-IR, back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [37:0] value,
                          output logic [37:0] captured);
    logic tdo;

    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  logic [31:0] rdata;
  logic        resp;
  logic [37:0] captured;
  logic        tdo_bit;
  int          beat;
  int          waited;
  bit          taken;

  initial begin
    // The partitions' own assertions see the synchronized reset unknown on
    // the first two core edges, so they are held off until the resets end.
    $assertoff;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    det_valid  = 1'b0;
    det_data   = '0;
    det_last   = 1'b0;
    det_kset   = 4'd0;
    rep_valid  = 1'b0;
    rep_data   = '0;
    rep_last   = 1'b0;
    out_ready  = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_in    = '0;

    // each reset at its minimum length, TRST with TCK stopped
    fork
      begin #(core_reset_ns); core_rst_n = 1'b1; end
      begin #(fab_reset_ns);  fab_rst_n  = 1'b1; end
      begin #(TRST_NS);       tap_trst_n = 1'b1; end
    join

    // In shift a stitched netlist takes scan_in into every register and no
    // reset acts, so the checks wait until the longest chain holds zeros.
    if (stitched && mode == "shift")
      core_cycles(scan_length);
    $asserton;
    checking = 1'b1;
    $display("XCHECK sce_top %s: resets core %.3f fab %.3f trst %.3f ns, checks from %t",
             mode, core_reset_ns, fab_reset_ns, TRST_NS, $realtime);
    tck_running = 1'b1;

    // idle
    core_cycles(WINDOW);

    // A stitched netlist only moves its chains in shift, so no handshake
    // can complete there.
    if (!(stitched && mode == "shift")) begin
      // register traffic
      ahb_transfer(1'b1, R_CTRL, 32'h0000_0021, rdata, resp);
      if (resp !== 1'b0)
        give_up("CTRL write ended with ERROR");
      ahb_transfer(1'b0, R_ID, 32'h0, rdata, resp);
      $display("XCHECK sce_top %s: ID reads %h, response %b", mode, rdata, resp);
      if (mode == "func" && (rdata !== ID_VALUE || resp !== 1'b0))
        give_up($sformatf("ID read %h response %b", rdata, resp));

      // detector beats
      @(negedge core_clk);
      det_valid = 1'b1;
      det_kset  = 4'd3;
      det_data  = {8{16'h1000}};
      beat      = 0;
      waited    = 0;
      while (beat < DET_BEATS) begin
        taken = (det_ready === 1'b1);
        @(negedge core_clk);
        if (taken) begin
          beat++;
          det_data = {8{16'(16'h1000 + beat)}};
        end else if (++waited > WAIT_LIMIT) begin
          give_up("det_ready never rose");
        end
      end
      det_valid = 1'b0;
      $display("XCHECK sce_top %s: %0d detector beats taken", mode, beat);

      // IDCODE through the TAP
      @(negedge tap_tck);
      tap_step(1'b0, 1'b0, tdo_bit);
      tap_scan(1'b0, 32, '0, captured);
      $display("XCHECK sce_top %s: IDCODE %h", mode, captured[31:0]);
      if (mode == "func" && captured[31:0] !== IDCODE)
        give_up($sformatf("IDCODE read %h", captured[31:0]));

      core_cycles(WINDOW);

      // BIST of every level started through the TAP
      if (mode == "bist") begin
        tap_scan(1'b1, 4, 38'(IR_BIST_CTRL), captured);
        tap_scan(1'b0, 6, 38'(BIST_ALL), captured);
        core_cycles(WINDOW);
        ahb_transfer(1'b0, R_STATUS, 32'h0, rdata, resp);
        $display("XCHECK sce_top %s: STATUS reads %h", mode, rdata);
        if (rdata[1] !== 1'b1)
          give_up("STATUS.BIST low after the start");
        core_cycles(WINDOW);
      end
    end

    checking = 1'b0;
    if (failures != 0) begin
      $display("XCHECK FAIL sce_top %s: %0d outputs unknown", mode, failures);
      $fatal(1, "unknown outputs");
    end
    $display("XCHECK PASS sce_top %s at %t", mode, $realtime);
    $finish;
  end

endmodule
