// ===========================================================================
// sce_mbist.sv : March C- memory BIST controller
// ===========================================================================

module sce_mbist #(
  parameter int               MACROS = 5,
  parameter int               AW     = 8,
  parameter logic [MACROS-1:0] SHORT = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic              bist_sel,
  output logic [MACROS-1:0] bist_ce,
  output logic              bist_we,
  output logic [AW-1:0]     bist_addr,
  output logic              bist_data,
  output logic              bist_expect,
  input  logic [MACROS-1:0] bist_mismatch
);

  // March elements, one-hot
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  // The data bit is set in elements 1, 3 and 5. Writes store it and reads
  // expect its complement.

  logic          run;
  logic [5:0]    elem;
  logic          phase;
  logic [AW-1:0] addr;

  logic          run_next;
  logic [5:0]    elem_next;
  logic          phase_next;
  logic [AW-1:0] addr_next;

  logic          two_ops;
  logic          down;
  logic          turn;
  logic          elem_end;
  logic [AW-1:0] addr_up;
  logic [AW-1:0] addr_down;
  logic [AW-1:0] addr_step;

  logic          ce_all_q;
  logic          ce_short;
  logic          we_q;
  logic          data_q;

  logic          check_d1, check_d2;
  logic          short_d1, short_d2;
  logic          expect_d1, expect_d2;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  assign two_ops   = !elem[0] && !elem[5];
  assign down      = elem[3] || elem[4];
  assign turn      = elem[2] || elem[4];
  assign elem_end  = down ? (addr == '0) : (addr == '1);
  // Both neighbours are formed in parallel so the direction only selects.
  assign addr_up   = addr + 1'b1;
  assign addr_down = addr - 1'b1;
  assign addr_step = down ? addr_down : addr_up;

  // The address holds where the direction turns (elements 2 to 3 and 4 to 5)
  // and wraps everywhere else.
  always_comb begin
    run_next   = run;
    elem_next  = elem;
    phase_next = phase;
    addr_next  = addr;
    if (start) begin
      run_next   = 1'b1;
      elem_next  = 6'b000001;
      phase_next = 1'b0;
      addr_next  = '0;
    end else if (run) begin
      if (two_ops && !phase) begin
        phase_next = 1'b1;
      end else begin
        phase_next = 1'b0;
        if (!elem_end) begin
          addr_next = addr_step;
        end else if (elem[5]) begin
          run_next = 1'b0;
        end else begin
          elem_next = {elem[4:0], 1'b0};
          if (!turn)
            addr_next = addr_step;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      run <= 1'b0;
    else
      run <= run_next;
    elem  <= elem_next;
    phase <= phase_next;
    addr  <= addr_next;
  end

  // ---------------------------------------------------------------------------
  // Memory port, registered
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    ce_all_q <= run_next;
    we_q     <= elem_next[0] || phase_next;
    data_q   <= elem_next[1] || elem_next[3] || elem_next[5];
  end

  // The short macros see only the lower 256 words. Their enable is decoded
  // from the address register, because decoding it from the next address
  // lengthens the sequencer's slowest path.
  generate
    if (AW > 8) begin : g_short
      assign ce_short = ce_all_q && addr[AW-1:8] == '0;
    end else begin : g_no_short
      assign ce_short = ce_all_q;
    end
  endgenerate

  for (genvar i = 0; i < MACROS; i++) begin : g_ce
    assign bist_ce[i] = SHORT[i] ? ce_short : ce_all_q;
  end

  assign bist_sel  = busy;
  assign bist_we   = we_q;
  assign bist_addr = addr;
  assign bist_data = data_q;

  // ---------------------------------------------------------------------------
  // Compare, two cycles after the read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
    end else begin
      check_d1 <= ce_all_q && !we_q;
      check_d2 <= check_d1;
    end
    short_d1  <= ce_short && !we_q;
    short_d2  <= short_d1;
    expect_d1 <= !data_q;
    expect_d2 <= expect_d1;
  end

  assign bist_expect = expect_d2;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The last operation is a read, so the run ends when neither the sequencer
  // nor the first compare stage has work left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      busy <= run || check_d1;
      if (busy && !run && !check_d1)
        done <= 1'b1;
      for (int i = 0; i < MACROS; i++)
        if (check_d2 && (short_d2 || !SHORT[i]) && bist_mismatch[i])
          fail[i] <= 1'b1;
    end
  end

endmodule
