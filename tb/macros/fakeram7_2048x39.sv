// ===========================================================================
// fakeram7_2048x39.sv : behavioural model of the 2048 x 39 macro
// ===========================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0]  addr_in,
  input  logic         we_in,
  input  logic [38:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [38:0] mem [2048];

  // A write replaces the word and returns the old word on rd_out, as a read
  // of the same address would.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
