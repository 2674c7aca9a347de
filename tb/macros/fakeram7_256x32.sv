// ===========================================================================
// fakeram7_256x32.sv : behavioural model of the 256 x 32 macro
// ===========================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] mem [256];

  // A write replaces the word and returns the old word on rd_out, as a read
  // of the same address would.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
