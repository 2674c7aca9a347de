// ===========================================================================
// scan_flush.sv : shift clock, flush patterns and chain checks
// ===========================================================================

`timescale 1ns/100fs

module scan_flush #(
  parameter int  CHAINS = 16,
  parameter real PERIOD = 5.0
) (
  output logic              test_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int PREFIX       = 16;
  localparam int PATTERN_TAIL = 16;
  localparam int LOCK_IN      = 64;

  string label;
  string expect_file;

  int    expected_length     [CHAINS];
  int    expected_inversions [CHAINS];
  int    longest;
  int    pattern_length;
  int    cycles;

  bit    stimulus [CHAINS][$];
  logic  response [CHAINS][$];

  // =========================================================================
  // Chain table
  // =========================================================================

  function automatic bit read_expectations();
    int    handle;
    int    index;
    int    length;
    int    inversions;
    int    seen;
    string line;

    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $display("SCAN FLUSH FAIL cannot open %s", expect_file);
      return 1'b0;
    end

    seen = 0;
    longest = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", index, length, inversions) != 3)
        continue;
      if (index < 0 || index >= CHAINS || length <= 0) begin
        $display("SCAN FLUSH FAIL bad row in %s: %s", expect_file, line);
        $fclose(handle);
        return 1'b0;
      end
      expected_length[index]     = length;
      expected_inversions[index] = inversions;
      if (length > longest)
        longest = length;
      seen++;
    end
    $fclose(handle);

    if (seen != CHAINS) begin
      $display("SCAN FLUSH FAIL %s holds %0d chains, expected %0d", expect_file, seen, CHAINS);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // =========================================================================
  // Patterns
  // =========================================================================

  // Every chain gets its own seed, so that a connection crossing between
  // two chains shows as a mismatch even where their lengths agree.
  function automatic void make_stimulus();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_0001 ^ (32'(chain) * 32'h9E37_79B9);
      if (lfsr == 0)
        lfsr = 32'h1;
      stimulus[chain].delete();
      for (int t = 0; t < cycles; t++) begin
        if (t < PREFIX) begin
          stimulus[chain].push_back((t % 4) >= 2);
        end else begin
          stimulus[chain].push_back(lfsr[0]);
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endfunction

  // =========================================================================
  // Shift
  // =========================================================================

  // The bench samples and drives in the middle of the low phase, where a
  // lockup latch is open and every flop has settled since the last edge.
  task automatic shift();
    test_clk = 1'b0;
    scan_in  = '0;
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus[chain][t];
      end
      #(PERIOD / 4.0);
      test_clk = 1'b1;
      #(PERIOD / 2.0);
      test_clk = 1'b0;
    end
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  // Smallest delay at which the whole rest of the response repeats the
  // stimulus, with one fixed inversion; -1 if there is none.
  function automatic int measure(int chain, output bit inverted);
    int limit;
    bit matched;
    limit = cycles - pattern_length;
    inverted = 1'b0;
    for (int delay = 0; delay <= limit; delay++) begin
      if ($isunknown(response[chain][delay]))
        continue;
      inverted = response[chain][delay] ^ stimulus[chain][0];
      matched = 1'b1;
      for (int t = delay; t < cycles; t++)
        if (response[chain][t] !== (stimulus[chain][t - delay] ^ inverted)) begin
          matched = 1'b0;
          break;
        end
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  function automatic int unknowns_after(int chain, int start);
    int count = 0;
    for (int t = start; t < cycles; t++)
      if ($isunknown(response[chain][t]))
        count++;
    return count;
  endfunction

  function automatic int first_mismatch(int chain, int delay, bit inverted);
    for (int t = delay; t < cycles; t++)
      if (response[chain][t] !== (stimulus[chain][t - delay] ^ inverted))
        return t;
    return -1;
  endfunction

  function automatic string parity(bit odd);
    return odd ? "odd " : "even";
  endfunction

  // =========================================================================
  // Run
  // =========================================================================

  int failures;

  initial begin
    int  measured;
    int  unknowns;
    int  mismatch;
    bit  inverted;
    bit  expected_odd;
    bit  good;

    $timeformat(-9, 3, " ns", 0);
    test_clk = 1'b0;
    scan_in  = '0;
    if (!$value$plusargs("label=%s", label))
      label = "chain";
    if (!$value$plusargs("chains=%s", expect_file)) begin
      $display("SCAN FLUSH FAIL no +chains= file");
      $fatal(1, "no chain table");
    end
    if (!read_expectations())
      $fatal(1, "chain table unusable");

    // Room for a chain somewhat longer than its table row
    pattern_length = PREFIX + longest + PATTERN_TAIL;
    cycles = pattern_length + longest + longest / 8 + LOCK_IN;
    $display("SCAN flush of %0d %ss: pattern %0d bits, %0d shift cycles at %.1f ns",
             CHAINS, label, pattern_length, cycles, PERIOD);

    make_stimulus();
    shift();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_odd = expected_inversions[chain][0];
      measured = measure(chain, inverted);
      unknowns = unknowns_after(chain, expected_length[chain]);
      good = measured == expected_length[chain] && inverted == expected_odd && unknowns == 0;
      if (measured >= 0)
        $display("SCAN %s %2d  length %5d  file %5d  inversions %s file %s  unknowns %0d  %s",
                 label, chain, measured, expected_length[chain], parity(inverted), parity(expected_odd),
                 unknowns, good ? "PASS" : "FAIL");
      else begin
        mismatch = first_mismatch(chain, expected_length[chain], expected_odd);
        $display("SCAN %s %2d  length  none  file %5d  inversions -    file %s  unknowns %0d  FAIL, first mismatch at cycle %0d",
                 label, chain, expected_length[chain], parity(expected_odd), unknowns, mismatch);
      end
      if (!good)
        failures++;
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d %ss", failures, CHAINS, label);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
