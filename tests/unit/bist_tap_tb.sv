// ===========================================================================
// bist_tap_tb.sv : unit bench of memory BIST read through the TAP
// ===========================================================================

module bist_tap_tb;

  logic tck = 1'b0;
  logic tck_on = 1'b1;
  logic core_clk = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_mode = 1'b0;
  int   errors = 0;

  // TCK stops low while tck_on is clear
  always #10 if (tck || tck_on) tck = !tck;

  // Half periods of 338 and 337 ps keep the 0.675 ns period at a resolution
  // of 1 ps. The rising edges then never meet those of TCK.
  always begin
    #0.338 core_clk = 1'b1;
    #0.337 core_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // TAP and core-side BIST control
  // ---------------------------------------------------------------------------

  logic        tdo;
  logic [5:0]  bist_ctrl;
  logic [37:0] bist_status;
  logic        top_bist_start;
  logic [3:0]  part_bist_start;
  logic        bist_active;
  logic        top_bist_busy;
  logic        top_bist_done;
  logic [7:0]  top_bist_fail;

  sce_tap u_tap (.tck, .trst_n, .tms, .tdi, .tdo, .bist_ctrl, .bist_status);

  // MASK selects the top alone, so the partition controllers stay idle.
  sce_bist_ctl u_bist_ctl (
    .clk(core_clk), .rst_n, .bist_ctrl, .top_bist_start, .part_bist_start, .bist_active, .bist_status,
    .top_bist_busy, .top_bist_done, .top_bist_fail,
    .part_bist_busy(4'b0000), .part_bist_done(4'b0000), .part_bist_fail(20'h0_0000)
  );

  // ---------------------------------------------------------------------------
  // Top controller and its eight macros, as in sce_top
  // ---------------------------------------------------------------------------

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
    .rst_n         (rst_n),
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

  // Macros 0 to 5 are the binning and scatter buffers (u_sct1 is macro 5),
  // 6 and 7 the tables. Their functional ports are idle.
  logic [38:0] large_rdata [6];
  logic [31:0] small_rdata [2];

  for (genvar m = 0; m < 6; m++) begin : g_large
    sram_2048x39 u_sram (
      .clk (core_clk), .scan_mode, .ce (1'b0), .we (1'b0), .addr (11'd0), .wdata (39'd0), .rdata (large_rdata[m]),
      .bist_sel (mbist_sel), .bist_ce (mbist_ce[m]), .bist_we (mbist_we), .bist_addr (mbist_addr),
      .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_small
    sram_256x32 u_sram (
      .clk (core_clk), .scan_mode, .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (32'd0), .rdata (small_rdata[m]),
      .bist_sel (mbist_sel), .bist_ce (mbist_ce[6 + m]), .bist_we (mbist_we), .bist_addr (mbist_addr[7:0]),
      .bist_data (mbist_data), .bist_expect (mbist_expect), .bist_mismatch (mbist_mismatch[6 + m])
    );
  end

  // ---------------------------------------------------------------------------
  // Core-side record of a run
  // ---------------------------------------------------------------------------

  // The status is kept until DONE rises. After a run it holds the word of the
  // last cycle before DONE, by which every compare but that of the last read
  // has reached the FAIL bits.
  logic [37:0] status_before_done;
  int          sct1_mismatches = 0;
  int          starts = 0;

  always @(posedge core_clk) begin
    if (!top_bist_done)
      status_before_done = bist_status;
    if (u_mbist.check_d2 && mbist_mismatch[5])
      sct1_mismatches++;
    if (top_bist_start)
      starts++;
  end

  // ---------------------------------------------------------------------------
  // TAP tasks, driven on the falling edge and sampled on the rising one
  // ---------------------------------------------------------------------------

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int         POLL_LIMIT     = 40;

  `include "tap_tasks.svh"

  // START low with MASK on the top, then START high
  task automatic start_top();
    logic [63:0] unused;
    load_ir(IR_BIST_CTRL);
    scan(1'b0, 6, 64'b000010, unused);
    scan(1'b0, 6, 64'b000011, unused);
    load_ir(IR_BIST_STATUS);
  endtask

  task automatic poll_done(output logic [37:0] status, output int polls);
    logic [63:0] data_out;
    polls = 0;
    do begin
      scan(1'b0, 38, 64'h0, data_out);
      polls++;
    end while (!data_out[28] && polls < POLL_LIMIT);
    status = data_out[37:0];
  endtask

  // ---------------------------------------------------------------------------
  // Checks of a run
  // ---------------------------------------------------------------------------

  // read as documented, with DONE and FAIL from one capture
  task automatic check_read(input logic [37:0] status, input logic [27:0] expected_fail, input string name);
    if (status !== {5'b00000, 5'b00001, expected_fail}) begin
      $display("ERROR: %s: BIST_STATUS %h read as BUSY %b DONE %b FAIL %h, expected the top's DONE alone and FAIL %h",
               name, status, status[37:33], status[32:28], status[27:0], expected_fail);
      errors++;
    end
  endtask

  // FAIL rises with DONE when only the last read sees the fault
  task automatic check_last_read(input int starts_before, input int expected_mismatches, input string name);
    if (starts != starts_before + 1) begin
      $display("ERROR: %s: %0d starts of the top controller", name, starts - starts_before);
      errors++;
    end
    if (status_before_done !== {5'b00001, 5'b00000, 28'h000_0000} || sct1_mismatches != expected_mismatches) begin
      $display("ERROR: %s: status %h in the cycle before DONE and %0d failing compares on u_sct1, expected %0d",
               name, status_before_done, sct1_mismatches, expected_mismatches);
      errors++;
    end
  endtask

  task automatic run_polled(input logic [27:0] expected_fail, input int expected_mismatches, input string name);
    logic [37:0] status;
    int          polls;
    int          starts_before;
    int          errors_before;
    realtime     began;

    errors_before   = errors;
    starts_before   = starts;
    sct1_mismatches = 0;
    began           = $realtime;

    start_top();
    poll_done(status, polls);
    $display("%s: BIST_STATUS %h after %0d polls, %0.1f us", name, status, polls, ($realtime - began) / 1000.0);
    check_read(status, expected_fail, name);
    check_last_read(starts_before, expected_mismatches, name);
    $display("%s %s", errors == errors_before ? "PASS" : "FAIL", name);
  endtask

  // ---------------------------------------------------------------------------
  // FAIL 5 late at the split
  // ---------------------------------------------------------------------------

  logic [37:0] held_stage1;

  // TCK restarts in Run-Test/Idle after the status input has changed. Edge 1
  // then samples the new word, and the Capture-DR is at edge 3. Bit 5 of
  // the first stage is put back to its old value after edge 1, and the
  // second stage then holds DONE with FAIL 5 clear in the cycle that ends
  // with the capture. The whole stage is forced, because a force may not
  // name one bit of a variable. It keeps the forced value until edge 2.
  task automatic hold_fail5(input logic [37:0] old_stage, input string name);
    logic [37:0] new_stage;

    @(posedge tck);
    #1;
    new_stage      = u_tap.u_status_sync.stage1_q;
    held_stage1    = new_stage;
    held_stage1[5] = old_stage[5];
    if (old_stage[5] !== 1'b0 || new_stage[5] !== 1'b1 || new_stage[28] !== 1'b1) begin
      $display("ERROR: %s: first stage %h before edge 1 and %h after, no split of FAIL 5", name,
               old_stage, new_stage);
      errors++;
    end
    force u_tap.u_status_sync.stage1_q = held_stage1;
    #1;
    if (u_tap.u_status_sync.stage1_q !== held_stage1) begin
      $display("ERROR: %s: first stage %h under the force, expected %h", name,
               u_tap.u_status_sync.stage1_q, held_stage1);
      errors++;
    end
    @(negedge tck);
    release u_tap.u_status_sync.stage1_q;

    @(posedge tck);
    #1;
    if (u_tap.status_sync !== held_stage1 || u_tap.state !== u_tap.CAPTURE_DR) begin
      $display("ERROR: %s: synchronized word %h in TAP state %h after edge 2, expected the split word %h in Capture-DR",
               name, u_tap.status_sync, u_tap.state, held_stage1);
      errors++;
    end

    @(posedge tck);
    #1;
    if (u_tap.status_sync !== new_stage) begin
      $display("ERROR: %s: synchronized word %h after edge 3, expected %h", name,
               u_tap.status_sync, new_stage);
      errors++;
    end
  endtask

  task automatic run_late(input logic [27:0] expected_fail, input int expected_mismatches, input string name);
    logic [37:0] status;
    logic [37:0] old_stage;
    int          polls;
    int          starts_before;
    int          errors_before;
    realtime     began;

    errors_before   = errors;
    starts_before   = starts;
    sct1_mismatches = 0;
    began           = $realtime;

    start_top();

    // TCK stopped in Run-Test/Idle until DONE reaches the TAP
    tck_on = 1'b0;
    wait (u_tap.bist_status[28]);
    old_stage = u_tap.u_status_sync.stage1_q;
    tck_on = 1'b1;

    fork
      hold_fail5(old_stage, name);
    join_none
    poll_done(status, polls);
    $display("%s: BIST_STATUS %h after %0d polls, %0.1f us", name, status, polls, ($realtime - began) / 1000.0);
    check_read(status, expected_fail, name);
    check_last_read(starts_before, expected_mismatches, name);
    $display("%s %s", errors == errors_before ? "PASS" : "FAIL", name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    go_idle();

    run_polled(28'h000_0000, 0, "clean macros");

    // word 0 couples into word 0x7FF of u_sct1
    g_large[5].u_sram.u_mem.coupled = 1'b1;
    run_polled(28'h000_0020, 1, "coupling fault in u_sct1");
    run_late(28'h000_0020, 1, "coupling fault in u_sct1, FAIL 5 late");
    g_large[5].u_sram.u_mem.coupled = 1'b0;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #150000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
