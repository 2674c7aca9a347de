// ===========================================================================
// reset_sync.sv : two-stage reset synchronizer
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // No scan bypass. Every reset behind the synchronizer is synchronous, so in
  // scan mode the chains load it like any other flop, and the reset pin has
  // no combinational path into the design in any mode.
  assign rst_n = stage2_q;

endmodule
