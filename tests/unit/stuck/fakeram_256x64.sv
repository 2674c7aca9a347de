// ===========================================================================
// fakeram_256x64.sv : macro model with one switchable stuck bit
// ===========================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // stuck-at-1 on bit 5 of word 0x37 while stuck is set
  localparam logic [7:0] STUCK_ADDR = 8'h37;
  localparam int         STUCK_BIT  = 5;

  logic        stuck = 1'b0;
  logic [63:0] mem [256];
  logic [63:0] word;

  always_comb begin
    word = mem[addr_in];
    if (stuck && addr_in == STUCK_ADDR)
      word[STUCK_BIT] = 1'b1;
  end

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= word;
    end

endmodule
