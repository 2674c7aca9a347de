// ===========================================================================
// sce_ecc_dec.sv : (39,32) Hsiao SEC-DED decoder
// ===========================================================================

module sce_ecc_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [6:0] COLUMN [32] = '{
    7'h13, 7'h23, 7'h43, 7'h0d, 7'h15, 7'h25, 7'h45, 7'h19,
    7'h29, 7'h49, 7'h31, 7'h51, 7'h61, 7'h0e, 7'h16, 7'h26,
    7'h46, 7'h1a, 7'h2a, 7'h4a, 7'h32, 7'h52, 7'h62, 7'h1c,
    7'h2c, 7'h4c, 7'h34, 7'h54, 7'h64, 7'h38, 7'h58, 7'h68
  };

  logic [6:0] syndrome;

  always_comb begin
    syndrome = word[38:32];
    for (int i = 0; i < 32; i++)
      if (word[i])
        syndrome = syndrome ^ COLUMN[i];
  end

  // An odd syndrome is a single error, which is corrected when it names a
  // data column. An even one is a double error, and the data pass as read.
  always_comb
    for (int i = 0; i < 32; i++)
      data[i] = word[i] ^ (syndrome == COLUMN[i]);

  assign single_error = ^syndrome;
  assign double_error = (syndrome != '0) && !(^syndrome);

endmodule
