// ===========================================================================
// tap_tb.sv : unit bench of the TAP and the core-side BIST control
// ===========================================================================

module tap_tb;

  logic tck = 1'b0;
  logic core_clk = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  int   errors = 0;

  always #10     tck      = !tck;
  always #0.3375 core_clk = !core_clk;

  // ---------------------------------------------------------------------------
  // Design and controller stand-ins
  // ---------------------------------------------------------------------------

  logic        tdo;
  logic [5:0]  bist_ctrl;
  logic [37:0] bist_status;
  logic        top_bist_start, bist_active;
  logic [3:0]  part_bist_start;
  logic [3:0]  part_bist_pin = '0;

  // The status input is taken from the bench in place of sce_bist_ctl for
  // the synchronizer cases at the end.
  logic        status_direct = 1'b0;
  logic [37:0] direct_status = '0;
  logic [37:0] tap_status;

  assign tap_status = status_direct ? direct_status : bist_status;

  sce_tap u_tap (.tck, .trst_n, .tms, .tdi, .tdo, .bist_ctrl, .bist_status(tap_status));

  logic [4:0]  ctl_busy = '0, ctl_done = '0;
  logic [27:0] ctl_fail = '0;
  int          ctl_count [5];
  int          starts [5];

  sce_bist_ctl u_bist_ctl (
    .clk(core_clk), .rst_n, .bist_ctrl, .top_bist_start, .part_bist_start, .bist_active, .bist_status,
    .top_bist_busy(ctl_busy[0]), .top_bist_done(ctl_done[0]), .top_bist_fail(ctl_fail[7:0]),
    .part_bist_busy(ctl_busy[4:1]), .part_bist_done(ctl_done[4:1]), .part_bist_fail(ctl_fail[27:8])
  );

  // boundary registers of sce_west and sce_east
  always @(posedge core_clk)
    part_bist_pin <= rst_n ? part_bist_start : '0;

  // Each controller stays busy for a number of cycles of its own and then
  // reports a fixed failure pattern.
  localparam logic [27:0] FAIL_PATTERN = 28'hA5C_3E81;

  always @(posedge core_clk) begin
    for (int c = 0; c < 5; c++) begin
      if ({part_bist_pin, top_bist_start}[c]) begin
        ctl_busy[c]  <= 1'b1;
        ctl_done[c]  <= 1'b0;
        ctl_count[c] <= 3000 + 200 * c;
        starts[c]    <= starts[c] + 1;
        if (c == 0)
          ctl_fail[7:0] <= '0;
        else
          ctl_fail[7 + 5 * c -: 5] <= '0;
      end else if (ctl_busy[c]) begin
        ctl_count[c] <= ctl_count[c] - 1;
        if (ctl_count[c] == 1) begin
          ctl_busy[c] <= 1'b0;
          ctl_done[c] <= 1'b1;
          if (c == 0)
            ctl_fail[7:0] <= FAIL_PATTERN[7:0];
          else
            ctl_fail[7 + 5 * c -: 5] <= FAIL_PATTERN[7 + 5 * c -: 5];
        end
      end
    end
  end

  initial
    for (int c = 0; c < 5; c++)
      starts[c] = 0;

  always @(posedge core_clk)
    if (bist_active != (ctl_busy != '0)) begin
      $display("ERROR: bist_active %b with busy %b", bist_active, ctl_busy);
      errors++;
    end

  // start latency from the change of BIST_CTRL; the pulse is sampled at the
  // edge after the one that raises it
  realtime    ctrl_change;
  logic [5:0] ctrl_last = '0;

  always @(negedge tck) begin
    #0.1;
    if (bist_ctrl != ctrl_last)
      ctrl_change = $realtime - 0.1;
    ctrl_last = bist_ctrl;
  end

  always @(posedge core_clk)
    if (top_bist_start || part_bist_pin != '0) begin
      if ($realtime - ctrl_change > 5 * 0.675 + 0.01 || $realtime - ctrl_change < 4 * 0.675) begin
        $display("ERROR: start %0.3f ns after Update-DR", $realtime - ctrl_change);
        errors++;
      end
    end

  // ---------------------------------------------------------------------------
  // TAP tasks, driven on the falling edge and sampled on the rising one
  // ---------------------------------------------------------------------------

  `include "tap_tasks.svh"

  task automatic check_dr(input int length, input logic [63:0] data_in, input logic [63:0] expected,
                          input string name);
    logic [63:0] data_out;
    scan(1'b0, length, data_in, data_out);
    if (data_out != expected) begin
      $display("ERROR: %s gave %h, expected %h", name, data_out, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status capture with one late synchronizer bit
  // ---------------------------------------------------------------------------

  // FAIL bits of controller c: 7:0 for the top, 5 bits from 8 + 5(c-1) for
  // the partitions. DONE is bit 28 + c and BUSY bit 33 + c.
  function automatic logic [27:0] fail_field(input int c);
    return c == 0 ? 28'h000_00FF : 28'h1F << (3 + 5 * c);
  endfunction

  // A capture that shows a controller's DONE must also show its BUSY clear
  // and its final FAIL bits, those of whichever word sets that DONE.
  task automatic check_status_rule(input logic [37:0] captured, input logic [37:0] old_word,
                                   input logic [37:0] new_word, input string name);
    logic [37:0] settled;
    for (int c = 0; c < 5; c++)
      if (captured[28 + c] !== 1'b0) begin
        settled = new_word[28 + c] ? new_word : old_word;
        if (!settled[28 + c] || captured[33 + c] !== 1'b0 ||
            (captured[27:0] & fail_field(c)) !== (settled[27:0] & fail_field(c))) begin
          $display("ERROR: %s: BIST_STATUS %h shows DONE of controller %0d with BUSY %b and FAIL %h, final FAIL %h",
                   name, captured, c, captured[33 + c], captured[27:0] & fail_field(c),
                   settled[27:0] & fail_field(c));
          errors++;
        end
      end
  endtask

  logic [37:0] held_stage1;

  // The status input changes from old_word to new_word just after a falling
  // edge of TCK, and the next rising edge (1) leaves Run-Test/Idle, so
  // Capture-DR is at edge 3. Bit late of the first stage resolves at edge 2
  // instead of edge 1, and the second stage holds the split word in the
  // cycle that ends with the capture. The whole first stage is forced from
  // edge 1 to the falling edge after it, because a force may not name one
  // bit of a variable. It keeps the forced value until edge 2.
  task automatic late_bit_capture(input logic [37:0] old_word, input logic [37:0] new_word, input int late,
                                  input string name);
    logic [63:0] data_out;
    logic [37:0] split;
    int          errors_before;

    errors_before = errors;
    split = new_word;
    split[late] = old_word[late];

    direct_status = old_word;
    repeat (6) @(negedge tck);

    direct_status = new_word;
    fork
      begin
        @(posedge tck);
        #1;
        if (u_tap.u_status_sync.stage1_q !== new_word) begin
          $display("ERROR: %s: first stage %h after edge 1, expected %h", name,
                   u_tap.u_status_sync.stage1_q, new_word);
          errors++;
        end
        held_stage1 = split;
        force u_tap.u_status_sync.stage1_q = held_stage1;
        @(negedge tck);
        release u_tap.u_status_sync.stage1_q;
        @(posedge tck);
        #1;
        if (u_tap.status_sync !== split) begin
          $display("ERROR: %s: synchronized word %h after edge 2, expected the split word %h", name,
                   u_tap.status_sync, split);
          errors++;
        end
        @(posedge tck);
        #1;
        if (u_tap.status_sync !== new_word) begin
          $display("ERROR: %s: synchronized word %h after edge 3, expected %h", name,
                   u_tap.status_sync, new_word);
          errors++;
        end
      end
    join_none
    scan(1'b0, 38, 64'h0, data_out);
    check_status_rule(data_out[37:0], old_word, new_word, {name, ", capture on the split cycle"});

    // the next poll reads the new word
    scan(1'b0, 38, 64'h0, data_out);
    check_status_rule(data_out[37:0], old_word, new_word, {name, ", next capture"});
    if (data_out[37:0] !== new_word) begin
      $display("ERROR: %s: next capture %h, expected %h", name, data_out[37:0], new_word);
      errors++;
    end
    $display("%s %s", errors == errors_before ? "PASS" : "FAIL", name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  localparam logic [37:0] RUNNING  = {5'b11111, 5'b00000, 28'h000_0000};
  localparam logic [37:0] TOP_DONE = {5'b11110, 5'b00001, 28'h000_0024};
  localparam logic [37:0] ALL_DONE = {5'b00000, 5'b11111, 28'hA5C_3E24};

  logic [63:0] data_out;

  initial begin
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    go_idle();

    // IDCODE after reset, then by instruction
    check_dr(32, 64'h0, 64'h05CE_0001, "IDCODE after reset");
    load_ir(4'b0010);
    check_dr(32, 64'hFFFF_FFFF, 64'h05CE_0001, "IDCODE");

    // bypass, listed and unlisted
    load_ir(4'b1111);
    check_dr(8, 64'h00A5, 64'h004A, "BYPASS");
    load_ir(4'b0101);
    check_dr(8, 64'h00FF, 64'h00FE, "unlisted code");

    // start the top controller only, read back the control
    load_ir(4'b1000);
    check_dr(6, 64'b000011, 64'b000000, "BIST_CTRL capture");
    repeat (200) @(negedge core_clk);
    if (starts[0] != 1 || starts[1] + starts[2] + starts[3] + starts[4] != 0) begin
      $display("ERROR: top start count %0d", starts[0]);
      errors++;
    end
    check_dr(6, 64'b111111, 64'b000011, "BIST_CTRL");
    repeat (200) @(negedge core_clk);
    if (starts[0] != 1 || starts[1] != 0) begin
      $display("ERROR: START already high started a run");
      errors++;
    end

    // start every controller, then read the status while running and at the end
    check_dr(6, 64'b000000, 64'b111111, "BIST_CTRL");
    check_dr(6, 64'b111111, 64'b000000, "BIST_CTRL");
    repeat (20) @(negedge core_clk);
    load_ir(4'b1001);
    check_dr(38, 64'h0, {26'd0, 5'b11111, 5'b00000, 28'd0}, "BIST_STATUS while busy");
    repeat (5000) @(negedge core_clk);
    check_dr(38, 64'h3F_FFFF_FFFF, {26'd0, 5'b00000, 5'b11111, FAIL_PATTERN}, "BIST_STATUS at the end");
    check_dr(38, 64'h0, {26'd0, 5'b00000, 5'b11111, FAIL_PATTERN}, "BIST_STATUS after Update-DR");
    if (starts[0] != 2 || starts[1] != 1 || starts[4] != 1) begin
      $display("ERROR: start counts %0d %0d %0d", starts[0], starts[1], starts[4]);
      errors++;
    end

    // Test-Logic-Reset by TMS clears BIST_CTRL and selects IDCODE
    load_ir(4'b1000);
    check_dr(6, 64'b000101, 64'b111111, "BIST_CTRL");
    go_idle();
    if (bist_ctrl != '0 || u_tap.ir != 4'b0010) begin
      $display("ERROR: Test-Logic-Reset left BIST_CTRL %b", bist_ctrl);
      errors++;
    end
    check_dr(32, 64'h0, 64'h05CE_0001, "IDCODE after Test-Logic-Reset");

    // asynchronous reset in the middle of a shift, with TCK high
    load_ir(4'b1000);
    check_dr(6, 64'b000011, 64'b000000, "BIST_CTRL");
    tms = 1'b1;
    @(posedge tck);
    #3;
    trst_n = 1'b0;
    #1;
    if (bist_ctrl != '0 || u_tap.ir != 4'b0010 || u_tap.state != u_tap.TEST_LOGIC_RESET) begin
      $display("ERROR: asynchronous reset did not clear the TAP");
      errors++;
    end
    @(negedge tck);
    trst_n = 1'b1;
    go_idle();
    check_dr(32, 64'h0, 64'h05CE_0001, "IDCODE after TRST");

    // a core reset with START still high starts nothing
    load_ir(4'b1000);
    check_dr(6, 64'b000011, 64'b000000, "BIST_CTRL");
    repeat (200) @(negedge core_clk);
    if (starts[0] != 4) begin
      $display("ERROR: start count %0d", starts[0]);
      errors++;
    end
    rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (200) @(negedge core_clk);
    if (starts[0] != 4) begin
      $display("ERROR: start count %0d after core reset", starts[0]);
      errors++;
    end

    // late synchronizer bits at the end of a run and at a start, with the
    // status input driven by the bench
    load_ir(4'b1001);
    status_direct = 1'b1;
    late_bit_capture(RUNNING, TOP_DONE, 5, "top end, FAIL bit 5 late");
    late_bit_capture(RUNNING, TOP_DONE, 33, "top end, BUSY bit 33 late");
    late_bit_capture(TOP_DONE, ALL_DONE, 27, "partitions end, FAIL bit 27 late");
    late_bit_capture(TOP_DONE, ALL_DONE, 37, "partitions end, BUSY bit 37 late");
    late_bit_capture(ALL_DONE, RUNNING, 28, "start, top DONE bit 28 late");
    late_bit_capture(ALL_DONE, RUNNING, 32, "start, u_part3 DONE bit 32 late");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
