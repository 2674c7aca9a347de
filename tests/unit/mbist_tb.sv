// ===========================================================================
// mbist_tb.sv : unit bench of sce_mbist and the SRAM wrappers
// ===========================================================================

module mbist_tb;

  localparam int MACROS = 4;
  localparam int AW     = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic start = 1'b0;
  int   errors = 0;

  always #0.3375 clk = !clk;

  // ---------------------------------------------------------------------------
  // Controller and one wrapper of each kind
  // ---------------------------------------------------------------------------

  logic              busy, done, bist_sel, bist_we, bist_data, bist_expect;
  logic [MACROS-1:0] fail, bist_ce, bist_mismatch;
  logic [AW-1:0]     bist_addr;

  sce_mbist #(.MACROS(MACROS), .AW(AW), .SHORT(4'b1110)) u_mbist (
    .clk, .rst_n, .start, .busy, .done, .fail, .bist_sel, .bist_ce, .bist_we,
    .bist_addr, .bist_data, .bist_expect, .bist_mismatch
  );

  logic          ce;
  logic          we;
  logic [10:0]   addr;
  logic [127:0]  wdata;
  logic [38:0]   rdata0;
  logic [31:0]   rdata1;
  logic [63:0]   rdata2;
  logic [127:0]  rdata3;

  sram_2048x39 u_m0 (
    .clk, .scan_mode, .ce, .we, .addr, .wdata(wdata[38:0]), .rdata(rdata0),
    .bist_sel, .bist_ce(bist_ce[0]), .bist_we, .bist_addr, .bist_data, .bist_expect,
    .bist_mismatch(bist_mismatch[0])
  );

  sram_256x32 u_m1 (
    .clk, .scan_mode, .ce, .we, .addr(addr[7:0]), .wdata(wdata[31:0]), .rdata(rdata1),
    .bist_sel, .bist_ce(bist_ce[1]), .bist_we, .bist_addr(bist_addr[7:0]), .bist_data,
    .bist_expect, .bist_mismatch(bist_mismatch[1])
  );

  sram_256x64 u_m2 (
    .clk, .scan_mode, .ce, .we, .addr(addr[7:0]), .wdata(wdata[63:0]), .rdata(rdata2),
    .bist_sel, .bist_ce(bist_ce[2]), .bist_we, .bist_addr(bist_addr[7:0]), .bist_data,
    .bist_expect, .bist_mismatch(bist_mismatch[2])
  );

  sram_256x128 u_m3 (
    .clk, .scan_mode, .ce, .we, .addr(addr[7:0]), .wdata, .rdata(rdata3),
    .bist_sel, .bist_ce(bist_ce[3]), .bist_we, .bist_addr(bist_addr[7:0]), .bist_data,
    .bist_expect, .bist_mismatch(bist_mismatch[3])
  );

  // A short macro is enabled only in its lower 256 words.
  always @(posedge clk)
    if (bist_ce[1] && bist_addr >= 11'd256) begin
      $display("ERROR: short macro enabled at address %0d", bist_addr);
      errors++;
    end

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are checked on the falling edge.
  task automatic access(input logic write, input logic [10:0] a, input logic [127:0] d);
    ce    = 1'b1;
    we    = write;
    addr  = a;
    wdata = d;
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
  endtask

  task automatic check_read(input logic [10:0] a, input logic [127:0] expected);
    access(1'b0, a, '0);
    @(negedge clk);
    if (rdata0 !== expected[38:0] || rdata1 !== expected[31:0] ||
        rdata2 !== expected[63:0] || rdata3 !== expected) begin
      $display("ERROR: read of %h gave %h %h %h %h, expected %h", a, rdata0, rdata1,
               rdata2, rdata3, expected);
      errors++;
    end
  endtask

  task automatic run_bist(input logic [MACROS-1:0] expected_fail);
    int cycles;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    if (!busy || done || fail != '0) begin
      $display("ERROR: start gave busy %b done %b fail %b", busy, done, fail);
      errors++;
    end
    while (!done && cycles < 30000) begin
      @(negedge clk);
      cycles++;
      if (busy == done) begin
        $display("ERROR: busy %b and done %b together", busy, done);
        errors++;
      end
    end
    $display("BIST took %0d cycles, fail %b", cycles, fail);
    if (!done || cycles < 20480 || cycles > 20500) begin
      $display("ERROR: BIST cycle count %0d", cycles);
      errors++;
    end
    if (fail !== expected_fail) begin
      $display("ERROR: fail %b, expected %b", fail, expected_fail);
      errors++;
    end
    repeat (5) @(negedge clk);
    if (!done || busy || fail !== expected_fail) begin
      $display("ERROR: status not held");
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    ce    = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || fail != '0 || bist_sel) begin
      $display("ERROR: controller not idle after reset");
      errors++;
    end

    // functional port, overwrite and two-cycle read
    access(1'b1, 11'h012, {4{32'hFFFF_FFFF}});
    access(1'b1, 11'h012, {4{32'h1234_5678}});
    access(1'b1, 11'h013, {4{32'h9ABC_DEF0}});
    check_read(11'h012, {4{32'h1234_5678}});
    check_read(11'h013, {4{32'h9ABC_DEF0}});

    // scan mode loads the write data
    scan_mode = 1'b1;
    wdata     = {4{32'hA5A5_5A5A}};
    @(negedge clk);
    if (rdata3 !== {4{32'hA5A5_5A5A}} || rdata0 !== wdata[38:0]) begin
      $display("ERROR: scan mode output %h", rdata3);
      errors++;
    end
    scan_mode = 1'b0;

    // clean memories
    run_bist('0);
    check_read(11'h012, '0);
    check_read(11'h0FF, '0);

    // stuck-at-1 in the 256x64 macro
    u_m2.u_mem.stuck = 1'b1;
    run_bist(4'b0100);
    u_m2.u_mem.stuck = 1'b0;

    // stuck-at-0 above the short range of the 2048x39 macro
    u_m0.u_mem.stuck = 1'b1;
    run_bist(4'b0001);
    u_m0.u_mem.stuck = 1'b0;

    // a reset stops a run
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    if (busy || done || bist_sel) begin
      $display("ERROR: reset did not stop the run");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
