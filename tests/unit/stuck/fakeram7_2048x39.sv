// ===========================================================================
// fakeram7_2048x39.sv : macro model with switchable stuck and coupling faults
// ===========================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // stuck-at-0 on bit 38 of word 0x5A3 while stuck is set
  localparam logic [10:0] STUCK_ADDR = 11'h5A3;
  localparam int          STUCK_BIT  = 38;

  // While coupled is set, a write that takes bit 38 of word 0 from 1 to 0
  // also sets bit 38 of word 0x7FF.
  localparam logic [10:0] AGGRESSOR_ADDR = 11'h000;
  localparam logic [10:0] VICTIM_ADDR    = 11'h7FF;
  localparam int          COUPLED_BIT    = 38;

  logic        stuck   = 1'b0;
  logic        coupled = 1'b0;
  logic [38:0] mem [2048];
  logic [38:0] word;

  always_comb begin
    word = mem[addr_in];
    if (stuck && addr_in == STUCK_ADDR)
      word[STUCK_BIT] = 1'b0;
  end

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (coupled && we_in && addr_in == AGGRESSOR_ADDR &&
          mem[addr_in][COUPLED_BIT] && !wd_in[COUPLED_BIT])
        mem[VICTIM_ADDR][COUPLED_BIT] <= 1'b1;
      rd_out <= word;
    end

endmodule
