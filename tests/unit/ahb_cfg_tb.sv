// ===========================================================================
// ahb_cfg_tb.sv : unit bench of the AHB slave, bridge and registers
// ===========================================================================

module ahb_cfg_tb;

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;
  logic core_rst_in_n = 1'b0;
  logic fab_rst_in_n  = 1'b0;
  int   errors = 0;

  always #0.3375 core_clk = !core_clk;
  always #1.25   fab_clk  = !fab_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        core_rst_n, fab_rst_n;
  logic        hsel = 1'b0, hwrite = 1'b0, hreadyout, hresp, fab_irq;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0, hrdata;
  logic        br_req, br_write, br_ack, br_err;
  logic [15:0] br_addr;
  logic [31:0] br_wdata, br_rdata;
  logic        irq_core;

  logic        cfg_enable;
  logic [1:0]  cfg_passes, cfg_ecc_flip;
  logic [15:0] cfg_pmin, cfg_th0, cfg_th1, cfg_th2;
  logic [4:0]  cfg_shift;
  logic        sts_busy = 1'b0, bist_active = 1'b0;
  logic [2:0]  sts_views = 3'd0;
  logic        ev_view_done = 1'b0, ev_det_len = 1'b0, ev_rep_len = 1'b0;
  logic [1:0]  ev_ecc_sec = '0, ev_ecc_ded = '0;

  logic        tbl_valid, tbl_write, tbl_sel, tbl_rvalid;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata, tbl_rdata;
  logic [3:0]  krn_valid, krn_rvalid;
  logic        krn_write;
  logic [9:0]  krn_addr;
  logic [31:0] krn_wdata;
  logic [31:0] krn_rdata [4];

  reset_sync u_core_rst (.clk(core_clk), .rst_in_n(core_rst_in_n), .rst_n(core_rst_n));
  reset_sync u_fab_rst  (.clk(fab_clk),  .rst_in_n(fab_rst_in_n),  .rst_n(fab_rst_n));

  sce_ahb u_ahb (
    .clk(fab_clk), .rst_n(fab_rst_n),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite),
    .ahb_hsize(hsize), .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout), .ahb_hreadyout(hreadyout), .ahb_hrdata(hrdata), .ahb_hresp(hresp),
    .fab_irq, .core_active(core_rst_n), .irq_core,
    .br_req, .br_addr, .br_write, .br_wdata, .br_ack, .br_rdata, .br_err
  );

  sce_cfg u_cfg (
    .clk(core_clk), .rst_n(core_rst_n),
    .br_req, .br_addr, .br_write, .br_wdata, .br_ack, .br_rdata, .br_err,
    .cfg_enable, .cfg_passes, .cfg_pmin, .cfg_shift, .cfg_th0, .cfg_th1, .cfg_th2,
    .cfg_ecc_flip, .irq_core,
    .sts_busy, .sts_views, .bist_active,
    .ev_view_done, .ev_det_len, .ev_rep_len, .ev_ecc_sec, .ev_ecc_ded,
    .tbl_valid, .tbl_write, .tbl_sel, .tbl_addr, .tbl_wdata, .tbl_rvalid, .tbl_rdata,
    .krn_valid, .krn_write, .krn_addr, .krn_wdata, .krn_rvalid,
    .krn_rdata0(krn_rdata[0]), .krn_rdata1(krn_rdata[1]),
    .krn_rdata2(krn_rdata[2]), .krn_rdata3(krn_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Table and kernel memories, with write counts
  // ---------------------------------------------------------------------------

  logic [31:0] table_mem [512];
  int          table_writes [512];
  logic [31:0] kernel_mem [4096];
  logic [2:0]  tbl_pipe;
  logic [31:0] tbl_data_pipe [3];
  logic [3:0]  krn_pipe [5];
  logic [31:0] krn_data_pipe [5][4];

  initial
    for (int i = 0; i < 512; i++) begin
      table_mem[i]    = '0;
      table_writes[i] = 0;
    end

  always @(posedge core_clk) begin
    if (tbl_valid && tbl_write) begin
      table_mem[{tbl_sel, tbl_addr}]    <= tbl_wdata;
      table_writes[{tbl_sel, tbl_addr}] <= table_writes[{tbl_sel, tbl_addr}] + 1;
    end
    tbl_pipe         <= {tbl_pipe[1:0], tbl_valid && !tbl_write};
    tbl_data_pipe[0] <= table_mem[{tbl_sel, tbl_addr}];
    tbl_data_pipe[1] <= tbl_data_pipe[0];
    tbl_data_pipe[2] <= tbl_data_pipe[1];

    for (int p = 0; p < 4; p++)
      if (krn_valid[p] && krn_write)
        kernel_mem[{p[1:0], krn_addr}] <= krn_wdata;
    krn_pipe[0] <= krn_valid & {4{!krn_write}};
    for (int p = 0; p < 4; p++)
      krn_data_pipe[0][p] <= kernel_mem[{p[1:0], krn_addr}];
    for (int s = 1; s < 5; s++) begin
      krn_pipe[s]      <= krn_pipe[s-1];
      krn_data_pipe[s] <= krn_data_pipe[s-1];
    end
  end

  assign tbl_rvalid = tbl_pipe[2];
  assign tbl_rdata  = tbl_data_pipe[2];
  assign krn_rvalid = krn_pipe[4];
  for (genvar p = 0; p < 4; p++) begin : g_krn
    assign krn_rdata[p] = krn_data_pipe[4][p];
  end

  // ---------------------------------------------------------------------------
  // Bus monitor
  // ---------------------------------------------------------------------------

  // The two-cycle ERROR is low-ready with ERROR, then ready with ERROR, and
  // the slave is ready whenever no data phase is open.
  logic in_data = 1'b0;
  logic error_seen = 1'b0;

  always @(negedge fab_clk) begin
    if (error_seen && !(hreadyout && hresp)) begin
      $display("ERROR: %0t second ERROR cycle missing", $time);
      errors++;
    end
    if (!error_seen && hreadyout && hresp) begin
      $display("ERROR: %0t ERROR response without its first cycle", $time);
      errors++;
    end
    if (!in_data && !hreadyout) begin
      $display("ERROR: %0t slave not ready outside a data phase", $time);
      errors++;
    end
    error_seen <= !hreadyout && hresp;
  end

  // ---------------------------------------------------------------------------
  // Bus tasks
  // ---------------------------------------------------------------------------

  // Signals change on the falling edge and are read there.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output logic resp,
                          output int waits);
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'd2;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(negedge fab_clk);
    in_data = 1'b1;
    hsel   = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    waits  = 0;
    while (!hreadyout) begin
      @(negedge fab_clk);
      waits++;
    end
    rdata   = hrdata;
    resp    = hresp;
    in_data = 1'b0;
    if (resp && rdata != '0) begin
      $display("ERROR: ERROR response with read data %h", rdata);
      errors++;
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    transfer(1'b1, address, data, 3'd2, rdata, resp, waits);
    if (resp != expect_error) begin
      $display("ERROR: write %h response %b, expected %b", address, resp, expect_error);
      errors++;
    end
  endtask

  task automatic read_word(input logic [15:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    transfer(1'b0, address, '0, 3'd2, rdata, resp, waits);
    if (resp != expect_error || (!expect_error && rdata !== expected)) begin
      $display("ERROR: read %h gave %h response %b, expected %h response %b",
               address, rdata, resp, expected, expect_error);
      errors++;
    end
  endtask

  task automatic idle_beat();
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'd0;
    @(negedge fab_clk);
    hsel   = 1'b0;
    if (!hreadyout || hresp) begin
      $display("ERROR: IDLE transfer not answered with zero-wait OKAY");
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    core_rst_in_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_in_n = 1'b1;
  endtask

  task automatic fab_reset(input int cycles);
    fab_rst_in_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_in_n = 1'b1;
    repeat (2) @(negedge fab_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] rdata;
  logic        resp;
  int          waits;
  int          aborted = 0;

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_in_n = 1'b1;
    fab_rst_in_n  = 1'b1;
    repeat (10) @(negedge fab_clk);

    // reset values and wait states
    transfer(1'b0, 16'h0000, '0, 3'd2, rdata, resp, waits);
    $display("register read: %0d wait states", waits);
    if (rdata != 32'h5CE0_0100 || resp || waits > 6) begin
      $display("ERROR: ID read %h response %b waits %0d", rdata, resp, waits);
      errors++;
    end
    read_word(16'h0004, 32'h0000_0020, 1'b0);
    read_word(16'h0008, 32'h0000_0000, 1'b0);
    read_word(16'h0014, 32'h0000_0010, 1'b0);
    read_word(16'h0018, 32'h0000_0010, 1'b0);
    read_word(16'h001C, 32'h0000_4000, 1'b0);
    read_word(16'h0020, 32'h0000_8000, 1'b0);
    read_word(16'h0024, 32'h0000_C000, 1'b0);
    read_word(16'h003C, 32'h0000_0000, 1'b0);

    // register writes
    write_word(16'h0014, 32'hFFFF_1234, 1'b0);
    write_word(16'h0018, 32'hFFFF_FFFF, 1'b0);
    write_word(16'h001C, 32'h0001_1111, 1'b0);
    write_word(16'h0020, 32'h0000_2222, 1'b0);
    write_word(16'h0024, 32'h0000_3333, 1'b0);
    write_word(16'h0030, 32'hFFFF_FFFF, 1'b0);
    write_word(16'h0004, 32'h0000_0011, 1'b0);
    write_word(16'h0000, 32'h0000_0000, 1'b0);
    read_word(16'h0000, 32'h5CE0_0100, 1'b0);
    read_word(16'h0014, 32'h0000_1234, 1'b0);
    read_word(16'h0018, 32'h0000_001F, 1'b0);
    read_word(16'h0030, 32'h0000_0003, 1'b0);
    read_word(16'h0004, 32'h0000_0011, 1'b0);
    if (cfg_pmin != 16'h1234 || cfg_shift != 5'h1F || cfg_th0 != 16'h1111 || cfg_th1 != 16'h2222 ||
        cfg_th2 != 16'h3333 || cfg_ecc_flip != 2'd3 || !cfg_enable || cfg_passes != 2'd1) begin
      $display("ERROR: configuration outputs");
      errors++;
    end

    // status and illegal transfers
    sts_busy  = 1'b1;
    sts_views = 3'd3;
    read_word(16'h0008, 32'h0000_000D, 1'b0);
    sts_busy  = 1'b0;
    sts_views = 3'd0;
    transfer(1'b0, 16'h0000, '0, 3'd1, rdata, resp, waits);
    if (!resp) begin
      $display("ERROR: byte transfer accepted");
      errors++;
    end
    read_word(16'h2000, '0, 1'b1);
    write_word(16'h0040, '0, 1'b1);
    write_word(16'h8000, '0, 1'b1);
    idle_beat();

    // windows closed while enabled, busy or in BIST
    write_word(16'h1000, 32'hDEAD_BEEF, 1'b1);
    read_word(16'h4000, '0, 1'b1);
    write_word(16'h0004, 32'h0000_0000, 1'b0);
    sts_busy = 1'b1;
    write_word(16'h1004, 32'hDEAD_BEEF, 1'b1);
    sts_busy = 1'b0;
    bist_active = 1'b1;
    write_word(16'h1008, 32'hDEAD_BEEF, 1'b1);
    bist_active = 1'b0;
    if (table_writes[0] != 0 || table_writes[1] != 0 || table_writes[2] != 0) begin
      $display("ERROR: closed window was written");
      errors++;
    end

    // tables and kernels
    write_word(16'h1000, 32'h1111_0000, 1'b0);
    write_word(16'h13FC, 32'h2222_00FF, 1'b0);
    write_word(16'h1400, 32'h3333_0100, 1'b0);
    write_word(16'h17FC, 32'h4444_01FF, 1'b0);
    read_word(16'h1000, 32'h1111_0000, 1'b0);
    read_word(16'h13FC, 32'h2222_00FF, 1'b0);
    read_word(16'h1400, 32'h3333_0100, 1'b0);
    read_word(16'h17FC, 32'h4444_01FF, 1'b0);
    if (table_mem[9'h1FF] != 32'h4444_01FF || table_writes[9'h100] != 1) begin
      $display("ERROR: table window address");
      errors++;
    end
    for (int p = 0; p < 4; p++)
      write_word(16'(32'h4FFC + 32'h0FF0 * p), 32'hA000_0000 + p, 1'b0);
    for (int p = 0; p < 4; p++)
      read_word(16'(32'h4FFC + 32'h0FF0 * p), 32'hA000_0000 + p, 1'b0);

    // interrupts, with an event that stays up through its own clear
    write_word(16'h0010, 32'h0000_001F, 1'b0);
    read_word(16'h0010, 32'h0000_001F, 1'b0);
    if (fab_irq) begin
      $display("ERROR: interrupt without event");
      errors++;
    end
    @(negedge core_clk);
    ev_view_done = 1'b1;
    ev_ecc_sec   = 2'b11;
    ev_ecc_ded   = 2'b01;
    @(negedge core_clk);
    ev_view_done = 1'b0;
    ev_ecc_sec   = 2'b00;
    ev_ecc_ded   = 2'b00;
    repeat (4) @(negedge fab_clk);
    if (!fab_irq) begin
      $display("ERROR: interrupt missing");
      errors++;
    end
    read_word(16'h000C, 32'h0000_0019, 1'b0);
    read_word(16'h0028, 32'h0000_0001, 1'b0);
    read_word(16'h002C, 32'h0001_0002, 1'b0);
    ev_det_len = 1'b1;
    write_word(16'h000C, 32'h0000_001F, 1'b0);
    ev_det_len = 1'b0;
    read_word(16'h000C, 32'h0000_0002, 1'b0);
    write_word(16'h000C, 32'h0000_0002, 1'b0);
    read_word(16'h000C, 32'h0000_0000, 1'b0);
    repeat (4) @(negedge fab_clk);
    if (fab_irq) begin
      $display("ERROR: interrupt not cleared");
      errors++;
    end

    // saturating error counters
    @(negedge core_clk);
    ev_ecc_sec = 2'b11;
    ev_ecc_ded = 2'b10;
    repeat (33000) @(negedge core_clk);
    ev_ecc_sec = 2'b00;
    ev_ecc_ded = 2'b00;
    read_word(16'h002C, 32'h80E9_FFFF, 1'b0);
    write_word(16'h000C, 32'h0000_001F, 1'b0);

    // fabric interrupt low during the fabric reset
    @(negedge core_clk);
    ev_rep_len = 1'b1;
    @(negedge core_clk);
    ev_rep_len = 1'b0;
    repeat (4) @(negedge fab_clk);
    fab_rst_in_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    if (fab_irq) begin
      $display("ERROR: interrupt high during fabric reset");
      errors++;
    end
    fab_rst_in_n = 1'b1;
    repeat (5) @(negedge fab_clk);
    if (!fab_irq) begin
      $display("ERROR: interrupt lost after fabric reset");
      errors++;
    end
    write_word(16'h000C, 32'h0000_001F, 1'b0);

    // transfers during each reset
    fab_rst_in_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    write_word(16'h1010, 32'h5555_5555, 1'b1);
    read_word(16'h0000, '0, 1'b1);
    idle_beat();
    fab_rst_in_n = 1'b1;
    repeat (2) @(negedge fab_clk);
    read_word(16'h0000, 32'h5CE0_0100, 1'b0);
    core_rst_in_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    write_word(16'h1010, 32'h5555_5555, 1'b1);
    read_word(16'h0000, '0, 1'b1);
    idle_beat();
    core_rst_in_n = 1'b1;
    repeat (4) @(negedge fab_clk);
    read_word(16'h0014, 32'h0000_0010, 1'b0);
    if (table_writes[4] != 0) begin
      $display("ERROR: write during reset took effect");
      errors++;
    end

    // fabric reset at every point of a window write, then exactly one write
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          transfer(1'b1, 16'h1100 + 16'(4 * delay), 32'hC000_0000 + delay, 3'd2, rdata, resp, waits);
          if (delay < 3 && !resp) begin
            $display("ERROR: fabric reset at %0d did not end the transfer with ERROR", delay);
            errors++;
          end
          if (resp)
            aborted++;
        end
        begin
          repeat (delay + 1) @(negedge fab_clk);
          fab_reset(4);
        end
      join
      write_word(16'h1200 + 16'(4 * delay), 32'hB000_0000 + delay, 1'b0);
      read_word(16'h1200 + 16'(4 * delay), 32'hB000_0000 + delay, 1'b0);
      if (table_writes[64 + delay] > 1 || (!resp && table_writes[64 + delay] != 1) ||
          table_writes[128 + delay] != 1) begin
        $display("ERROR: fabric reset at %0d: writes %0d and %0d", delay,
                 table_writes[64 + delay], table_writes[128 + delay]);
        errors++;
      end
    end

    // core reset at every point of a kernel read
    write_word(16'h5000, 32'h7777_0001, 1'b0);
    for (int delay = 0; delay < 30; delay++) begin
      fork
        begin
          transfer(1'b0, 16'h5000, '0, 3'd2, rdata, resp, waits);
          if (!resp && rdata != 32'h7777_0001) begin
            $display("ERROR: core reset at %0d gave read data %h", delay, rdata);
            errors++;
          end
          if (resp)
            aborted++;
        end
        begin
          repeat (delay + 1) @(negedge core_clk);
          core_reset(16);
        end
      join
      repeat (4) @(negedge fab_clk);
      write_word(16'h0014, 32'h0000_00AA, 1'b0);
      read_word(16'h0014, 32'h0000_00AA, 1'b0);
      read_word(16'h5FEC, 32'hA000_0001, 1'b0);
    end
    // fabric reset at every point of a kernel read; a late answer must not
    // reach the next read
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          transfer(1'b0, 16'h5FEC, '0, 3'd2, rdata, resp, waits);
          if (!resp && rdata != 32'hA000_0001) begin
            $display("ERROR: fabric reset at %0d gave read data %h", delay, rdata);
            errors++;
          end
          if (resp)
            aborted++;
        end
        begin
          repeat (delay + 1) @(negedge fab_clk);
          fab_reset(4);
        end
      join
      read_word(16'h5000, 32'h7777_0001, 1'b0);
    end

    $display("%0d of 54 transfers ended by a reset", aborted);
    if (aborted < 20) begin
      $display("ERROR: too few transfers met a reset");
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
