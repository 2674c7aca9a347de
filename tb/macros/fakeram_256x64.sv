// ===========================================================================
// fakeram_256x64.sv : behavioural model of the 256 x 64 macro
// ===========================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];

  // A write replaces the word and returns the old word on rd_out, as a read
  // of the same address would.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
