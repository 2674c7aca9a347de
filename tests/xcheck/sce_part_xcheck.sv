// ===========================================================================
// sce_part_xcheck.sv : unknown-value check of the partition outputs
// ===========================================================================

`timescale 1ns/100fs

module sce_part_xcheck;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int RESET_CYCLES = 16;
  localparam int WINDOW       = 300;
  localparam int PRIMED_ROWS  = 5;
  localparam int ROW_SAMPLES  = 128;
  localparam int VIEW_ROWS    = 32;
  localparam int ECHO_DELAY   = 14;
  localparam logic [1:0] GROUP = 2'd2;

  string mode;
  bit    keep_going;
  int    scan_length;
  bit    stitched;
  real   core_half;
  real   reset_ns;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        cmd_start;
  logic [3:0]  cmd_kset;
  logic [2:0]  cmd_passes;
  logic        cmd_flush;
  logic        img_valid;
  logic        img_init;
  logic [11:0] img_index;
  logic [14:0] img_weight;
  logic [1:0]  img_group;
  logic        krn_valid;
  logic        krn_write;
  logic [9:0]  krn_addr;
  logic [31:0] krn_wdata;
  logic        bist_start;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;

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
  wire  [15:0] scan_out;

  sce_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .grp_id     (GROUP),
    .cmd_start  (cmd_start),
    .cmd_kset   (cmd_kset),
    .cmd_passes (cmd_passes),
    .cmd_flush  (cmd_flush),
    .sts_busy   (sts_busy),
    .sts_stall  (sts_stall),
    .img_valid  (img_valid),
    .img_init   (img_init),
    .img_index  (img_index),
    .img_weight (img_weight),
    .img_group  (img_group),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_data   (res_data),
    .krn_valid  (krn_valid),
    .krn_write  (krn_write),
    .krn_addr   (krn_addr),
    .krn_wdata  (krn_wdata),
    .krn_rvalid (krn_rvalid),
    .krn_rdata  (krn_rdata),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Mode and clock
  // =========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("mode=%s", mode))
      mode = "func";
    keep_going = $test$plusargs("keep_going");
    stitched   = $value$plusargs("scan_length=%d", scan_length);

    // shift runs the core clock at the 200 MHz test clock
    unique case (mode)
      "func", "bist": begin scan_mode = 1'b0; scan_en = 1'b0; core_half = 0.3375; end
      "capture":      begin scan_mode = 1'b1; scan_en = 1'b0; core_half = 0.3375; end
      "shift":        begin scan_mode = 1'b1; scan_en = 1'b1; core_half = 2.5;    end
      default: begin
        $display("XCHECK FAIL unknown mode %s", mode);
        $fatal(1, "unknown mode");
      end
    endcase
    reset_ns = RESET_CYCLES * 2.0 * core_half;
  end

  initial begin
    #0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // =========================================================================
  // Output check
  // =========================================================================

  bit          checking;
  int          failures;
  bit [7:0]    reported;

  function automatic void check(int slot, string name, logic [15:0] value);
    if (!$isunknown(value) || reported[slot])
      return;
    reported[slot] = 1'b1;
    failures++;
    $display("XCHECK FAIL %s is %b at %t (mode %s)", name, value, $realtime, mode);
    if (!keep_going)
      $fatal(1, "unknown value on %s", name);
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge core_clk)
    if (checking) begin
      check(0, "sts_busy",   16'(sts_busy));
      check(1, "sts_stall",  16'(sts_stall));
      check(2, "res_valid",  16'(res_valid));
      check(3, "res_index",  16'(res_index));
      check(4, "krn_rvalid", 16'(krn_rvalid));
      check(5, "bist_busy",  16'(bist_busy));
      check(6, "bist_done",  16'(bist_done));
      check(7, "bist_fail",  16'(bist_fail));
    end

  // =========================================================================
  // Weight port
  // =========================================================================

  // Every result is answered with an update ECHO_DELAY cycles later, as the
  // top's reweighting path does, because the partition asserts that no
  // update is owed for longer than 18 cycles. Updates take the port ahead
  // of initial weights.
  int          init_next;
  int          init_limit;
  logic [ECHO_DELAY-1:0] echo_valid;
  logic [11:0] echo_index [ECHO_DELAY];

  always @(negedge core_clk) begin
    for (int i = ECHO_DELAY - 1; i > 0; i--) begin
      echo_valid[i] = echo_valid[i-1];
      echo_index[i] = echo_index[i-1];
    end
    echo_valid[0] = (res_valid === 1'b1) && core_rst_n && !cmd_flush;
    echo_index[0] = res_index;

    if (echo_valid[ECHO_DELAY-1]) begin
      img_valid  = 1'b1;
      img_init   = 1'b0;
      img_index  = echo_index[ECHO_DELAY-1];
      img_weight = 15'h0100;
    end else if (init_next < init_limit) begin
      img_valid  = 1'b1;
      img_init   = 1'b1;
      img_index  = 12'(init_next);
      img_weight = 15'(init_next * 37 + 5);
      init_next++;
    end else begin
      img_valid  = 1'b0;
      img_init   = 1'b0;
    end
  end

  // =========================================================================
  // Stimulus tasks
  // =========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic give_up(string what);
    $display("XCHECK FAIL sce_part %s: %s", mode, what);
    $fatal(1, "%s", what);
  endtask

  task automatic kernel_access(bit write, logic [9:0] addr, logic [31:0] data);
    krn_valid = 1'b1;
    krn_write = write;
    krn_addr  = addr;
    krn_wdata = data;
    cycles(1);
    krn_valid = 1'b0;
    krn_write = 1'b0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  int          waited;
  int          results;
  logic [31:0] kernel_word;

  initial begin
    core_rst_n = 1'b0;
    cmd_start  = 1'b0;
    cmd_kset   = 4'd0;
    cmd_passes = 3'd1;
    cmd_flush  = 1'b0;
    img_valid  = 1'b0;
    img_init   = 1'b0;
    img_index  = '0;
    img_weight = '0;
    img_group  = GROUP;
    krn_valid  = 1'b0;
    krn_write  = 1'b0;
    krn_addr   = '0;
    krn_wdata  = '0;
    bist_start = 1'b0;
    scan_in    = '0;
    echo_valid = '0;
    init_next  = 0;
    init_limit = 0;

    // reset at its minimum length
    #(reset_ns);
    core_rst_n = 1'b1;

    // In shift a stitched netlist takes scan_in into every register and no
    // reset acts, so the checks wait until the longest chain holds zeros.
    if (stitched && mode == "shift")
      cycles(scan_length);
    checking   = 1'b1;
    $display("XCHECK sce_part %s: reset %.3f ns, checks from %t", mode, reset_ns, $realtime);

    // idle
    @(negedge core_clk);
    cycles(WINDOW);

    // A stitched netlist only moves its chains in shift, so no handshake
    // can complete there.
    if (!(stitched && mode == "shift")) begin
      // kernel word 0 written and part 1 read back
      kernel_access(1'b1, 10'd0, 32'h0001_0002);
      kernel_access(1'b1, 10'd1, 32'h0003_0004);
      kernel_access(1'b1, 10'd2, 32'h0005_0006);
      kernel_access(1'b1, 10'd3, 32'h0007_0008);
      kernel_access(1'b0, 10'd1, 32'h0);
      waited = 0;
      while (krn_rvalid !== 1'b1) begin
        if (++waited > 8)
          give_up("no krn_rvalid after a kernel read");
        cycles(1);
      end
      kernel_word = krn_rdata;
      $display("XCHECK sce_part %s: kernel part 1 reads %h", mode, kernel_word);
      if (mode == "func" && kernel_word !== 32'h0003_0004)
        give_up($sformatf("kernel part 1 read %h, written 00030004", kernel_word));

      // rows 0 to 4 of the initial weights, the start of a one-pass view, and
      // the rest of the rows while the view runs
      init_limit = PRIMED_ROWS * ROW_SAMPLES;
      wait (init_next == init_limit);
      cycles(2);
      cmd_start  = 1'b1;
      init_limit = VIEW_ROWS * ROW_SAMPLES;
      cycles(1);
      cmd_start  = 1'b0;

      results = 0;
      repeat (WINDOW) begin
        cycles(1);
        results += int'(res_valid === 1'b1);
      end
      if (sts_busy !== 1'b1)
        give_up("sts_busy low after cmd_start");
      $display("XCHECK sce_part %s: view under way, %0d results", mode, results);

      // BIST run, with the rest of the partition flushed as the top does
      if (mode == "bist") begin
        cmd_flush  = 1'b1;
        init_limit = init_next;
        bist_start = 1'b1;
        cycles(1);
        bist_start = 1'b0;
        waited = 0;
        while (bist_busy !== 1'b1) begin
          if (++waited > 8)
            give_up("bist_busy never rose");
          cycles(1);
        end
        cycles(WINDOW);
        $display("XCHECK sce_part %s: BIST under way, busy %b done %b", mode, bist_busy, bist_done);
      end

      // flush back to idle
      cmd_flush  = 1'b1;
      init_limit = init_next;
      cycles(4);
      cmd_flush = 1'b0;
      cycles(WINDOW);
    end

    checking = 1'b0;
    if (failures != 0) begin
      $display("XCHECK FAIL sce_part %s: %0d outputs unknown", mode, failures);
      $fatal(1, "unknown outputs");
    end
    $display("XCHECK PASS sce_part %s at %t", mode, $realtime);
    $finish;
  end

endmodule
