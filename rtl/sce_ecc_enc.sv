// ===========================================================================
// sce_ecc_enc.sv : (39,32) Hsiao SEC-DED encoder
// ===========================================================================

module sce_ecc_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Hsiao columns, weight three, balanced over the seven check bits
  localparam logic [6:0] COLUMN [32] = '{
    7'h13, 7'h23, 7'h43, 7'h0d, 7'h15, 7'h25, 7'h45, 7'h19,
    7'h29, 7'h49, 7'h31, 7'h51, 7'h61, 7'h0e, 7'h16, 7'h26,
    7'h46, 7'h1a, 7'h2a, 7'h4a, 7'h32, 7'h52, 7'h62, 7'h1c,
    7'h2c, 7'h4c, 7'h34, 7'h54, 7'h64, 7'h38, 7'h58, 7'h68
  };

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++)
      if (data[i])
        check = check ^ COLUMN[i];
  end

  assign word = {check, data};

endmodule
