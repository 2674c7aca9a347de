// ===========================================================================
// sce_top_bist.sv : memory BIST of the top netlist through the TAP
// ===========================================================================

`timescale 1ns/100fs

module sce_top_bist;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real    CORE_HALF    = 0.3375;
  localparam real    FAB_HALF     = 1.25;
  localparam real    TCK_HALF     = 10.0;
  localparam real    RESET_NS     = 40.0;
  localparam real    TRST_NS      = 30.0;

  localparam int     MACROS       = 28;
  localparam longint CYCLE_LIMIT  = 50000;
  localparam longint WATCHDOG     = 100000;
  localparam real    RUN_LIMIT_NS = 200000.0;

  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [5:0]  START_ALL      = 6'b11111_1;
  localparam logic [4:0]  ALL_LEVELS     = 5'b11111;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         core_clk = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         tap_tck  = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         tap_trst_n;

  logic         det_valid  = 1'b0;
  logic [127:0] det_data   = '0;
  logic         det_last   = 1'b0;
  logic [3:0]   det_kset   = '0;
  logic         rep_valid  = 1'b0;
  logic [127:0] rep_data   = '0;
  logic         rep_last   = 1'b0;
  logic         out_ready  = 1'b1;

  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot  = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  logic         tap_tms    = 1'b1;
  logic         tap_tdi    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;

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
  // Clocks
  // =========================================================================

  longint core_cycle = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  // fabric edges kept off the core edges
  initial begin
    #(0.9);
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // =========================================================================
  // Verdict
  // =========================================================================

  string macro_name [MACROS];

  initial begin
    for (int i = 0; i < 4; i++) macro_name[i] = $sformatf("u_bin%0d", i);
    macro_name[4] = "u_sct0";
    macro_name[5] = "u_sct1";
    macro_name[6] = "u_thk";
    macro_name[7] = "u_amp";
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) macro_name[8 + 5 * p + i] = $sformatf("u_part%0d.u_img%0d", p, i);
      macro_name[12 + 5 * p] = $sformatf("u_part%0d.u_krn", p);
    end
  end

  function automatic string padded(input string text, input int width);
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
  endfunction

  task automatic give_up(input string what);
    $display("NETSIM FAIL %s at %t", what, $realtime);
    $fatal(1, "%s", what);
  endtask

  // run time bound behind the cycle watchdog
  initial begin
    #(RUN_LIMIT_NS);
    give_up("simulation time limit reached");
  end

  // =========================================================================
  // Test access port
  // =========================================================================

  longint update_cycle;

  // TMS and TDI change on the falling edge, TDO is taken just before the
  // rising edge. TCK stands still between scans.
  task automatic tck(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back, with the
  // core cycle of Update kept.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] value,
                          output logic [63:0] captured);
    logic tdo;

    captured = '0;
    tck(1'b1, 1'b0, tdo);
    if (instruction)
      tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck(1'b1, 1'b0, tdo);
    update_cycle = core_cycle;
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;

    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== IR_CAPTURE)
      give_up($sformatf("Capture-IR loaded %b before %b", captured[3:0], code));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  logic [63:0] captured;
  logic [37:0] status;
  logic [27:0] fail_bits;
  longint      started;
  longint      ended;
  int          polls;
  logic        tdo;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // reset, TRST with TCK stopped
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    tap_trst_n = 1'b1;
    #(1.0);
    tap_trst_n = 1'b0;
    #(TRST_NS);
    tap_trst_n = 1'b1;
    #(RESET_NS - TRST_NS - 1.0);
    @(negedge core_clk);
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    $display("NETSIM reset released at %t", $realtime);

    // start every controller
    tck(1'b0, 1'b0, tdo);
    load_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 6, 64'(START_ALL), captured);
    if (captured[5:0] !== 6'b0)
      give_up($sformatf("BIST_CTRL captured %b after reset", captured[5:0]));
    started = update_cycle;
    $display("NETSIM BIST_CTRL loaded with %b at core cycle %0d", START_ALL, started);

    // poll until every level is done
    load_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_scan(1'b0, 38, 64'h0, captured);
      status = captured[37:0];
      polls++;
      if ($isunknown(status))
        give_up($sformatf("BIST_STATUS holds an unknown value: %b", status));
      if (polls == 1 && (status[37:33] | status[32:28]) !== ALL_LEVELS)
        give_up($sformatf("BIST_STATUS %h at the first poll, expected every level started", status));
      if (update_cycle - started > WATCHDOG)
        give_up($sformatf("DONE never came: BIST_STATUS %h after %0d core cycles", status,
                          update_cycle - started));
    end while (status[32:28] !== ALL_LEVELS);
    ended = core_cycle;

    // result
    fail_bits = status[27:0];
    $display("NETSIM BIST_STATUS %h after %0d polls: DONE %b BUSY %b FAIL %h", status, polls,
             status[32:28], status[37:33], fail_bits);
    for (int i = 0; i < MACROS; i++)
      $display("NETSIM   %2d  %s %s", i, padded(macro_name[i], 16), fail_bits[i] ? "fail" : "pass");
    $display("FIGURE bist_cycles %0d", ended - started);

    if (status[37:33] !== 5'b0)
      give_up($sformatf("BUSY bits %b after DONE", status[37:33]));
    if (fail_bits !== 28'h0)
      give_up($sformatf("macros failed, FAIL bits %h", fail_bits));
    if (ended - started >= CYCLE_LIMIT)
      give_up($sformatf("BIST took %0d core cycles, limit %0d", ended - started, CYCLE_LIMIT));

    $display("NETSIM PASS at %t", $realtime);
    $finish;
  end

endmodule
