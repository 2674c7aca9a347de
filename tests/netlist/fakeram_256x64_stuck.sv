// ===========================================================================
// fakeram_256x64_stuck.sv : 256 x 64 macro model with a stuck bit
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
  logic [63:0] stuck_mask = '0;

  // Only the instance named by +stuck_macro is faulty. The name is matched
  // against the end of the instance path with escapes and spaces removed,
  // so that a netlist's \u_img1.u_mem matches u_img1.u_mem.
  initial begin
    string wanted;
    string path;
    string own;
    int    stuck_bit;

    if ($value$plusargs("stuck_macro=%s", wanted)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      path = $sformatf("%m");
      own  = "";
      foreach (path[i])
        if (path[i] != "\\" && path[i] != " ")
          own = {own, path.substr(i, i)};
      if (own.len() >= wanted.len() && own.substr(own.len() - wanted.len(), own.len() - 1) == wanted) begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("MACRO %s: bit %0d stuck at 1", own, stuck_bit);
      end
    end
  end

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | stuck_mask;
      rd_out <= mem[addr_in] | stuck_mask;
    end

endmodule
