// ===========================================================================
// reset_sync.sv : synchronous reset synchronizer with scan bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // scan bypass
  // The reset pin drives the design directly in scan mode, so the tester
  // controls reset without shifting the synchronizer.
  assign rst_n = scan_mode ? rst_in_n : stage2_q;

endmodule
