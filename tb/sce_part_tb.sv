// ===========================================================================
// sce_part_tb.sv : testbench of the convolution partition
// ===========================================================================

`timescale 1ns/1ps

module sce_part_tb;

  // =========================================================================
  // Sizes and limits
  // =========================================================================

  localparam int LANES        = 32;
  localparam int SAMPLES      = 4096;
  localparam int GROUP_CYCLES = 117;
  localparam int PASS_CYCLES  = (128 + LANES - 1) / LANES * 32 * GROUP_CYCLES;
  localparam int GRACE        = 4;
  localparam int BIST_MIN     = 10 * 256;
  localparam int BIST_MAX     = 20500;
  localparam int SILENCE      = 20000;
  localparam int MAX_ERR      = 10;
  localparam int TRICKLE_MIN  = 4;
  localparam int TRICKLE_MAX  = 9;
  localparam int DELAY_MIN    = 4;
  localparam int DELAY_MAX    = 17;
  localparam int STALL_LAG    = 3;

  // =========================================================================
  // Partition
  // =========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [1:0]  grp_id     = 2'd0;
  logic        cmd_start  = 1'b0;
  logic [3:0]  cmd_kset   = 4'd0;
  logic [2:0]  cmd_passes = 3'd0;
  logic        cmd_flush  = 1'b0;
  logic        img_valid  = 1'b0;
  logic        img_init   = 1'b0;
  logic [11:0] img_index  = 12'd0;
  logic [14:0] img_weight = 15'd0;
  logic [1:0]  img_group  = 2'd0;
  logic        krn_valid  = 1'b0;
  logic        krn_write  = 1'b0;
  logic [9:0]  krn_addr   = 10'd0;
  logic [31:0] krn_wdata  = 32'd0;
  logic        bist_start = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [15:0] scan_in    = 16'd0;

  wire         sts_busy;
  wire         sts_stall;
  wire         res_valid;
  wire [11:0]  res_index;
  wire [39:0]  res_data;
  wire         krn_rvalid;
  wire [31:0]  krn_rdata;
  wire         bist_busy;
  wire         bist_done;
  wire [4:0]   bist_fail;
  wire [15:0]  scan_out;

  sce_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .grp_id     (grp_id),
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
  // Clock
  // =========================================================================

  real period_ns = 0.675;

  initial begin : clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.675;
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0)  core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // =========================================================================
  // Random numbers
  // =========================================================================

  // A private generator keeps the runs the same in every simulator and
  // whatever seed the simulator gives $urandom.
  logic [31:0] rng = 32'h2545_f491;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(random32() % 32'(hi - lo + 1));
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  // The top bit of each entry stays set where no line was read.
  logic [17:0]  init_mem   [SAMPLES];
  logic [128:0] kernel_mem [1024];
  logic [32:0]  param_mem  [3];
  logic [40:0]  result_mem [4 * SAMPLES];

  int model_grp;
  int model_kset;
  int model_passes;

  // =========================================================================
  // Run state
  // =========================================================================

  string       test;
  int          seed         = 1;
  int          cycle        = 0;
  int          errors       = 0;
  int          check_from   = 1 << 30;
  int          max_cycles   = 3000000;
  int          run_start    = 0;

  // view under way
  int          view_passes  = 1;
  int          view_latency = 17;
  logic        view_run     = 1'b0;
  int          res_count    = 0;
  int          res_total    = 0;
  int          start_cycle  = -1;
  int          idle_from    = 1 << 30;
  int          last_event   = 0;
  int          last_result  = 0;
  int          first_init   = 0;
  int          last_update  = 0;
  int          pass_first    [4];
  realtime     pass_first_ns [4];

  // stimulus
  logic        idle_noise   = 1'b1;
  logic        scan_test    = 1'b0;
  logic [1:0]  grp_mask     = 2'd0;
  logic        scramble     = 1'b0;
  logic        stall_ok     = 1'b0;
  logic        stall_seen   = 1'b0;
  int          stall_cycles = 0;
  logic        spread       = 1'b0;

  // flush, reset and BIST
  logic        flush_req    = 1'b0;
  logic        reset_req    = 1'b1;
  logic        bist_req     = 1'b0;
  logic        held_last    = 1'b1;
  int          abort_cycle  = 0;
  logic        bist_expect  = 1'b0;
  logic        done_hold    = 1'b0;

  // =========================================================================
  // Top model: input registers
  // =========================================================================

  typedef struct packed {
    logic [11:0] index;
    logic [14:0] weight;
    logic [1:0]  group;
  } sample_t;

  typedef struct packed {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [1:0]  gap;
  } krn_op_t;

  // initial weights
  sample_t      init_queue [$];
  int           init_gap     = 0;
  int           init_wait    = 0;
  int           init_sent    = 0;
  int           edge_hold    = 0;
  int           trickle_from = 1 << 30;
  int           init_done    = 1 << 30;

  // view start
  logic         start_armed  = 1'b0;
  int           start_at     = 640;
  logic [3:0]   start_kset   = 4'd0;
  logic [2:0]   start_passes = 3'd1;

  // pass updates, slot by cycle
  logic         upd_valid  [64];
  sample_t      upd_sample [64];
  int           pending      = 0;
  int           upd_due      = 0;

  // kernel window and its mirror
  krn_op_t      krn_queue [$];
  int           krn_wait     = 0;
  logic [127:0] krn_store [256];
  logic         krn_known [256];
  logic [95:0]  krn_stage    = '0;
  logic [2:0]   stage_known  = 3'b000;
  logic         exp_rvalid [8];
  logic         exp_rknown [8];
  logic [31:0]  exp_rdata  [8];

  initial begin
    for (int i = 0; i < 64; i++) upd_valid[i] = 1'b0;
    for (int i = 0; i < 256; i++) krn_known[i] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      exp_rvalid[i] = 1'b0;
      exp_rknown[i] = 1'b0;
      exp_rdata[i]  = '0;
    end
  end

  always @(posedge core_clk) begin : top_model
    krn_op_t op;
    sample_t s;
    int      slot;

    cycle = cycle + 1;
    slot  = cycle % 64;

    core_rst_n <= !reset_req;
    cmd_flush  <= flush_req && !reset_req;
    bist_start <= bist_req && !reset_req;
    bist_req    = 1'b0;

    cmd_start <= 1'b0;
    img_valid <= 1'b0;
    krn_valid <= 1'b0;
    if (idle_noise) begin
      cmd_kset   <= 4'(random32());
      cmd_passes <= 3'(random32());
      img_init   <= 1'(random32());
      img_index  <= 12'(random32());
      img_weight <= 15'(random32());
      img_group  <= 2'(random32());
      krn_write  <= 1'(random32());
      krn_addr   <= 10'(random32());
      krn_wdata  <= random32();
    end

    // scan mode, functional inputs idle
    scan_mode <= scan_test;
    scan_en   <= scan_test && random32() % 2 == 0;
    scan_in   <= scan_test ? 16'(random32()) : 16'd0;

    if (reset_req || flush_req) begin
      // the top's own pipeline is cleared with the partition
      init_queue.delete();
      krn_queue.delete();
      for (int i = 0; i < 64; i++) upd_valid[i] = 1'b0;
      pending     = 0;
      start_armed = 1'b0;
      init_wait   = 0;
      krn_wait    = 0;
      if (reset_req) stage_known = 3'b000;
    end else begin

      // pass updates
      if (upd_valid[slot]) begin
        s = upd_sample[slot];
        upd_valid[slot] = 1'b0;
        pending = pending - 1;
        last_update = cycle;
        img_valid  <= 1'b1;
        img_init   <= 1'b0;
        img_index  <= s.index;
        img_weight <= s.weight;
        img_group  <= s.group;

        // Trickled weights count their gap in every cycle, so that updates
        // delay them but do not slow their rate.
        if (init_sent >= trickle_from && init_wait > 0) init_wait = init_wait - 1;

      // initial weights in the free cycles
      end else if (init_queue.size() > 0 && init_wait == 0) begin
        s = init_queue.pop_front();
        if (init_sent == 0) first_init = cycle;
        init_sent  = init_sent + 1;
        if (init_sent == SAMPLES) init_done = cycle;
        if (init_sent >= trickle_from) init_wait = pick(TRICKLE_MIN, TRICKLE_MAX);
        else                           init_wait = init_gap > 0 ? pick(0, init_gap) : 0;
        if (s.index[6:0] == 7'd125) init_wait = init_wait + edge_hold;
        img_valid  <= 1'b1;
        img_init   <= 1'b1;
        img_index  <= s.index;
        img_weight <= s.weight;
        img_group  <= s.group;
      end else if (init_wait > 0) begin
        init_wait = init_wait - 1;
      end

      // view start
      if (start_armed && init_sent >= start_at) begin
        cmd_start   <= 1'b1;
        cmd_kset    <= start_kset;
        cmd_passes  <= start_passes;
        start_armed = 1'b0;
        start_cycle = cycle;
      end

      // kernel window
      if (krn_queue.size() > 0 && krn_wait == 0) begin
        op = krn_queue.pop_front();
        krn_wait = int'(op.gap);
        krn_valid <= 1'b1;
        krn_write <= op.write;
        krn_addr  <= op.addr;
        if (op.write) begin
          krn_wdata <= op.data;
          if (op.addr[1:0] == 2'd3) begin
            krn_store[op.addr[9:2]] = {op.data, krn_stage};
            krn_known[op.addr[9:2]] = &stage_known;
          end else begin
            krn_stage[32 * op.addr[1:0] +: 32] = op.data;
            stage_known[op.addr[1:0]] = 1'b1;
          end
        end else begin
          exp_rvalid[(cycle + 3) % 8] = 1'b1;
          exp_rknown[(cycle + 3) % 8] = krn_known[op.addr[9:2]];
          exp_rdata[(cycle + 3) % 8]  = krn_store[op.addr[9:2]][32 * op.addr[1:0] +: 32];
        end
      end else if (krn_wait > 0) begin
        krn_wait = krn_wait - 1;
      end
    end
  end

  // =========================================================================
  // Top model: output registers and checks
  // =========================================================================

  task automatic error(string what);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, what);
    if (errors >= MAX_ERR) finish();
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle - run_start);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $fatal(1, "sce_part_tb stopped");
    end
  endtask

  function automatic sample_t update_of(logic [39:0] r);
    sample_t     s;
    logic [39:0] shifted;
    logic [1:0]  g;
    shifted = 40'($signed(r) >>> 12);
    g = shifted[1:0];
    if (shifted[39])                   s.weight = 15'd0;
    else if (shifted > 40'd32767)      s.weight = 15'd32767;
    else                               s.weight = shifted[14:0];
    if (scramble && int'(g) != model_grp) s.weight = 15'(random32());
    s.group = g ^ grp_mask;
    return s;
  endfunction

  // Last initial weight that a first-pass result depends on. The kernel
  // reaches four rows down and six columns right of the sample.
  function automatic int last_input(int n);
    int row;
    int column;
    row    = n / 128 + 4 > 31 ? 31 : n / 128 + 4;
    column = n % 128 + 6 > 127 ? 127 : n % 128 + 6;
    return 128 * row + column;
  endfunction

  always @(negedge core_clk) begin : monitor
    logic    held;
    logic    quiet;
    sample_t s;
    int      n;
    int      pass;
    int      slot;
    int      delay;

    held = (core_rst_n == 1'b0) || (cmd_flush == 1'b1);
    if (held && !held_last) begin
      abort_cycle = cycle;
      if (view_run) $display("view aborted at cycle %0d after %0d results", cycle, res_count);
      view_run  = 1'b0;
      idle_from = cycle + GRACE;
      for (int i = 0; i < 8; i++) exp_rvalid[i] = 1'b0;
    end
    held_last = held;
    quiet = cycle < abort_cycle + GRACE || cycle < check_from || scan_test;

    if (start_cycle == cycle) begin
      view_run   = 1'b1;
      res_count  = 0;
      last_event = cycle;
    end

    if (!quiet) begin

      // control outputs known
      if ($isunknown({res_valid, sts_busy, sts_stall, krn_rvalid, bist_busy, bist_done, bist_fail}))
        error($sformatf("unknown control output: res_valid %b sts_busy %b sts_stall %b krn_rvalid %b bist %b%b %b",
                        res_valid, sts_busy, sts_stall, krn_rvalid, bist_busy, bist_done, bist_fail));

      // busy
      if (view_run && cycle >= start_cycle + 2 && res_count < res_total - 1 && sts_busy !== 1'b1)
        error("sts_busy low during a view");
      if (!view_run && cycle >= idle_from && sts_busy !== 1'b0)
        error("sts_busy high with no view under way");

      // interlock
      if (sts_stall === 1'b1) begin
        stall_seen   = 1'b1;
        stall_cycles = stall_cycles + 1;

        // Where stalls are allowed, the partition takes three cycles to write
        // the last initial weight and release the interlock. After that no
        // row load may be held.
        if (!stall_ok)
          error("center-row interlock stalled");
        else if (cycle > init_done + STALL_LAG)
          error($sformatf("sts_stall high %0d cycles after the last initial weight", cycle - init_done));
      end

      // results
      if (res_valid === 1'b1) begin
        if (!view_run) error($sformatf("result %0d outside a view", res_index));
        else begin
          n    = res_count % SAMPLES;
          pass = res_count / SAMPLES;
          if (n == 0) begin
            pass_first[pass]    = cycle;
            pass_first_ns[pass] = $realtime;
          end
          if (pass == 0 && init_sent <= last_input(n))
            error($sformatf("pass 1 result %0d left with %0d initial weights sent, before weight %0d",
                            n, init_sent, last_input(n)));

          // passes beyond the case file are checked by index only
          if (pass < model_passes) begin
            if (res_index !== 12'(n) || res_data !== result_mem[res_count][39:0])
              error($sformatf("pass %0d result %0d: got index %0d data %h, expected %h",
                              pass + 1, n, res_index, res_data, result_mem[res_count][39:0]));
            s = update_of(result_mem[res_count][39:0]);
          end else begin
            if (res_index !== 12'(n) || $isunknown(res_data))
              error($sformatf("pass %0d result %0d: got index %0d data %h", pass + 1, n, res_index, res_data));
            s = update_of(res_data);
          end
          s.index = 12'(n);

          // A drawn delay is raised where needed to keep the updates in
          // raster order, one a cycle.
          if (spread) begin
            delay   = pick(DELAY_MIN, DELAY_MAX);
            upd_due = cycle + delay > upd_due ? cycle + delay : upd_due + 1;
          end else
            upd_due = cycle + view_latency - 3;
          slot = upd_due % 64;
          if (upd_valid[slot]) error("bench update slot taken twice");
          upd_valid[slot]  = 1'b1;
          upd_sample[slot] = s;
          pending     = pending + 1;
          res_count   = res_count + 1;
          last_event  = cycle;
          last_result = cycle;
          if (res_count == res_total) begin
            view_run  = 1'b0;
            idle_from = cycle + 2;
          end
        end
      end

      // kernel reads
      if (krn_rvalid !== exp_rvalid[cycle % 8])
        error($sformatf("krn_rvalid %b, expected %b", krn_rvalid, exp_rvalid[cycle % 8]));
      else if (exp_rvalid[cycle % 8] && exp_rknown[cycle % 8] && krn_rdata !== exp_rdata[cycle % 8])
        error($sformatf("kernel read %h, expected %h", krn_rdata, exp_rdata[cycle % 8]));

      // BIST
      if (!bist_expect && bist_busy !== 1'b0) error("bist_busy high with no BIST run");
      if (done_hold && bist_done !== 1'b1) error("bist_done fell before the next start");

      if (view_run && cycle - last_event > SILENCE) begin
        error($sformatf("no result for %0d cycles after %0d results", SILENCE, res_count));
        finish();
      end
    end
    exp_rvalid[cycle % 8] = 1'b0;

    if (cycle > max_cycles) begin
      error("watchdog");
      finish();
    end
  end

  // =========================================================================
  // Sequencer
  // =========================================================================

  // The sequencer acts 1 ps after the falling edge, so that it always reads
  // what the monitor wrote at that edge.
  task automatic step(int n = 1);
    repeat (n) begin
      @(negedge core_clk);
      #0.001;
    end
  endtask

  task automatic kernel_write(int word, int part, logic [31:0] data, int gap = 0);
    krn_queue.push_back({1'b1, 8'(word), 2'(part), data, 2'(gap)});
  endtask

  task automatic kernel_read(int word, int part, int gap = 0);
    krn_queue.push_back({1'b0, 8'(word), 2'(part), 32'd0, 2'(gap)});
  endtask

  task automatic kernel_drain();
    while (krn_queue.size() > 0) step();
    step(6);
  endtask

  task automatic load_kernels();
    for (int w = 0; w < 256; w++)
      for (int p = 0; p < 4; p++)
        kernel_write(w, p, kernel_mem[256 * model_grp + w][32 * p +: 32]);
    kernel_drain();
  endtask

  task automatic read_kernels(int first, int words, int gap_max);
    for (int w = first; w < first + words; w++)
      for (int p = 0; p < 4; p++)
        kernel_read(w, p, gap_max > 0 ? pick(0, gap_max) : 0);
    kernel_drain();
  endtask

  task automatic begin_view(int passes, int kset, int latency, int start_after = 640,
                            int gap = 0, int early = 0);
    sample_t s;
    view_passes  = passes;
    view_latency = latency;
    res_total    = passes * SAMPLES;
    init_sent    = 0;
    init_done    = 1 << 30;
    init_gap     = gap;
    start_kset   = 4'(kset);
    start_passes = 3'(passes);
    start_at     = start_after;
    start_armed  = 1'b1;
    $display("view at cycle %0d: passes %0d, kernel set %0d, latency %s, start after %0d weights%s",
             cycle, passes, kset,
             spread ? $sformatf("%0d to %0d", DELAY_MIN + 3, DELAY_MAX + 3) : $sformatf("%0d", latency),
             start_after, early > 0 ? $sformatf(", %0d cycles early", early) : "");
    if (early > 0) step(early);
    for (int n = 0; n < SAMPLES; n++) begin
      s.index  = 12'(n);
      s.weight = init_mem[n][14:0];
      s.group  = init_mem[n][16:15];
      if (scramble && int'(s.group) != model_grp) s.weight = 15'(random32());
      s.group  = s.group ^ grp_mask;
      init_queue.push_back(s);
    end
  endtask

  task automatic finish_view(int budget = 150000);
    int deadline;
    deadline = cycle + budget;
    while (start_armed || view_run || pending != 0 || init_queue.size() != 0) begin
      step();
      if (cycle > deadline) begin
        error($sformatf("view not finished after %0d cycles, %0d results", budget, res_count));
        finish();
      end
    end
  endtask

  task automatic run_view(int passes, int kset, int latency);
    begin_view(passes, kset, latency);
    finish_view();
  endtask

  // Holds flush or reset for a number of cycles, at a result count or at a
  // cycle count after the view's start, whichever is given, and after a
  // further delay.
  task automatic abort_view(bit by_reset, int at_result, int at_cycle, int hold, int delay = 0);
    while (start_armed || (at_result >= 0 && res_count < at_result && view_run) ||
           (at_cycle >= 0 && cycle < start_cycle + at_cycle))
      step();
    step(delay);
    $display("%s for %0d cycles at cycle %0d, %0d results", by_reset ? "reset" : "flush", hold, cycle, res_count);
    if (by_reset) reset_req = 1'b1;
    else          flush_req = 1'b1;
    step(hold);
    reset_req = 1'b0;
    flush_req = 1'b0;
  endtask

  task automatic run_bist();
    int begin_cycle;
    int limit;
    $display("BIST at cycle %0d", cycle);
    bist_expect = 1'b1;
    done_hold   = 1'b0;
    if (!flush_req) begin
      flush_req = 1'b1;
      step(2);
    end
    bist_req = 1'b1;
    step();
    begin_cycle = cycle;
    step(3);
    if (bist_busy !== 1'b1) error("bist_busy not high three cycles after bist_start");
    if (bist_done !== 1'b0) error("bist_done not cleared by bist_start");
    limit = begin_cycle + BIST_MAX;
    while (bist_done !== 1'b1 && cycle < limit) begin
      if (bist_busy !== 1'b1) error("bist_busy fell before bist_done");
      step();
    end
    if (bist_done !== 1'b1) begin
      error($sformatf("BIST not done after %0d cycles", BIST_MAX));
      finish();
    end
    $display("FIGURE bist_cycles %0d", cycle - begin_cycle);

    // March C- makes ten accesses a word and a single-port macro takes one
    // a cycle, so a shorter run has skipped part of the march.
    if (cycle - begin_cycle < BIST_MIN)
      error($sformatf("BIST done after %0d cycles, below %0d", cycle - begin_cycle, BIST_MIN));
    if (bist_busy !== 1'b0) error("bist_busy high with bist_done");
    if (bist_fail !== 5'b00000) error($sformatf("bist_fail %b", bist_fail));
    bist_expect = 1'b0;
    done_hold   = 1'b1;
    step(8);
    flush_req = 1'b0;
    step(2);

    // March C- ends on a read of zeros
    for (int w = 0; w < 256; w++) begin
      krn_store[w] = '0;
      krn_known[w] = 1'b1;
    end
  endtask

  task automatic report_workload();
    int p0;
    int p1;
    int measured;
    p0 = view_passes >= 3 ? 1 : 0;
    p1 = p0 + 1;
    if (view_passes >= 2) begin
      measured = pass_first[p1] - pass_first[p0];
      $display("FIGURE peak_start_ns %0.3f", pass_first_ns[p0]);
      $display("FIGURE peak_end_ns %0.3f", pass_first_ns[p1]);
      $display("FIGURE pass_cycles %0d", measured);
      if (measured != PASS_CYCLES)
        error($sformatf("pass took %0d cycles, expected %0d", measured, PASS_CYCLES));
    end else begin
      $display("FIGURE peak_start_ns %0.3f", pass_first_ns[0]);
      $display("FIGURE peak_end_ns %0.3f", $realtime);
      $display("FIGURE pass_cycles %0d", last_result - start_cycle + 1);
    end
    $display("FIGURE view_cycles %0d", last_update - first_init + 1);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  initial begin : sequencer
    string        cases;
    string        dir;
    int           latency;
    int           other_set;
    int           word;
    int           part;
    int           gap;
    int           at_result;
    int           at_cycle;
    int           delay;
    int           groups;
    int           column;
    int           passes;
    bit           by_reset;
    logic [127:0] value;
    logic [127:0] noise;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ 32'(seed * 32'h9e37_79b9);
    if (rng == 0) rng = 32'h1;

    // case files
    for (int i = 0; i < SAMPLES; i++) init_mem[i] = {1'b1, 17'd0};
    for (int i = 0; i < 1024; i++) kernel_mem[i] = {1'b1, 128'd0};
    for (int i = 0; i < 3; i++) param_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < 4 * SAMPLES; i++) result_mem[i] = {1'b1, 40'd0};
    dir = $sformatf("%s/part_pass_L%0d", cases, LANES);
    $readmemh({dir, "/init.hex"}, init_mem);
    $readmemh({dir, "/kernels.hex"}, kernel_mem);
    $readmemh({dir, "/params.hex"}, param_mem);
    $readmemh({dir, "/results.hex"}, result_mem);
    model_grp    = int'(param_mem[0][31:0]);
    model_kset   = int'(param_mem[1][31:0]);
    model_passes = int'(param_mem[2][31:0]);
    if (param_mem[2][32] || model_grp > 3 || model_kset > 15 || model_passes < 1 || model_passes > 4)
      $fatal(1, "BENCH FAIL: %s/params.hex missing or out of range", dir);
    if (init_mem[SAMPLES - 1][17] || kernel_mem[1023][128] || result_mem[model_passes * SAMPLES - 1][40] ||
        (model_passes < 4 && !result_mem[model_passes * SAMPLES][40]))
      $fatal(1, "BENCH FAIL: case files in %s missing or of the wrong length", dir);
    $display("sce_part_tb: test %s, seed %0d, LANES %0d, cases %s, group %0d, kernel set %0d, passes %0d",
             test, seed, LANES, dir, model_grp, model_kset, model_passes);

    // group of this partition
    if (test == "group") begin
      grp_mask = 2'(1 + seed % 3);
      scramble = 1'b1;
    end
    grp_id = 2'(model_grp) ^ grp_mask;

    // reset, then load the kernels from the first cycle on
    reset_req = 1'b1;
    step(20);
    reset_req  = 1'b0;
    run_start  = cycle;
    check_from = cycle + 1 + GRACE;
    idle_from  = check_from;
    load_kernels();

    case (test)

      // -------------------------------------------------------------------
      // Views back to back, updates at the top's latency
      // -------------------------------------------------------------------
      "workload": begin
        max_cycles = 300000 + 4 * model_passes * PASS_CYCLES;
        idle_noise = 1'b0;
        latency = 17 + int'(grp_id[0]);
        for (int v = 0; v < 3; v++) begin
          begin_view(model_passes, model_kset, latency);
          finish_view();
          if (v == 0) report_workload();
        end
      end

      // -------------------------------------------------------------------
      // Kernel window, then a view from a copied kernel set
      // -------------------------------------------------------------------
      "kernel": begin
        max_cycles = 100000 + 2 * PASS_CYCLES;
        read_kernels(0, 256, 0);
        for (int i = 0; i < 3000; i++) begin
          word = pick(0, 255);
          part = pick(0, 3);
          gap  = pick(0, 7);
          gap  = gap > 3 ? 0 : gap;
          if (random32() % 8 < 5) begin
            if (word / 16 == model_kset) word = word ^ 16;
            kernel_write(word, part, random32(), gap);
          end else
            kernel_read(word, part, gap);
        end
        kernel_drain();
        read_kernels(0, 256, 2);

        // unused taps 117 to 127 carry noise
        other_set = model_kset ^ (1 + seed % 15);
        for (int q = 0; q < 16; q++) begin
          value = kernel_mem[256 * model_grp + 16 * model_kset + q][127:0];
          for (int p = 0; p < 4; p++) noise[32 * p +: 32] = random32();
          if (q == 14) value[127:80] = noise[47:0];
          if (q == 15) value = noise;
          for (int p = 0; p < 4; p++) kernel_write(16 * other_set + q, p, value[32 * p +: 32]);
          for (int p = 0; p < 4; p++) kernel_write(16 * model_kset + q, p, random32());
        end
        kernel_drain();
        read_kernels(16 * other_set, 16, 0);
        run_view(1, other_set, 18 - model_grp % 2);
      end

      // -------------------------------------------------------------------
      // Group filter: grp_id moved, foreign weights replaced by noise
      // -------------------------------------------------------------------
      "group": begin
        max_cycles = 100000 + 2 * model_passes * PASS_CYCLES;
        $display("grp_id %0d, groups sent XOR %0d", grp_id, grp_mask);
        begin_view(model_passes, model_kset, 17 + int'(grp_id[0]), SAMPLES);
        finish_view();
      end

      // -------------------------------------------------------------------
      // Start before any initial weight, weights slower than the pass
      // -------------------------------------------------------------------
      "interlock": begin
        max_cycles = 200000 + 5 * PASS_CYCLES;
        stall_ok = 1'b1;

        // The start of the second view comes ahead of its weights, and the
        // last two weights of every row come late.
        run_view(1, model_kset, 17);
        edge_hold = 200;
        begin_view(model_passes > 1 ? 2 : 1, model_kset, 20, 0, 15, 150);
        finish_view(100000 + 2 * PASS_CYCLES);
        if (!stall_seen) error("sts_stall never rose with the initial weights behind the pass");
      end

      // -------------------------------------------------------------------
      // Update latency, fixed or drawn for each view
      // -------------------------------------------------------------------
      "latency": begin
        max_cycles = 100000 + (2 * model_passes + 5) * PASS_CYCLES;
        if ($value$plusargs("latency=%d", latency)) begin
          if (latency < 4 || latency > 20) $fatal(1, "BENCH FAIL: latency %0d outside 4 to 20", latency);
          run_view(model_passes, model_kset, latency);
        end else begin
          latency = pick(4, 20);
          run_view(model_passes, model_kset, latency);
          latency = pick(4, 20);
          begin_view(4, model_kset, latency, pick(640, SAMPLES));
          finish_view();
          latency = pick(4, 20);
          run_view(1, model_kset, latency);
          run_view(model_passes, model_kset, 20);
        end
      end

      // -------------------------------------------------------------------
      // Rows 0 to 4 before the start, the rest trickled in
      // -------------------------------------------------------------------
      "trickle": begin
        max_cycles   = 100000 + 3 * (TRICKLE_MAX + 1) * SAMPLES + 3 * PASS_CYCLES;
        stall_ok     = 1'b1;
        spread       = 1'b1;
        trickle_from = 640;
        for (int v = 0; v < 3; v++) begin
          passes = 1 + (v + seed) % 3;
          begin_view(passes, model_kset, DELAY_MAX + 3);

          // The start goes out in the cycle after the last weight of row 4.
          start_armed = 1'b0;
          while (init_sent < 640) step();
          start_armed  = 1'b1;
          stall_seen   = 1'b0;
          stall_cycles = 0;
          finish_view();
          $display("view stalled for %0d cycles", stall_cycles);
          if (!stall_seen) error($sformatf("sts_stall never rose in view %0d with the weights trickled in", v));
        end
      end

      // -------------------------------------------------------------------
      // Flush or reset in mid-pass, then an exact view
      // -------------------------------------------------------------------
      "flush", "reset": begin
        max_cycles = 100000 + 3 * model_passes * PASS_CYCLES;
        by_reset = test == "reset";
        at_result = -1;
        at_cycle  = -1;
        delay     = 0;
        if (seed % 2 == 1) at_result = pick((model_passes - 1) * SAMPLES, model_passes * SAMPLES - 1);
        else               at_cycle  = pick(50, 2000);

        // The one-cycle flush lands a few cycles ahead of the results of a
        // group, while they are on their way to the result bank.
        if (!by_reset && seed % 2 == 1) begin
          groups = (128 + LANES - 1) / LANES;
          column = at_result % 128 / LANES;
          if (at_result % SAMPLES / 128 == 31 && column == groups - 1) column = groups - 2;
          at_result = at_result / 128 * 128 + column * LANES + 1;
          delay     = GROUP_CYCLES - pick(4, 7);
        end
        begin_view(model_passes, model_kset, pick(17, 20));
        abort_view(by_reset, at_result, at_cycle, by_reset ? pick(16, 24) : (seed % 2 == 1 ? 1 : pick(2, 24)), delay);

        // first access in the first cycle after the release
        if (by_reset || seed % 2 == 1) begin
          word = 16 * model_kset + pick(0, 14);
          kernel_read(word, pick(0, 3));
          begin_view(model_passes, model_kset, pick(17, 20));
          finish_view();
        end else begin
          step(pick(1, 100));
          read_kernels(16 * model_kset, 16, 1);
          run_view(model_passes, model_kset, pick(17, 20));
        end
      end

      // -------------------------------------------------------------------
      // BIST when idle and during a view
      // -------------------------------------------------------------------
      "bist": begin
        max_cycles = 100000 + 2 * PASS_CYCLES + 2 * BIST_MAX;
        run_bist();
        read_kernels(0, 256, 0);
        load_kernels();
        begin_view(model_passes, model_kset, 17);
        while (res_count < 1000 && view_run || start_armed) step();
        flush_req = 1'b1;
        run_bist();
        load_kernels();
        run_view(1, model_kset, 18);
      end

      // -------------------------------------------------------------------
      // Scan mode, then reset and one pass with the kernels kept
      // -------------------------------------------------------------------
      "scan": begin
        max_cycles = 100000 + 2 * PASS_CYCLES;
        scan_test = 1'b1;
        step(2000);
        scan_test = 1'b0;
        reset_req = 1'b1;
        step(20);
        reset_req = 1'b0;
        read_kernels(0, 256, 0);
        run_view(1, model_kset, 17);
      end

      default: $fatal(1, "BENCH FAIL: unknown test %s", test);
    endcase

    step(8);
    finish();
  end

endmodule
