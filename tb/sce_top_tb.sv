// ===========================================================================
// sce_top_tb.sv : self-checking testbench of the Coney-SCE top level
// ===========================================================================

`timescale 1ns/1ps

module sce_top_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int BEATS     = 16384;
  localparam int SLOTS     = 6;
  localparam int CASES     = 2;
  localparam int VIEWS     = 8;
  localparam int TAGS      = 64;
  localparam int SHOW      = 8;
  localparam int MAX_ERR   = 20;
  localparam int AHB_LIMIT = 2000;

  // Marks bench memory that no file line reached. No pixel beat or table
  // word of a case is expected to hold this value.
  localparam logic [127:0] UNSET128 = {8{16'hBAD5}};
  localparam logic [31:0]  UNSET32  = 32'hBAD5_BAD5;

  // Last fabric edge, counted from the edge k before a fabric reset falls,
  // at which a transfer outstanding at the reset may still end with OKAY.
  localparam int FAB_OKAY_LAST = 2;

  localparam real FAB_HALF = 1.25;
  localparam real TCK_HALF = 10.0;
  localparam real TRST_NS  = 20.0;

  localparam logic [15:0] R_ID         = 16'h0000;
  localparam logic [15:0] R_CTRL       = 16'h0004;
  localparam logic [15:0] R_STATUS     = 16'h0008;
  localparam logic [15:0] R_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] R_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] R_PMIN       = 16'h0014;
  localparam logic [15:0] R_SHIFT      = 16'h0018;
  localparam logic [15:0] R_TH0        = 16'h001C;
  localparam logic [15:0] R_TH1        = 16'h0020;
  localparam logic [15:0] R_TH2        = 16'h0024;
  localparam logic [15:0] R_VIEW_COUNT = 16'h0028;
  localparam logic [15:0] R_ECC_COUNT  = 16'h002C;
  localparam logic [15:0] R_ECC_TEST   = 16'h0030;
  localparam logic [15:0] W_TABLE      = 16'h1000;
  localparam logic [15:0] W_KERNEL     = 16'h4000;

  localparam logic [31:0] ID_VALUE   = 32'h5CE0_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0020;
  localparam logic [31:0] IDCODE     = 32'h05CE_0001;

  localparam int VIEW_DONE = 0;
  localparam int DET_LEN   = 1;
  localparam int REP_LEN   = 2;
  localparam int ECC_SEC   = 3;
  localparam int ECC_DED   = 4;

  localparam logic [3:0] IR_IDCODE      = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam int RO = 0, RW = 1, W1C = 2;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         core_clk, core_rst_n;
  logic         fab_clk, fab_rst_n;
  logic         tap_tck, tap_trst_n;

  logic         det_valid;
  wire          det_ready;
  logic [127:0] det_data;
  logic         det_last;
  logic [3:0]   det_kset;

  logic         rep_valid;
  wire          rep_ready;
  logic [127:0] rep_data;
  logic         rep_last;

  wire          out_valid;
  logic         out_ready;
  wire  [127:0] out_data;
  wire          out_last;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          fab_irq;

  logic         tap_tms, tap_tdi;
  wire          tap_tdo;

  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         scan_en, scan_mode;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
  // Clocks and cycle counts
  // =========================================================================

  real    core_period = 0.675;
  real    core_high   = 0.337;
  real    core_low    = 0.338;
  int     core_min    = 16;
  longint core_cycle  = 0;
  longint fab_cycle   = 0;

  // The high phase is cut to the 1 ps grid so that the period stays exact.
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.675;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    core_min  = 16;
    while (core_min * core_period < 3.0 * 2.0 * FAB_HALF) core_min++;
    forever begin
      #(core_low)  core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // offset so that fabric edges fall between core edges at the start
  initial begin
    fab_clk = 1'b0;
    #(0.9);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF);
      fab_clk = 1'b0;
      #(FAB_HALF);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk)  fab_cycle  <= fab_cycle + 1;

  // =========================================================================
  // Verdict
  // =========================================================================

  int     errors   = 0;
  bit     finished = 1'b0;
  longint deadline = 0;
  string  test_name;

  function automatic void fail(input string msg);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, msg);
    if (errors >= MAX_ERR) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic void stop_run(input string msg);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, msg);
    $display("BENCH FAIL: %0d errors", errors);
    finished = 1'b1;
    $finish;
  endfunction

  // For the main thread: ends the run and never returns.
  task automatic die(input string msg);
    stop_run(msg);
    forever @(posedge core_clk);
  endtask

  task automatic finish_bench();
    if (finished) forever @(posedge core_clk);
    $display("FIGURE cycles %0d", core_cycle);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge core_clk)
    if (deadline != 0 && core_cycle > deadline)
      stop_run($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Streams 0 main, 1 detector, 2 replay, 3 output, 4 poller
  logic [31:0] rng [5];

  function automatic logic [31:0] rnd(input int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int pick(input int stream, input int lo, input int hi);
    return lo + int'(rnd(stream) % 32'(hi - lo + 1));
  endfunction

  // =========================================================================
  // Case data
  // =========================================================================

  logic [127:0] pix  [SLOTS * BEATS];
  logic [127:0] want [SLOTS * BEATS];
  int           pix_used  = 0;
  int           want_used = 0;

  int           case_views    [CASES];
  int           case_kset     [CASES][VIEWS];
  int           case_in       [CASES][VIEWS];
  int           case_out      [CASES][VIEWS];
  int           case_rep      [CASES][VIEWS];
  int           case_det_last [CASES][VIEWS];
  int           case_rep_last [CASES][VIEWS];
  logic [31:0]  case_table    [CASES][512];
  logic [127:0] case_kernel   [CASES][1024];
  logic [15:0]  case_reg_addr [CASES][256];
  logic [31:0]  case_reg_data [CASES][256];
  int           case_regs     [CASES];
  logic [31:0]  case_ctrl     [CASES];

  logic [31:0]  file_words [1024];
  logic [127:0] file_lines [1024];

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need(input string path);
    if (!readable(path)) die({"missing case file ", path});
  endtask

  // Loads one beat file into the next free slot and counts its lines.
  task automatic load_beats(input string path, input bit expected, output int slot, output int count);
    int base;
    need(path);
    slot = expected ? want_used : pix_used;
    if (slot >= SLOTS) die("more view files than bench memory slots");
    base = slot * BEATS;
    count = 0;
    if (expected) begin
      want_used++;
      for (int i = 0; i < BEATS; i++) want[base + i] = UNSET128;
      $readmemh(path, want, base, base + BEATS - 1);
      while (count < BEATS && want[base + count] !== UNSET128) count++;
    end else begin
      pix_used++;
      for (int i = 0; i < BEATS; i++) pix[base + i] = UNSET128;
      $readmemh(path, pix, base, base + BEATS - 1);
      while (count < BEATS && pix[base + count] !== UNSET128) count++;
    end
  endtask

  task automatic load_case(input int c, input string name);
    string dir, path;
    int    n, views, slot, count;
    dir = {"tests/cases/", name, "/"};

    // register writes, pairs up to address FFFFFFFF
    path = {dir, "regs.hex"};
    need(path);
    for (int i = 0; i < 1024; i++) file_words[i] = UNSET32;
    $readmemh(path, file_words);
    n = 0;
    case_ctrl[c] = CTRL_RESET;
    while (file_words[2 * n] !== 32'hFFFF_FFFF) begin
      if (n >= 256 || file_words[2 * n] === UNSET32 || file_words[2 * n + 1] === UNSET32)
        die({path, " has no end marker"});
      case_reg_addr[c][n] = file_words[2 * n][15:0];
      case_reg_data[c][n] = file_words[2 * n + 1];
      if (file_words[2 * n][15:0] == R_CTRL) case_ctrl[c] = file_words[2 * n + 1];
      n++;
    end
    case_regs[c] = n;

    // thickness and amplitude tables
    path = {dir, "tables.hex"};
    need(path);
    for (int i = 0; i < 1024; i++) file_words[i] = UNSET32;
    $readmemh(path, file_words);
    if (file_words[511] === UNSET32) die({path, " has fewer than 512 words"});
    for (int i = 0; i < 512; i++) case_table[c][i] = file_words[i];

    // kernel words of the four partitions
    path = {dir, "kernels.hex"};
    need(path);
    for (int i = 0; i < 1024; i++) file_lines[i] = UNSET128;
    $readmemh(path, file_lines);
    if (file_lines[1023] === UNSET128) die({path, " has fewer than 1024 words"});
    for (int i = 0; i < 1024; i++) case_kernel[c][i] = file_lines[i];

    // views and their kernel sets
    path = {dir, "views.hex"};
    need(path);
    for (int i = 0; i < 1024; i++) file_words[i] = UNSET32;
    $readmemh(path, file_words);
    views = int'(file_words[0]);
    if (file_words[0] === UNSET32 || views < 1 || views > VIEWS) die({path, " gives no usable view count"});
    case_views[c] = views;
    for (int k = 0; k < views; k++) begin
      if (file_words[k + 1] === UNSET32) die({path, " lacks a kernel set"});
      case_kset[c][k] = int'(file_words[k + 1][3:0]);
    end

    // beats of each view
    for (int k = 0; k < views; k++) begin
      load_beats({dir, $sformatf("view%0d_in.hex", k)}, 1'b0, slot, count);
      if (count != BEATS) die($sformatf("%sview%0d_in.hex has %0d beats", dir, k, count));
      case_in[c][k] = slot;
      load_beats({dir, $sformatf("view%0d_out.hex", k)}, 1'b1, slot, count);
      if (count != BEATS) die($sformatf("%sview%0d_out.hex has %0d beats", dir, k, count));
      case_out[c][k] = slot;
      case_rep[c][k] = -1;
      case_det_last[c][k] = BEATS - 1;
      case_rep_last[c][k] = BEATS - 1;

      // A view with its own replay file was cut short by det_last. Its input
      // file is padded with zero beats, so the last beat sent is the last
      // beat that is not zero.
      path = {dir, $sformatf("view%0d_rep.hex", k)};
      if (readable(path)) begin
        load_beats(path, 1'b0, slot, count);
        if (count < 1) die({path, " is empty"});
        case_rep[c][k] = slot;
        case_rep_last[c][k] = count - 1;
        n = BEATS - 1;
        while (n > 0 && pix[case_in[c][k] * BEATS + n] == '0) n--;
        case_det_last[c][k] = n;
        $display("NOTE case %s view %0d: det_last on beat %0d, replay of %0d beats",
                 name, k, n, count);
      end
    end
  endtask

  // =========================================================================
  // Stream jobs
  // =========================================================================

  typedef struct {
    int         tag;
    int         base;
    int         last_beat;
    logic [3:0] kset;
    bit         check;
  } job_t;

  int     next_tag = 0;
  longint det_first [TAGS];
  longint det_end   [TAGS];
  real    det_first_ns [TAGS];
  real    det_end_ns   [TAGS];
  longint out_first [TAGS];
  longint out_end   [TAGS];
  real    out_first_ns [TAGS];
  real    out_end_ns   [TAGS];

  job_t det_q [$];
  job_t rep_q [$];
  job_t out_q [$];

  // Queues view k of case c on the three streams. A last beat beyond the
  // view sends the view again from its start until that beat.
  function automatic int push_view(input int c, input int k, input int det_last_beat = -1,
                                   input int rep_last_beat = -1, input bit check = 1'b1,
                                   input bit replay = 1'b1);
    job_t j;
    int   tag;
    tag = next_tag;
    next_tag++;
    if (det_last_beat < 0) det_last_beat = case_det_last[c][k];
    if (rep_last_beat < 0) rep_last_beat = case_rep_last[c][k];
    j.tag   = tag;
    j.kset  = 4'(case_kset[c][k]);
    j.check = check;
    j.base  = case_in[c][k] * BEATS;
    j.last_beat = det_last_beat;
    det_q.push_back(j);
    if (replay) begin
      j.base = (case_rep[c][k] >= 0 ? case_rep[c][k] : case_in[c][k]) * BEATS;
      j.last_beat = rep_last_beat;
      rep_q.push_back(j);
      j.base = case_out[c][k] * BEATS;
      j.last_beat = rep_last_beat < BEATS - 1 ? rep_last_beat : BEATS - 1;
      out_q.push_back(j);
    end
    return tag;
  endfunction

  // =========================================================================
  // Reset tracking
  // =========================================================================

  // Reset inputs as sampled at the last two edges of their clock. A port
  // sampled at edge e must be low when the reset was low at edge e - 2,
  // which is edges k+3 to j+2 of the plan's rule. The streams restart at
  // edge k+2.
  logic [1:0] core_rst_hist = 2'b11;
  logic [2:0] fab_rst_hist  = 3'b111;
  int         core_settle = 0;
  int         fab_settle  = 0;

  always @(posedge core_clk) begin
    core_rst_hist <= {core_rst_hist[0], core_rst_n};
    if (!core_rst_hist[1] && core_settle < 3) core_settle <= core_settle + 1;
  end

  always @(posedge fab_clk) begin
    fab_rst_hist <= {fab_rst_hist[1:0], fab_rst_n};
    if (!fab_rst_hist[1] && fab_settle < 3) fab_settle <= fab_settle + 1;
  end

  wire core_held    = !core_rst_hist[1];
  wire core_abort   = !core_rst_hist[0] && core_rst_hist[1];
  wire core_release =  core_rst_hist[0] && !core_rst_hist[1];
  // Registers without a reset of their own settle a few edges into the
  // power-up reset, so judging starts at edge k+6 of that reset. Every later
  // reset is held to the plan's edges.
  wire core_judge   = core_settle >= 3;
  wire fab_judge    = fab_settle >= 3;

  // fab_irq is a register of the fabric domain, so it is low after every
  // edge at which that domain is held in reset (edges k+3 to j+2).
  wire fab_irq_held = !fab_rst_hist[2];

  // =========================================================================
  // Detector source
  // =========================================================================

  job_t   det_job;
  bit     det_busy      = 1'b0;
  int     det_beat      = 0;
  int     det_gap       = 0;
  bit     det_hold      = 1'b0;
  bit     det_flush     = 1'b0;
  int     det_stall     = 0;
  int     det_stall_max = 1;
  int     det_done      = 0;
  longint det_accepts   = 0;

  always @(posedge core_clk) begin : det_source
    bit took, fresh;
    took = det_valid === 1'b1 && det_ready === 1'b1;
    if (took) begin
      det_accepts++;
      if (det_busy) begin
        if (det_beat == 0) begin
          det_first[det_job.tag]    = core_cycle;
          det_first_ns[det_job.tag] = $realtime;
        end
        if (det_beat == det_job.last_beat) begin
          det_end[det_job.tag]    = core_cycle;
          det_end_ns[det_job.tag] = $realtime;
          det_busy = 1'b0;
          det_done++;
        end else
          det_beat++;
      end
    end
    fresh = took || core_abort || core_release || det_flush;
    if (core_abort || det_flush) begin
      det_q.delete();
      det_busy  = 1'b0;
      det_flush = 1'b0;
    end
    if (!det_busy && det_q.size() != 0 && (fresh || det_valid !== 1'b1)) begin
      det_job  = det_q.pop_front();
      det_busy = 1'b1;
      det_beat = 0;
      det_gap  = 0;
    end
    if (det_valid === 1'b1 && !fresh) begin
      // an offered beat stays until it is taken
    end else if (!core_rst_hist[0] || (det_hold && !det_busy)) begin
      det_valid <= 1'b1;
      det_data  <= {8{16'hD0D0}} ^ 128'(det_accepts);
      det_last  <= 1'b0;
    end else if (!det_busy)
      det_valid <= 1'b0;
    else if (det_gap > 0) begin
      det_gap--;
      det_valid <= 1'b0;
    end else if (det_stall > 0 && pick(1, 0, 99) < det_stall) begin
      det_gap = pick(1, 0, det_stall_max - 1);
      det_valid <= 1'b0;
    end else begin
      det_valid <= 1'b1;
      det_data  <= pix[det_job.base + det_beat % BEATS];
      det_last  <= det_beat == det_job.last_beat;
      det_kset  <= det_job.kset;
    end
  end

  // =========================================================================
  // Replay source
  // =========================================================================

  job_t   rep_job;
  bit     rep_busy      = 1'b0;
  int     rep_beat      = 0;
  int     rep_gap       = 0;
  bit     rep_hold      = 1'b0;
  bit     rep_flush     = 1'b0;
  int     rep_stall     = 0;
  int     rep_stall_max = 1;
  int     rep_done      = 0;
  longint rep_accepts   = 0;

  always @(posedge core_clk) begin : rep_source
    bit took, fresh;
    took = rep_valid === 1'b1 && rep_ready === 1'b1;
    if (took) begin
      rep_accepts++;
      if (rep_busy) begin
        if (rep_beat == rep_job.last_beat) begin
          rep_busy = 1'b0;
          rep_done++;
        end else
          rep_beat++;
      end
    end
    fresh = took || core_abort || core_release || rep_flush;
    if (core_abort || rep_flush) begin
      rep_q.delete();
      rep_busy  = 1'b0;
      rep_flush = 1'b0;
    end
    if (!rep_busy && rep_q.size() != 0 && (fresh || rep_valid !== 1'b1)) begin
      rep_job  = rep_q.pop_front();
      rep_busy = 1'b1;
      rep_beat = 0;
      rep_gap  = 0;
    end
    if (rep_valid === 1'b1 && !fresh) begin
      // an offered beat stays until it is taken
    end else if (!core_rst_hist[0] || (rep_hold && !rep_busy)) begin
      rep_valid <= 1'b1;
      rep_data  <= {8{16'hE0E0}} ^ 128'(rep_accepts);
      rep_last  <= 1'b0;
    end else if (!rep_busy)
      rep_valid <= 1'b0;
    else if (rep_gap > 0) begin
      rep_gap--;
      rep_valid <= 1'b0;
    end else if (rep_stall > 0 && pick(2, 0, 99) < rep_stall) begin
      rep_gap = pick(2, 0, rep_stall_max - 1);
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= 1'b1;
      rep_data  <= pix[rep_job.base + rep_beat % BEATS];
      rep_last  <= rep_beat == rep_job.last_beat;
    end
  end

  // =========================================================================
  // Output sink and core-side port checks
  // =========================================================================

  job_t         out_job;
  bit           out_busy     = 1'b0;
  int           out_beat     = 0;
  int           out_done     = 0;
  int           out_bad      = 0;
  int           out_shown    = 0;
  int           out_bp       = 0;
  int           out_bp_max   = 1;
  int           out_low      = 0;
  int           out_force    = 0;
  bit           out_flush    = 1'b0;
  bit           out_held     = 1'b0;
  bit           out_stable   = 1'b1;
  logic [127:0] out_held_data;
  logic         out_held_last;
  longint       out_accepts  = 0;
  bit           bist_quiet   = 1'b0;

  always @(posedge core_clk) begin : out_sink
    bit took;

    if (core_judge) begin
      if ($isunknown({det_ready, rep_ready, out_valid}))
        fail("det_ready, rep_ready or out_valid unknown after reset");
      if (core_held && (det_ready !== 1'b0 || rep_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("port open while the core is in reset: det_ready %b rep_ready %b out_valid %b",
                       det_ready, rep_ready, out_valid));
      if (bist_quiet && (det_ready !== 1'b0 || rep_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("port open during BIST: det_ready %b rep_ready %b out_valid %b",
                       det_ready, rep_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
        fail("out_data or out_last unknown with out_valid");
      if (out_held && out_stable && !core_held &&
          (out_valid !== 1'b1 || out_data !== out_held_data || out_last !== out_held_last))
        fail("output beat withdrawn or changed before out_ready");
    end

    took = core_judge && out_valid === 1'b1 && out_ready === 1'b1;
    if (took) begin
      out_accepts++;
      if (!out_busy && out_q.size() != 0) begin
        out_job  = out_q.pop_front();
        out_busy = 1'b1;
        out_beat = 0;
        out_bad  = 0;
      end
      if (!out_busy)
        fail("output beat with no view expected");
      else begin
        if (out_beat == 0) begin
          out_first[out_job.tag]    = core_cycle;
          out_first_ns[out_job.tag] = $realtime;
        end
        if (out_job.check && out_data !== want[out_job.base + out_beat]) begin
          out_bad++;
          if (out_shown < SHOW) begin
            out_shown++;
            $display("MISMATCH view %0d beat %0d: got %h expected %h",
                     out_job.tag, out_beat, out_data, want[out_job.base + out_beat]);
          end
        end
        if (out_last !== (out_beat == out_job.last_beat))
          fail($sformatf("view %0d beat %0d: out_last %b, expected on beat %0d",
                         out_job.tag, out_beat, out_last, out_job.last_beat));
        if (out_beat == out_job.last_beat || out_last === 1'b1) begin
          out_end[out_job.tag]    = core_cycle;
          out_end_ns[out_job.tag] = $realtime;
          out_busy = 1'b0;
          out_done++;
          if (out_bad != 0)
            stop_run($sformatf("view %0d: %0d of %0d output beats differ from the model",
                               out_job.tag, out_bad, out_beat + 1));
          else if (out_job.check)
            $display("NOTE view %0d: %0d output beats exact", out_job.tag, out_beat + 1);
        end else
          out_beat++;
      end
    end

    out_held      = out_valid === 1'b1 && out_ready !== 1'b1;
    out_held_data = out_data;
    out_held_last = out_last;
    if (core_abort || out_flush) begin
      out_q.delete();
      out_busy  = 1'b0;
      out_flush = 1'b0;
      out_held  = 1'b0;
    end

    if (out_force > 0) begin
      out_force--;
      out_ready <= 1'b0;
    end else if (out_low > 0) begin
      out_low--;
      out_ready <= 1'b0;
    end else if (out_bp > 0 && pick(3, 0, 99) < out_bp) begin
      out_low = pick(3, 0, out_bp_max - 1);
      out_ready <= 1'b0;
    end else
      out_ready <= 1'b1;
  end

  // =========================================================================
  // AHB monitor
  // =========================================================================

  bit ahb_dphase   = 1'b0;
  bit ahb_err1     = 1'b0;
  bit ahb_idle_sel = 1'b0;

  // ERROR is two cycles, low then high ready with hresp high; wait states
  // answer OKAY; hreadyout is high whenever no data phase is open.
  always @(posedge fab_clk) begin : ahb_monitor
    if (fab_judge) begin
      if ($isunknown({ahb_hreadyout, fab_irq}) || ((ahb_dphase || ahb_idle_sel) && $isunknown(ahb_hresp)))
        fail("ahb_hreadyout, ahb_hresp or fab_irq unknown after reset");
      else if (!ahb_dphase) begin
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low with no transfer in its data phase");
        if (ahb_idle_sel && ahb_hresp !== 1'b0) fail("IDLE or BUSY transfer not answered OKAY");
      end else
        case ({ahb_hreadyout, ahb_hresp})
          2'b00: if (ahb_err1) fail("ERROR response cut after its first cycle");
          2'b01: if (ahb_err1) fail("ERROR response longer than two cycles");
          2'b10: if (ahb_err1) fail("ERROR response ends with OKAY");
          2'b11: if (!ahb_err1) fail("ERROR response without its first cycle");
          default: ;
        endcase
      if (fab_irq_held && fab_irq !== 1'b0) fail("fab_irq high while the fabric domain is in reset");
    end
    ahb_err1     <= ahb_dphase && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    ahb_idle_sel <= ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b0;
    if (ahb_dphase && ahb_hreadyout !== 1'b1)
      ahb_dphase <= 1'b1;
    else
      ahb_dphase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
  end

  // =========================================================================
  // AHB master
  // =========================================================================

  bit     ahb_lock      = 1'b0;
  bit     ahb_in_flight = 1'b0;
  longint ahb_addr_edge = 0;
  longint ahb_done_edge = 0;
  real    ahb_addr_ns   = 0.0;
  real    ahb_done_ns   = 0.0;

  // Signals change at the falling edge of fab_clk, away from the slave's
  // sampling edge.
  task automatic ahb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    while (ahb_lock) @(negedge fab_clk);
    ahb_lock = 1'b1;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < AHB_LIMIT);
    ahb_addr_edge = fab_cycle;
    ahb_addr_ns   = $realtime;
    ahb_in_flight = 1'b1;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_LIMIT);
    if (waits >= AHB_LIMIT) fail($sformatf("AHB transfer to %h never ended", addr));
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
    ahb_done_edge = fab_cycle;
    ahb_done_ns   = $realtime;
    ahb_in_flight = 1'b0;
    if (!write && error && rdata !== 32'h0)
      fail($sformatf("read of %h ended with ERROR but returned %h", addr, rdata));
    if (!write && !error && $isunknown(rdata))
      fail($sformatf("read of %h returned unknown data %b", addr, rdata));
    ahb_lock = 1'b0;
  endtask

  // IDLE or BUSY with the slave selected; the monitor checks the answer.
  task automatic ahb_no_transfer(input logic [1:0] trans);
    while (ahb_lock) @(negedge fab_clk);
    ahb_lock = 1'b1;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = R_PMIN;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hFFFF_FFFF;
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("htrans %b not answered with a zero-wait OKAY", trans));
    ahb_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_xfer(1'b1, addr, data, 3'd2, rdata, error);
    if (error) fail($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_xfer(1'b0, addr, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("read of %h ended with ERROR", addr));
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // A transfer that must end with ERROR and leave nothing behind.
  task automatic ahb_refused(input bit write, input logic [15:0] addr, input logic [2:0] size,
                             input string what);
    logic [31:0] rdata;
    bit          error;
    ahb_xfer(write, addr, 32'hA5A5_5A5A, size, rdata, error);
    if (!error) fail($sformatf("%s: %s of %h (hsize %0d) answered OKAY, expected ERROR",
                               what, write ? "write" : "read", addr, size));
  endtask

  task automatic kernel_write(input int p, input int word, input logic [127:0] data);
    for (int part = 0; part < 4; part++)
      reg_write(W_KERNEL + 16'(4096 * p + 16 * word + 4 * part), data[32 * part +: 32]);
  endtask

  task automatic kernel_read(input int p, input int word, output logic [127:0] data);
    logic [31:0] part_data;
    for (int part = 0; part < 4; part++) begin
      reg_read(W_KERNEL + 16'(4096 * p + 16 * word + 4 * part), part_data);
      data[32 * part +: 32] = part_data;
    end
  endtask

  task automatic irq_check(input int bit_index, input bit value, input string what);
    logic [31:0] data;
    reg_read(R_IRQ_STATUS, data);
    if (data[bit_index] !== value)
      fail($sformatf("%s: IRQ_STATUS %h, bit %0d should be %b", what, data, bit_index, value));
  endtask

  task automatic irq_clear(input int bit_index);
    reg_write(R_IRQ_STATUS, 32'h1 << bit_index);
  endtask

  task automatic irq_line(input bit value, input string what);
    repeat (4) @(posedge fab_clk);
    if (fab_irq !== value) fail($sformatf("%s: fab_irq %b, expected %b", what, fab_irq, value));
  endtask

  // =========================================================================
  // Configuration
  // =========================================================================

  logic [31:0]  shadow_table     [512];
  bit           shadow_table_ok  [512];
  logic [127:0] shadow_kernel    [1024];
  bit           shadow_kernel_ok [1024];

  function automatic void forget_memories();
    for (int i = 0; i < 512; i++) shadow_table_ok[i] = 1'b0;
    for (int i = 0; i < 1024; i++) shadow_kernel_ok[i] = 1'b0;
  endfunction

  // Writes only what the memories do not hold already, to keep runs short.
  task automatic load_memories(input int c);
    bit used [16];
    int line;
    for (int s = 0; s < 16; s++) used[s] = 1'b0;
    for (int k = 0; k < case_views[c]; k++) used[case_kset[c][k]] = 1'b1;
    for (int i = 0; i < 512; i++)
      if (!shadow_table_ok[i] || shadow_table[i] !== case_table[c][i]) begin
        reg_write(W_TABLE + 16'(4 * i), case_table[c][i]);
        shadow_table[i]    = case_table[c][i];
        shadow_table_ok[i] = 1'b1;
      end
    for (int s = 0; s < 16; s++)
      if (used[s])
        for (int p = 0; p < 4; p++)
          for (int q = 0; q < 16; q++) begin
            line = 256 * p + 16 * s + q;
            if (!shadow_kernel_ok[line] || shadow_kernel[line] !== case_kernel[c][line]) begin
              kernel_write(p, 16 * s + q, case_kernel[c][line]);
              shadow_kernel[line]    = case_kernel[c][line];
              shadow_kernel_ok[line] = 1'b1;
            end
          end
  endtask

  // ENABLE is left for the test to set.
  task automatic write_regs(input int c);
    for (int i = 0; i < case_regs[c]; i++)
      if (case_reg_addr[c][i] == R_CTRL) reg_write(R_CTRL, case_reg_data[c][i] & ~32'h1);
      else reg_write(case_reg_addr[c][i], case_reg_data[c][i]);
  endtask

  task automatic config_case(input int c);
    load_memories(c);
    write_regs(c);
  endtask

  task automatic enable(input int c);
    reg_write(R_CTRL, case_ctrl[c] | 32'h1);
  endtask

  task automatic disable_views(input int c);
    reg_write(R_CTRL, case_ctrl[c] & ~32'h1);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    do begin
      repeat (200) @(posedge core_clk);
      reg_read(R_STATUS, status);
    end while (status[0] !== 1'b0 && core_cycle - start < 200000);
    if (status[0] !== 1'b0) fail({what, ": STATUS.BUSY never fell"});
  endtask

  // =========================================================================
  // Waiting
  // =========================================================================

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_out(input int n);
    while (out_done < n) @(posedge core_clk);
  endtask

  task automatic wait_det(input int n);
    while (det_done < n) @(posedge core_clk);
  endtask

  task automatic wait_rep(input int n);
    while (rep_done < n) @(posedge core_clk);
  endtask

  task automatic wait_out_beat(input int tag, input int beat);
    while (!(out_end[tag] >= 0 || (out_busy && out_job.tag == tag && out_beat >= beat)))
      @(posedge core_clk);
  endtask

  task automatic wait_det_beat(input int tag, input int beat);
    while (!(det_end[tag] >= 0 || (det_busy && det_job.tag == tag && det_beat >= beat)))
      @(posedge core_clk);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  real core_fall_ns = -1.0e9, core_rise_ns = -1.0e9;
  real fab_fall_ns  = -1.0e9, fab_rise_ns  = -1.0e9;

  // Resets change between clock edges so that bench and design sample the
  // same level.
  task automatic core_reset(input int length, input real phase = 0.4);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n   = 1'b0;
    core_fall_ns = $realtime;
    repeat (length) @(posedge core_clk);
    #(core_period * phase);
    core_rst_n   = 1'b1;
    core_rise_ns = $realtime;
  endtask

  task automatic fab_reset(input int length, input real phase = 0.4);
    @(posedge fab_clk);
    #(2.0 * FAB_HALF * phase);
    fab_rst_n   = 1'b0;
    fab_fall_ns = $realtime;
    repeat (length) @(posedge fab_clk);
    #(2.0 * FAB_HALF * phase);
    fab_rst_n   = 1'b1;
    fab_rise_ns = $realtime;
  endtask

  // TCK stays low throughout
  task automatic tap_reset(input real length = TRST_NS);
    tap_trst_n = 1'b0;
    #(length);
    tap_trst_n = 1'b1;
  endtask

  // All three at once, each released between edges of its own clock.
  task automatic all_reset();
    real phase;
    do begin
      @(posedge core_clk);
      #(core_period * 0.4);
      phase = $realtime - 0.9;
      phase = phase - 2.0 * FAB_HALF * $floor(phase / (2.0 * FAB_HALF));
    end while (phase < 0.2 || phase > 2.0 * FAB_HALF - 0.2);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    core_fall_ns = $realtime;
    fab_fall_ns  = $realtime;
    fork
      begin
        #(TRST_NS);
        tap_trst_n = 1'b1;
      end
      begin
        repeat (core_min + 16) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n   = 1'b1;
        core_rise_ns = $realtime;
      end
      begin
        repeat (9) @(posedge fab_clk);
        #(FAB_HALF * 0.8);
        fab_rst_n   = 1'b1;
        fab_rise_ns = $realtime;
      end
    join
  endtask

  // The register file after a core reset.
  task automatic check_reset_values(input string what);
    reg_check(R_ID,         ID_VALUE,     '1, what);
    reg_check(R_CTRL,       CTRL_RESET,   '1, what);
    reg_check(R_STATUS,     32'h0,        '1, what);
    reg_check(R_IRQ_STATUS, 32'h0,        '1, what);
    reg_check(R_IRQ_ENABLE, 32'h0,        '1, what);
    reg_check(R_PMIN,       32'h10,       '1, what);
    reg_check(R_SHIFT,      32'h10,       '1, what);
    reg_check(R_TH0,        32'h4000,     '1, what);
    reg_check(R_TH1,        32'h8000,     '1, what);
    reg_check(R_TH2,        32'hC000,     '1, what);
    reg_check(R_VIEW_COUNT, 32'h0,        '1, what);
    reg_check(R_ECC_TEST,   32'h0,        '1, what);
  endtask

  // An access addressed in the first fabric cycle after a reset ends may
  // be refused; one a few cycles later must work.
  task automatic access_after_reset(input string what);
    logic [31:0] data;
    bit          error;
    ahb_xfer(1'b0, R_ID, 32'h0, 3'd2, data, error);
    if (!error && data !== ID_VALUE)
      fail($sformatf("%s: first read of ID returned %h", what, data));
    repeat (10) @(posedge fab_clk);
    ahb_xfer(1'b0, R_ID, 32'h0, 3'd2, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("%s: second read of ID gave %s %h", what, error ? "ERROR" : "OKAY", data));
  endtask

  // =========================================================================
  // Test access port
  // =========================================================================

  longint tap_update_cycle = 0;

  // TMS and TDI change on the falling edge of TCK; TDO is read just
  // before the rising edge.
  task automatic tck(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle();
    logic tdo;
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_tlr();
    logic tdo;
    repeat (5) tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       tdo;
    tck(1'b1, 1'b0, tdo);
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR loaded %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    if ($isunknown(data_out)) fail($sformatf("unknown value on tap_tdo during Shift-DR: %b", data_out));
    tck(1'b1, 1'b0, tdo);
    tap_update_cycle = core_cycle;
    tck(1'b0, 1'b0, tdo);
  endtask

  // A scan that stops in Pause-IR or Pause-DR after bit split - 1.
  task automatic tap_scan_paused(input bit ir, input int length, input int split,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tck(1'b1, 1'b0, tdo);
    if (ir) tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        tck(1'b0, 1'b0, tdo);
        tck(1'b0, 1'b0, tdo);
        tck(1'b1, 1'b0, tdo);
        tck(1'b0, 1'b0, tdo);
      end
    end
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("%s: IDCODE reads %h", what, data[31:0]));
  endtask

  // BYPASS captures 0 and delays TDI by one bit.
  task automatic check_bypass(input string what);
    logic [63:0] pattern, data;
    pattern = {rnd(0), rnd(0)};
    tap_dr(16, pattern, data);
    if (data[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("%s: bypass shifted out %h for %h", what, data[15:0], pattern[15:0]));
  endtask

  // =========================================================================
  // Power-up
  // =========================================================================

  // tap_trst_n starts high so that its fall is an event in a two-state
  // simulator too.
  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(1.0);
    tap_trst_n = 1'b0;
    #(30.0);
    tap_trst_n = 1'b1;
    @(posedge fab_clk);
    #(FAB_HALF * 0.8);
    fab_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    repeat (12) @(posedge fab_clk);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic peak_probe(input int det_tag, input int out_tag);
    logic [31:0] status;
    while (det_first[det_tag] < 0 || out_first[out_tag] < 0) @(posedge core_clk);
    cycles(1000);
    if (det_end[det_tag] < 0 && out_end[out_tag] < 0) begin
      reg_read(R_STATUS, status);
      if (status[0] !== 1'b1 || status[4:2] !== 3'd3)
        fail($sformatf("STATUS %h at peak load, expected BUSY with three views", status));
    end
  endtask

  task automatic test_workload();
    int  views, binned, shown;
    real start_ns, end_ns;
    load_case(0, "workload");
    views = case_views[0];
    if (views < 3) die("the workload case needs three views");
    config_case(0);
    for (int k = 0; k < views; k++) void'(push_view(0, k));
    deadline = core_cycle + 100000 + 100000 * views;
    enable(0);

    // the detector of the last view against the output of the third last
    binned = views - 1;
    shown  = views - 3;
    fork
      peak_probe(binned, shown);
    join_none
    wait_out(views);

    start_ns = det_first_ns[binned] > out_first_ns[shown] ? det_first_ns[binned] : out_first_ns[shown];
    end_ns   = det_end_ns[binned] < out_end_ns[shown] ? det_end_ns[binned] : out_end_ns[shown];
    if (end_ns <= start_ns)
      fail($sformatf("binning of view %0d and output of view %0d never overlap", binned, shown));
    $display("FIGURE view_cycles %0d", out_end[views - 1] - out_end[views - 2]);
    $display("FIGURE peak_start_ns %0d", longint'($ceil(start_ns)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(end_ns)));
  endtask

  // =========================================================================
  // Test: views of one case, back to back
  // =========================================================================

  task automatic test_case(input string name);
    load_case(0, name);
    config_case(0);
    for (int k = 0; k < case_views[0]; k++) void'(push_view(0, k));
    deadline = core_cycle + 60000 + 140000 * case_views[0];
    enable(0);
    wait_out(case_views[0]);
  endtask

  // =========================================================================
  // Test: stalls and back-pressure
  // =========================================================================

  task automatic test_streams();
    longint replayed;
    load_case(0, "random");
    config_case(0);
    det_stall = 15;
    det_stall_max = 8;
    rep_stall = 15;
    rep_stall_max = 8;
    out_bp = 10;
    out_bp_max = 16;
    void'(push_view(0, 0));
    deadline = core_cycle + 260000;
    enable(0);

    // A long stop of out_ready must stop the replay stream.
    wait_out_beat(0, 4000);
    out_force = 3000;
    cycles(2000);
    replayed = rep_accepts;
    cycles(1000);
    if (rep_accepts != replayed)
      fail($sformatf("%0d replay beats taken after out_ready had been low for 2000 cycles",
                     rep_accepts - replayed));
    wait_out(1);
  endtask

  // =========================================================================
  // Test: framing
  // =========================================================================

  task automatic test_framing();
    int early, extra;
    load_case(0, "iter1");
    config_case(0);
    early = pick(0, 2000, 14000);
    extra = pick(0, 1, 60);
    $display("NOTE rep_last early on beat %0d, det_last and rep_last %0d beats late", early, extra);
    void'(push_view(0, 0, BEATS - 1, early));
    void'(push_view(0, 0, BEATS - 1 + extra, BEATS - 1 + extra));
    void'(push_view(0, 0));
    deadline = core_cycle + 220000;
    enable(0);
    fork
      begin
        wait_det(1);
        cycles(100);
        irq_check(DET_LEN, 1'b0, "after a view of 16384 detector beats");
        wait_det(2);
        cycles(100);
        irq_check(DET_LEN, 1'b1, "after a view with det_last missing");
        irq_clear(DET_LEN);
        irq_check(DET_LEN, 1'b0, "after DET_LEN was cleared");
        wait_det(3);
        cycles(100);
        irq_check(DET_LEN, 1'b0, "after the next view of 16384 detector beats");
      end
      begin
        wait_out(1);
        wait_rep(1);
        cycles(100);
        irq_check(REP_LEN, 1'b1, "after rep_last early");
        irq_clear(REP_LEN);
        wait_out(2);
        wait_rep(2);
        cycles(100);
        irq_check(REP_LEN, 1'b1, "after rep_last missing");
        irq_clear(REP_LEN);
        wait_out(3);
        cycles(100);
        irq_check(REP_LEN, 1'b0, "after a replay of 16384 beats");
      end
    join
  endtask

  task automatic test_detlast();
    load_case(0, "detlast_early");
    if (case_det_last[0][0] >= BEATS - 1) die("the detlast_early case does not end its view early");
    config_case(0);
    void'(push_view(0, 0));
    deadline = core_cycle + 300000;
    enable(0);
    wait_det(1);
    cycles(100);
    irq_check(DET_LEN, 1'b1, "after det_last early");
    irq_clear(DET_LEN);
    wait_out(1);

    // the view after it, with another case's tables
    disable_views(0);
    wait_idle("after the early view");
    load_case(1, "iter1");
    config_case(1);
    void'(push_view(1, 0));
    enable(1);
    wait_out(2);
    irq_check(DET_LEN, 1'b0, "after a view of 16384 detector beats");
  endtask

  // =========================================================================
  // Test: SEC-DED
  // =========================================================================

  task automatic test_ecc();
    logic [31:0] count;
    logic [31:0] views;
    int          first;
    load_case(0, "iter1");
    config_case(0);
    reg_write(R_ECC_TEST, 32'h1);
    first = push_view(0, 0);
    deadline = core_cycle + 200000;
    enable(0);

    // single errors, corrected: the output must stay exact
    while (out_first[first] < 0) @(posedge core_clk);
    reg_read(R_ECC_COUNT, count);
    if (count[15:0] == 16'h0 || count[31:16] != 16'h0)
      fail($sformatf("ECC_COUNT %h with FLIP1, expected single errors only", count));
    irq_check(ECC_SEC, 1'b1, "with FLIP1");
    irq_check(ECC_DED, 1'b0, "with FLIP1");

    // double errors in the next view's bin words, counted in its passes
    reg_write(R_ECC_TEST, 32'h2);
    void'(push_view(0, 0, -1, -1, 1'b0, 1'b0));
    wait_out(1);
    do begin
      cycles(500);
      reg_read(R_VIEW_COUNT, views);
    end while (views < 2);
    reg_read(R_ECC_COUNT, count);
    if (count[31:16] == 16'h0) fail($sformatf("ECC_COUNT %h with FLIP2, no double error counted", count));
    irq_check(ECC_DED, 1'b1, "with FLIP2");
    reg_write(R_ECC_TEST, 32'h0);
  endtask

  // =========================================================================
  // Test: AHB slave and register file
  // =========================================================================

  typedef struct {
    logic [15:0] offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int          access;
  } reg_t;

  reg_t reg_map [16];

  function automatic void fill_reg_map();
    reg_map[0]  = '{R_ID,         ID_VALUE,     32'h0,    RO};
    reg_map[1]  = '{R_CTRL,       CTRL_RESET,   32'h31,   RW};
    reg_map[2]  = '{R_STATUS,     32'h0,        32'h0,    RO};
    reg_map[3]  = '{R_IRQ_STATUS, 32'h0,        32'h1F,   W1C};
    reg_map[4]  = '{R_IRQ_ENABLE, 32'h0,        32'h1F,   RW};
    reg_map[5]  = '{R_PMIN,       32'h10,       32'hFFFF, RW};
    reg_map[6]  = '{R_SHIFT,      32'h10,       32'h1F,   RW};
    reg_map[7]  = '{R_TH0,        32'h4000,     32'hFFFF, RW};
    reg_map[8]  = '{R_TH1,        32'h8000,     32'hFFFF, RW};
    reg_map[9]  = '{R_TH2,        32'hC000,     32'hFFFF, RW};
    reg_map[10] = '{R_VIEW_COUNT, 32'h0,        32'h0,    RO};
    reg_map[11] = '{R_ECC_COUNT,  32'h0,        32'h0,    RO};
    reg_map[12] = '{R_ECC_TEST,   32'h0,        32'h3,    RW};
    reg_map[13] = '{16'h0034,     32'h0,        32'h0,    RO};
    reg_map[14] = '{16'h0038,     32'h0,        32'h0,    RO};
    reg_map[15] = '{16'h003C,     32'h0,        32'h0,    RO};
  endfunction

  task automatic test_ahb();
    logic [31:0]  status;
    logic [127:0] word, stored, staged_a, staged_b;
    logic [15:0]  unmapped [10];
    int           view, index, spare;
    bit           used [16];

    fill_reg_map();

    // reset values and access types
    for (int i = 0; i < 16; i++) reg_check(reg_map[i].offset, reg_map[i].reset, '1, "reset value");
    for (int i = 0; i < 16; i++) begin
      if (reg_map[i].access == RW) begin
        reg_write(reg_map[i].offset, 32'hFFFF_FFFF);
        reg_check(reg_map[i].offset, reg_map[i].mask, '1, "all ones written");
        reg_write(reg_map[i].offset, 32'h5A5A_A5A5);
        reg_check(reg_map[i].offset, 32'h5A5A_A5A5 & reg_map[i].mask, '1, "pattern written");
        reg_write(reg_map[i].offset, 32'h0);
        reg_check(reg_map[i].offset, 32'h0, '1, "zero written");
        reg_write(reg_map[i].offset, reg_map[i].reset);
      end else begin
        reg_write(reg_map[i].offset, ~reg_map[i].reset);
        reg_check(reg_map[i].offset, reg_map[i].reset, '1, "read-only after a write");
      end
    end

    // word transfers only
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_refused(1'b1, R_PMIN, 3'(size), "hsize");
        ahb_refused(1'b0, R_ID, 3'(size), "hsize");
        ahb_refused(1'b1, W_TABLE + 16'h10, 3'(size), "hsize");
      end
    reg_check(R_PMIN, 32'h10, '1, "after refused narrow writes");

    // unmapped addresses
    unmapped = '{16'h0040, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC,
                 16'h8000, 16'hA000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_refused(1'b0, unmapped[i], 3'd2, "unmapped");
      ahb_refused(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    check_reset_values("after refused transfers");

    // IDLE and BUSY
    ahb_no_transfer(2'b00);
    ahb_no_transfer(2'b01);
    reg_check(R_PMIN, 32'h10, '1, "after IDLE and BUSY");

    // windows open: tables and kernels written and read back
    load_case(0, "iter1");
    load_memories(0);
    for (int i = 0; i < 512; i += 7)
      reg_check(W_TABLE + 16'(4 * i), case_table[0][i], '1, "table read-back");
    reg_check(W_TABLE + 16'(4 * 511), case_table[0][511], '1, "table read-back");
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 16; q += 5) begin
        index = 16 * case_kset[0][0] + q;
        kernel_read(p, index, word);
        if (word !== case_kernel[0][256 * p + index])
          fail($sformatf("kernel %0d word %0d reads %h, expected %h", p, index, word,
                         case_kernel[0][256 * p + index]));
      end

    // parts 0 to 2 wait in a staging register of each partition for part 3
    for (int s = 0; s < 16; s++) used[s] = 1'b0;
    for (int k = 0; k < case_views[0]; k++) used[case_kset[0][k]] = 1'b1;
    spare = 15;
    while (spare > 0 && used[spare]) spare--;
    index = 16 * spare + 3;
    stored   = {rnd(0), rnd(0), rnd(0), rnd(0)};
    staged_a = {rnd(0), rnd(0), rnd(0), rnd(0)};
    staged_b = {rnd(0), rnd(0), rnd(0), rnd(0)};
    kernel_write(1, index, stored);
    kernel_write(2, index, ~stored);
    for (int part = 0; part < 3; part++) begin
      reg_write(W_KERNEL + 16'(4096 * 1 + 16 * index + 4 * part), staged_a[32 * part +: 32]);
      reg_write(W_KERNEL + 16'(4096 * 2 + 16 * index + 4 * part), staged_b[32 * part +: 32]);
    end
    kernel_read(1, index, word);
    if (word !== stored) fail($sformatf("kernel 1 word %0d changed to %h before its part 3", index, word));
    reg_write(W_KERNEL + 16'(4096 * 1 + 16 * index + 12), staged_a[127:96]);
    reg_write(W_KERNEL + 16'(4096 * 2 + 16 * index + 12), staged_b[127:96]);
    kernel_read(1, index, word);
    if (word !== staged_a) fail($sformatf("kernel 1 staged word reads %h, expected %h", word, staged_a));
    kernel_read(2, index, word);
    if (word !== staged_b) fail($sformatf("kernel 2 staged word reads %h, expected %h", word, staged_b));
    shadow_kernel_ok[256 * 1 + index] = 1'b0;
    shadow_kernel_ok[256 * 2 + index] = 1'b0;

    // windows closed while enabled
    write_regs(0);
    enable(0);
    ahb_refused(1'b0, W_TABLE + 16'h20, 3'd2, "table read while enabled");
    ahb_refused(1'b1, W_TABLE + 16'h20, 3'd2, "table write while enabled");
    ahb_refused(1'b0, W_KERNEL + 16'h1010, 3'd2, "kernel read while enabled");
    for (int part = 0; part < 4; part++)
      ahb_refused(1'b1, W_KERNEL + 16'(16 * (16 * case_kset[0][0]) + 4 * part), 3'd2,
                  "kernel write while enabled");
    disable_views(0);
    reg_check(W_TABLE + 16'h20, case_table[0][8], '1, "table word after a refused write");
    kernel_read(0, 16 * case_kset[0][0], word);
    if (word !== case_kernel[0][16 * case_kset[0][0]])
      fail($sformatf("kernel word after refused writes reads %h", word));

    // windows closed while busy, and registers written during a view
    reg_write(R_IRQ_ENABLE, 32'h0);
    view = push_view(0, 0);
    deadline = core_cycle + 200000;
    enable(0);
    while (det_first[view] < 0) @(posedge core_clk);
    reg_read(R_STATUS, status);
    if (status[0] !== 1'b1 || status[4:2] == 3'd0 || status[4:2] > 3'd3)
      fail($sformatf("STATUS %h while a view is binned", status));
    disable_views(0);
    ahb_refused(1'b0, W_TABLE + 16'h40, 3'd2, "table read while busy");
    ahb_refused(1'b1, W_TABLE + 16'h40, 3'd2, "table write while busy");
    ahb_refused(1'b1, W_KERNEL + 16'h2000, 3'd2, "kernel write while busy");
    while (det_end[view] < 0) @(posedge core_clk);
    cycles(3000);
    reg_write(R_PMIN, 32'hFFFF);
    reg_write(R_SHIFT, 32'h0);
    reg_write(R_TH0, 32'h0);
    reg_write(R_CTRL, 32'h30);
    wait_out(1);
    wait_idle("after the view");
    reg_check(R_STATUS, 32'h0, '1, "after the view");
    reg_check(R_VIEW_COUNT, 32'h1, '1, "after one view");
    reg_check(R_IRQ_STATUS, 32'h1, '1, "after one view");
    reg_check(W_TABLE + 16'h40, case_table[0][16], '1, "table word after a refused write");
    write_regs(0);

    // interrupt line
    irq_line(1'b0, "no enable");
    for (int b = 0; b < 5; b++) begin
      reg_write(R_IRQ_ENABLE, 32'h1 << b);
      irq_line(b == VIEW_DONE, $sformatf("enable bit %0d with VIEW_DONE set", b));
    end
    reg_write(R_IRQ_ENABLE, 32'h1F);
    irq_line(1'b1, "all enabled");
    reg_write(R_IRQ_STATUS, 32'h0);
    irq_line(1'b1, "after writing zero to IRQ_STATUS");
    reg_check(R_IRQ_STATUS, 32'h1, '1, "after writing zero");
    reg_write(R_IRQ_STATUS, 32'h1E);
    reg_check(R_IRQ_STATUS, 32'h1, '1, "after clearing the other bits");
    reg_write(R_IRQ_STATUS, 32'h1);
    irq_line(1'b0, "after VIEW_DONE was cleared");
    reg_check(R_IRQ_STATUS, 32'h0, '1, "after VIEW_DONE was cleared");
  endtask

  // =========================================================================
  // Test: TAP and BIST
  // =========================================================================

  task automatic bist_poll(output logic [63:0] status, output longint done_cycle,
                           input string what);
    longint start;
    start = core_cycle;
    do begin
      tap_dr(38, 64'h0, status);
    end while (status[32:28] !== 5'h1F && core_cycle - start < 60000);
    done_cycle = core_cycle;
    if (status[32:28] !== 5'h1F) fail($sformatf("%s: BIST_STATUS %h, DONE never complete", what, status));
    if (status[27:0] !== 28'h0) fail($sformatf("%s: FAIL bits %h", what, status[27:0]));
    if (status[37:33] !== 5'h0) fail($sformatf("%s: BUSY bits %b after DONE", what, status[37:33]));
  endtask

  task automatic test_tap();
    logic [63:0]  data, status;
    logic [31:0]  word;
    logic [127:0] kernel;
    logic         tdo;
    longint       started, ended;

    deadline = core_cycle + 400000;

    // IDCODE after the power-up reset, BYPASS, and Test-Logic-Reset by TMS
    tap_idle();
    check_idcode("after tap_trst_n");
    tap_ir(IR_BYPASS);
    check_bypass("BYPASS");
    tap_tlr();
    check_idcode("after Test-Logic-Reset by TMS");
    tap_ir(IR_BYPASS);
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");

    // scans that pause half way
    tap_scan_paused(1'b1, 4, 2, 64'(IR_BYPASS), data);
    if (data[3:0] !== 4'b0001) fail($sformatf("paused Capture-IR loaded %b", data[3:0]));
    check_bypass("BYPASS loaded by a paused IR scan");
    tap_ir(IR_IDCODE);
    tap_scan_paused(1'b0, 32, 13, 64'h0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("paused DR scan read IDCODE as %h", data[31:0]));

    // every unlisted code acts as BYPASS
    for (int code = 0; code < 16; code++)
      if (code != IR_IDCODE && code != IR_BIST_CTRL && code != IR_BIST_STATUS && code != IR_BYPASS) begin
        tap_ir(4'(code));
        check_bypass($sformatf("unlisted code %b", 4'(code)));
      end

    // BIST_CTRL captures its own value; a mask without START starts nothing
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b000010, data);
    if (data[5:0] !== 6'b0) fail($sformatf("BIST_CTRL captured %b after reset", data[5:0]));
    tap_dr(6, 64'b000010, data);
    if (data[5:0] !== 6'b000010) fail($sformatf("BIST_CTRL captured %b, expected 000010", data[5:0]));
    tap_ir(IR_BIST_STATUS);
    tap_dr(38, 64'h0, status);
    if (status[37:28] !== 10'h0) fail($sformatf("BIST_STATUS %h before any start", status));

    // tap_trst_n with TCK stopped in the middle of a DR scan
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b000110, data);
    tap_ir(IR_BYPASS);
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b1, tdo);
    #(50.0);
    tap_reset();
    #(50.0);
    tap_idle();
    check_idcode("after tap_trst_n in Shift-DR");
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b0, data);
    if (data[5:0] !== 6'b0) fail($sformatf("BIST_CTRL captured %b after tap_trst_n", data[5:0]));

    // BIST with a view being binned: the view is flushed and the streams
    // stay shut until the run ends
    load_case(0, "iter1");
    config_case(0);
    enable(0);
    det_hold = 1'b1;
    rep_hold = 1'b1;
    cycles(2000);
    if (det_accepts == 0) fail("no detector beat taken before BIST");
    reg_write(R_PMIN, 32'h0123);
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b111111, data);
    started = tap_update_cycle;
    out_stable = 1'b0;
    fork
      begin
        cycles(8);
        bist_quiet = 1'b1;
      end
      begin
        tap_ir(IR_BIST_STATUS);
        tap_dr(38, 64'h0, status);
        if (status[33] !== 1'b1 || (status[37:33] | status[32:28]) !== 5'h1F)
          fail($sformatf("BIST_STATUS %h at the first poll, expected every controller started", status));
        bist_poll(status, ended, "first BIST");
      end
      begin
        cycles(3000);
        disable_views(0);
        reg_read(R_STATUS, word);
        if (word[1] !== 1'b1) fail($sformatf("STATUS %h during BIST, expected the BIST bit", word));
        ahb_refused(1'b0, W_TABLE, 3'd2, "table read during BIST");
        ahb_refused(1'b1, W_KERNEL, 3'd2, "kernel write during BIST");
      end
    join
    bist_quiet = 1'b0;
    $display("FIGURE bist_cycles %0d", ended - started);
    if (ended - started >= 50000) fail($sformatf("BIST took %0d core cycles", ended - started));
    det_hold  = 1'b0;
    rep_hold  = 1'b0;
    det_flush = 1'b1;
    rep_flush = 1'b1;
    cycles(4);
    out_stable = 1'b1;

    // registers kept, memories cleared, DONE held
    reg_check(R_PMIN, 32'h0123, '1, "after BIST");
    reg_check(R_CTRL, case_ctrl[0] & ~32'h1, '1, "after BIST");
    reg_check(R_STATUS, 32'h0, '1, "after BIST");
    for (int i = 0; i < 512; i += 37) reg_check(W_TABLE + 16'(4 * i), 32'h0, '1, "table after BIST");
    for (int p = 0; p < 4; p++) begin
      kernel_read(p, 16 * case_kset[0][0] + 2 + 3 * p, kernel);
      if (kernel !== '0) fail($sformatf("partition %0d kernel word after BIST reads %h", p, kernel));
      kernel_read(p, 37 + 64 * p, kernel);
      if (kernel !== '0) fail($sformatf("partition %0d kernel word after BIST reads %h", p, kernel));
    end
    forget_memories();
    tap_ir(IR_BIST_STATUS);
    tap_dr(38, 64'h0, status);
    if (status[32:28] !== 5'h1F) fail($sformatf("BIST_STATUS %h, DONE not held", status));

    // tap_trst_n during a run leaves the run going
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b111110, data);
    if (data[5:0] !== 6'b111111) fail($sformatf("BIST_CTRL captured %b, expected 111111", data[5:0]));
    tap_dr(6, 64'b111111, data);
    started = tap_update_cycle;
    cycles(4000);
    tap_reset();
    tap_idle();
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b0, data);
    if (data[5:0] !== 6'b0) fail($sformatf("BIST_CTRL captured %b after tap_trst_n", data[5:0]));
    tap_ir(IR_BIST_STATUS);
    tap_dr(38, 64'h0, status);
    if (status[33] !== 1'b1 || (status[37:33] | status[32:28]) !== 5'h1F)
      fail($sformatf("BIST_STATUS %h after tap_trst_n, expected the run to go on", status));
    bist_poll(status, ended, "second BIST");

    // a view after BIST is exact
    config_case(0);
    void'(push_view(0, 0));
    enable(0);
    wait_out(1);
  endtask

  // =========================================================================
  // Test: BIST started in traffic
  // =========================================================================

  task automatic test_bist_traffic();
    logic [63:0]  data, status;
    logic [31:0]  word, view_count;
    logic [127:0] kernel;
    logic [1:0]   at_edge [1:10];
    longint       mark, started, ended;
    int           first, third, done;
    string        trace;

    load_case(0, "iter1");
    config_case(0);
    tap_idle();
    tap_ir(IR_BIST_CTRL);
    first = push_view(0, 0);
    void'(push_view(0, 0));
    third = push_view(0, 0);
    deadline = core_cycle + 200000;
    enable(0);

    // the first view streams out, the second is in its passes and the
    // third is binned
    wait_out_beat(first, 2000);
    if (!(det_busy && det_job.tag == third && rep_busy))
      fail("BIST in traffic: streams not in the planned state");
    reg_read(R_VIEW_COUNT, view_count);
    done = out_done;

    // A stop of out_ready keeps a beat offered when the run starts. The
    // start flushes that beat, so the hold rule is lifted from Update-DR,
    // and the sink and sources drop their views once the ports are shut.
    out_force = 1000;
    mark = tap_update_cycle;
    fork
      tap_dr(6, 64'b111111, data);
      begin
        wait (tap_update_cycle != mark);
        out_stable = 1'b0;
        for (int i = 1; i <= 10; i++) begin
          @(posedge core_clk);
          at_edge[i] = {out_valid, out_ready};
          if (i == 8) begin
            bist_quiet = 1'b1;
            det_flush  = 1'b1;
            rep_flush  = 1'b1;
            out_flush  = 1'b1;
          end
        end
      end
    join
    started = tap_update_cycle;
    trace = "";
    for (int i = 1; i <= 10; i++) trace = {trace, $sformatf(" %b/%b", at_edge[i][1], at_edge[i][0])};
    for (int i = 1; i <= 3; i++)
      if (at_edge[i] !== 2'b10)
        fail($sformatf("no output beat waiting at edge U+%0d of the BIST start: out_valid/out_ready %b/%b",
                       i, at_edge[i][1], at_edge[i][0]));

    fork
      begin
        tap_ir(IR_BIST_STATUS);
        tap_dr(38, 64'h0, status);
        $display("NOTE BIST_STATUS BUSY %b at core cycle %0d, Update-DR (U) at cycle %0d",
                 status[37:33], core_cycle, started);
        $display("NOTE out_valid/out_ready at edges U+1 to U+10:%s", trace);
        if (status[33] !== 1'b1 || (status[37:33] | status[32:28]) !== 5'h1F)
          fail($sformatf("BIST_STATUS %h at the first poll, expected every controller started", status));
        bist_poll(status, ended, "BIST in traffic");
      end
      begin
        cycles(3000);
        disable_views(0);
        reg_read(R_STATUS, word);
        if (word[1] !== 1'b1) fail($sformatf("STATUS %h during BIST, expected the BIST bit", word));
      end
    join
    bist_quiet = 1'b0;
    $display("NOTE BIST in traffic took %0d core cycles", ended - started);
    if (ended - started >= 50000) fail($sformatf("BIST took %0d core cycles", ended - started));
    cycles(4);
    out_stable = 1'b1;
    if (out_done != done) fail("a view ended across the BIST run");

    // views gone, registers kept, memories cleared
    reg_check(R_STATUS, 32'h0, '1, "after BIST in traffic");
    reg_check(R_CTRL, case_ctrl[0] & ~32'h1, '1, "after BIST in traffic");
    reg_check(R_VIEW_COUNT, view_count, '1, "after BIST in traffic");
    for (int i = 0; i < 512; i += 73) reg_check(W_TABLE + 16'(4 * i), 32'h0, '1, "table after BIST");
    for (int p = 0; p < 4; p++) begin
      kernel_read(p, 16 * case_kset[0][0] + 4 * p + 1, kernel);
      if (kernel !== '0) fail($sformatf("partition %0d kernel word after BIST reads %h", p, kernel));
    end
    forget_memories();

    // the case loaded again, then one exact view
    config_case(0);
    void'(push_view(0, 0));
    enable(0);
    wait_out(done + 1);
  endtask

  // =========================================================================
  // Test: resets in traffic
  // =========================================================================

  task automatic test_resets();
    int  first, third, fourth, fifth;
    logic [63:0] data;

    load_case(0, "iter1");
    config_case(0);
    tap_idle();
    tap_ir(IR_BYPASS);
    first  = push_view(0, 0);
    void'(push_view(0, 0));
    third  = push_view(0, 0);
    deadline = core_cycle + 260000;
    enable(0);

    // core reset alone, with the third view binned, the second in its
    // passes and the first streaming out
    wait_out_beat(first, 8000);
    if (!(det_busy && det_job.tag == third && rep_busy))
      fail("core reset: traffic not in the planned state");
    core_reset(core_min);
    access_after_reset("after core_rst_n");
    check_reset_values("after core_rst_n");
    if (out_done != 0) fail("a view ended across the core reset");

    // the streams start again on the first beat of a view
    write_regs(0);
    reg_write(R_IRQ_ENABLE, 32'h1);
    fourth = push_view(0, 0);
    fifth  = push_view(0, 0);
    enable(0);
    cycles(64);
    if (det_first[fourth] < 0) fail("detector stream not taken again after the core reset");

    // fabric reset alone while the fourth view streams out
    wait_out_beat(fourth, 4000);
    if (fab_irq !== 1'b1) fail("fab_irq low with VIEW_DONE set and enabled");
    fab_reset(4);
    access_after_reset("after fab_rst_n");
    irq_line(1'b1, "after fab_rst_n");

    // TAP reset alone while it still streams out
    wait_out_beat(fourth, 8000);
    tap_reset();
    tap_idle();
    check_idcode("after tap_trst_n in traffic");
    wait_out(1);

    // all three together while the fifth view is in its passes
    while (det_end[fifth] < 0) @(posedge core_clk);
    cycles(2000);
    all_reset();
    access_after_reset("after all resets");
    check_reset_values("after all resets");
    tap_idle();
    check_idcode("after all resets");
    tap_ir(IR_BIST_CTRL);
    tap_dr(6, 64'b0, data);
    if (data[5:0] !== 6'b0) fail($sformatf("BIST_CTRL captured %b after all resets", data[5:0]));
    if (out_done != 1) fail("the fifth view came out across the core reset");
    write_regs(0);
    first = push_view(0, 0, -1, -1, 1'b1, 1'b0);
    enable(0);
    wait_det_beat(first, 2000);
  endtask

  // =========================================================================
  // Test: resets against AHB transfers
  // =========================================================================

  task automatic test_reset_ahb();
    logic [31:0] data, expected;
    logic [15:0] address;
    bit          error;
    longint      start, length;
    int          edge_fall, delay, kind;

    deadline = core_cycle + 200000;

    // one table word and one kernel word to read across resets
    reg_write(W_TABLE + 16'h0C, 32'h1234_5678);
    kernel_write(2, 5, 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);

    // length of a read, in core cycles
    start = core_cycle;
    reg_read(R_ID, data);
    length = core_cycle - start;
    $display("NOTE a register read takes %0d core cycles", length);

    // core reset in each core cycle of a register read, a register write
    // and a table read
    for (delay = 0; delay <= length + 4; delay++)
      for (kind = 0; kind < 3; kind++) begin
        fork
          begin
            ahb_xfer(kind == 1, kind == 0 ? R_ID : kind == 1 ? R_PMIN : W_TABLE + 16'h0C,
                     32'h0000_0077, 3'd2, data, error);
            if (kind == 0 && !error && data !== ID_VALUE)
              fail($sformatf("core reset %0d cycles into a read: OKAY with %h", delay, data));
            if (kind == 2 && !error && data !== 32'h1234_5678)
              fail($sformatf("core reset %0d cycles into a table read: OKAY with %h", delay, data));
            if (error && ahb_done_ns < core_fall_ns)
              fail($sformatf("core reset %0d cycles into a transfer: ERROR before the reset", delay));
          end
          begin
            wait (ahb_in_flight);
            repeat (delay) @(posedge core_clk);
            #(core_period * 0.4);
            core_rst_n   = 1'b0;
            core_fall_ns = $realtime;
            repeat (core_min) @(posedge core_clk);
            #(core_period * 0.4);
            core_rst_n   = 1'b1;
            core_rise_ns = $realtime;
          end
        join
        wait (core_rst_n);
        repeat (10) @(posedge fab_clk);
        reg_check(R_ID, ID_VALUE, '1, $sformatf("after a core reset %0d cycles into a transfer", delay));
        reg_check(R_PMIN, 32'h10, '1, $sformatf("after a core reset %0d cycles into a write", delay));
        reg_check(W_TABLE + 16'h0C, 32'h1234_5678, '1, "table word kept through core resets");
      end

    // transfers while the core is in reset, and in the first cycle after
    fork
      core_reset(80);
      begin
        cycles(24);
        ahb_refused(1'b0, R_ID, 3'd2, "read in core reset");
        ahb_refused(1'b1, R_PMIN, 3'd2, "write in core reset");
      end
    join
    access_after_reset("after a long core reset");
    reg_check(R_PMIN, 32'h10, '1, "after a write in core reset");

    // fabric reset with a transfer outstanding and one addressed during it
    reg_write(R_PMIN, 32'h0055);
    fork
      begin
        ahb_refused(1'b0, R_ID, 3'd2, "read outstanding at fab_rst_n");
        if (fab_rst_n !== 1'b0) fail("fabric reset test: second transfer not addressed in reset");
        ahb_refused(1'b0, R_ID, 3'd2, "read addressed in fab_rst_n");
      end
      begin
        wait (ahb_in_flight);
        #(1.0);
        fab_rst_n = 1'b0;
        repeat (10) @(posedge fab_clk);
        #(1.0);
        fab_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge fab_clk);
    reg_check(R_PMIN, 32'h0055, '1, "the core keeps its registers through fab_rst_n");

    // fabric reset in each fabric cycle of a register, table and kernel
    // read: OKAY only if it ended before the reset acted, ERROR only if it
    // ended after the reset fell
    for (int step = 0; step <= 26; step++) begin
      delay = step / 3;
      kind  = step % 3;
      address = kind == 0 ? R_ID : kind == 1 ? W_TABLE + 16'h0C : W_KERNEL + 16'h2054;
      expected = kind == 0 ? ID_VALUE : kind == 1 ? 32'h1234_5678 : 32'h8796_A5B4;
      fork
        ahb_xfer(1'b0, address, 32'h0, 3'd2, data, error);
        begin
          wait (ahb_in_flight);
          edge_fall = int'(ahb_addr_edge) + delay;
          repeat (delay) @(posedge fab_clk);
          #(1.0);
          fab_rst_n = 1'b0;
          repeat (4) @(posedge fab_clk);
          #(1.0);
          fab_rst_n = 1'b1;
        end
      join
      if (!error && (data !== expected || ahb_done_edge > edge_fall + FAB_OKAY_LAST))
        fail($sformatf("fab_rst_n %0d cycles into a read of %h: OKAY with %h at edge k+%0d",
                       delay, address, data, ahb_done_edge - edge_fall));
      if (error && ahb_done_edge <= edge_fall)
        fail($sformatf("fab_rst_n %0d cycles into a read of %h: ERROR before the reset", delay, address));
      repeat (6) @(posedge fab_clk);
      reg_check(address, expected, '1, "the next read after fab_rst_n in a read");
    end

    // transfers addressed at edges j+1, j+2 (ERROR) and j+3 (OKAY)
    for (int offset = 1; offset <= 3; offset++) begin
      fab_reset(4);
      repeat (offset - 1) @(posedge fab_clk);
      ahb_xfer(1'b0, R_ID, 32'h0, 3'd2, data, error);
      if (error != (offset < 3))
        fail($sformatf("read addressed at edge j+%0d after fab_rst_n ended with %s",
                       offset, error ? "ERROR" : "OKAY"));
      repeat (4) @(posedge fab_clk);
    end
    reg_check(R_ID, ID_VALUE, '1, "after the fabric resets");
  endtask

  // =========================================================================
  // Test: a reset at a random time
  // =========================================================================

  bit poll_on = 1'b0;

  // A reset that has not risen yet has its fall later than its last rise.
  function automatic bit near_reset(input real fall_ns, input real rise_ns);
    return ahb_done_ns >= fall_ns && (rise_ns < fall_ns || ahb_addr_ns <= rise_ns + 40.0);
  endfunction

  // ERROR is accepted only from a transfer that overlaps a reset.
  task automatic poller();
    logic [31:0] data;
    bit          error;
    while (poll_on) begin
      repeat (pick(4, 20, 400)) @(posedge core_clk);
      if (!poll_on) break;
      ahb_xfer(1'b0, R_ID, 32'h0, 3'd2, data, error);
      if (!error && data !== ID_VALUE) fail($sformatf("background read of ID returned %h", data));
      if (error && !near_reset(core_fall_ns, core_rise_ns) && !near_reset(fab_fall_ns, fab_rise_ns))
        fail("background read of ID ended with ERROR away from any reset");
    end
  endtask

  task automatic test_reset_random();
    int  kind, when, views;
    real phase;
    string names [4];
    names = '{"core", "fabric", "TAP", "all"};

    load_case(0, "iter1");
    config_case(0);
    tap_idle();
    tap_ir(IR_BYPASS);
    reg_write(R_IRQ_ENABLE, 32'h1F);
    det_stall     = pick(0, 0, 30);
    det_stall_max = pick(0, 1, 20);
    rep_stall     = pick(0, 0, 30);
    rep_stall_max = pick(0, 1, 20);
    out_bp        = pick(0, 0, 30);
    out_bp_max    = pick(0, 1, 40);
    kind   = pick(0, 0, 3);
    when   = pick(0, 500, 75000);
    phase  = 0.1 + 0.8 * real'(pick(0, 0, 1000)) / 1000.0;
    $display("NOTE %s reset after %0d core cycles; stalls %0d/%0d %0d/%0d, back-pressure %0d/%0d",
             names[kind], when, det_stall, det_stall_max, rep_stall, rep_stall_max, out_bp, out_bp_max);
    void'(push_view(0, 0));
    void'(push_view(0, 0));
    views = 2;
    deadline = core_cycle + 320000;
    poll_on = 1'b1;
    fork
      poller();
    join_none
    enable(0);
    cycles(when);

    case (kind)
      0: core_reset(core_min + pick(0, 0, 40), phase);
      1: fab_reset(4 + pick(0, 0, 8), phase);
      2: tap_reset(TRST_NS + real'(pick(0, 0, 30)));
      default: all_reset();
    endcase
    $display("NOTE reset at %0.3f ns; %0d views out, detector on view %0d beat %0d, output on beat %0d",
             $realtime, out_done, det_busy ? det_job.tag : -1, det_beat, out_beat);

    if (kind == 0 || kind == 3) begin
      access_after_reset("after the reset");
      check_reset_values("after the reset");
      write_regs(0);
      reg_write(R_IRQ_ENABLE, 32'h1F);
      void'(push_view(0, 0));
      views = out_done + 1;
      enable(0);
    end else
      access_after_reset("after the reset");
    if (kind >= 2) begin
      tap_idle();
      check_idcode("after tap_trst_n");
    end
    wait_out(views);
    poll_on = 1'b0;
    while (ahb_lock) @(posedge core_clk);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int seed;

    det_valid  = 1'b0;
    det_data   = '0;
    det_last   = 1'b0;
    det_kset   = 4'h0;
    rep_valid  = 1'b0;
    rep_data   = '0;
    rep_last   = 1'b0;
    out_ready  = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = 32'h0;
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_in    = 16'h0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    tap_trst_n = 1'b1;
    for (int i = 0; i < TAGS; i++) begin
      det_first[i] = -1;
      det_end[i]   = -1;
      out_first[i] = -1;
      out_end[i]   = -1;
    end
    forget_memories();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 5; i++) rng[i] = 32'h9E37_79B9 * 32'(seed + 1) ^ 32'(i * 32'h85EB_CA6B) | 32'h1;
    for (int i = 0; i < 5; i++) void'(rnd(i));
    $display("NOTE test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    power_up();
    deadline = core_cycle + 100000;

    case (test_name)
      "workload":     test_workload();
      "iter1":        test_case("iter1");
      "iter4":        test_case("iter4");
      "random":       test_case("random");
      "streams":      test_streams();
      "framing":      test_framing();
      "detlast":      test_detlast();
      "ecc":          test_ecc();
      "ahb":          test_ahb();
      "tap":          begin test_tap(); test_bist_traffic(); end
      "bist_traffic": test_bist_traffic();
      "resets":       test_resets();
      "reset_ahb":    test_reset_ahb();
      "reset_random": test_reset_random();
      default:        die({"unknown test ", test_name});
    endcase

    cycles(20);
    if (det_q.size() != 0 || rep_q.size() != 0 || out_q.size() != 0)
      fail("views still queued at the end of the test");
    finish_bench();
  end

endmodule
