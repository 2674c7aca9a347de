// ===========================================================================
// part_lane.sv : multiply-accumulate lane of the convolution
// ===========================================================================

module part_lane (
  input  logic        clk,
  input  logic [24:0] coef,
  input  logic [14:0] sample,
  output logic [39:0] acc
);

  // coef holds the radix-4 Booth digits of the tap, three bits a digit
  // ({two, one, neg}), and the first-tap flag of the group in bit 24.

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [31:0] a, input logic [31:0] b,
                                     input logic [31:0] c);
    pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each partial product is kept as an unsigned 17-bit field with its sign
  // bit inverted. The bias this leaves, -0x5555_0000, is the upper half of
  // the correction term, so the sum of the nine terms is the exact product
  // modulo 2^32 and a zero tap adds exactly zero.
  logic [31:0] term [9];
  logic [15:0] negate_bits;

  always_comb begin
    negate_bits = '0;
    for (int i = 0; i < 8; i++) begin
      logic        neg;
      logic        one;
      logic        two;
      logic [15:0] magnitude;
      neg = coef[3 * i];
      one = coef[3 * i + 1];
      two = coef[3 * i + 2];
      magnitude = ({16{one}} & {1'b0, sample}) | ({16{two}} & {sample, 1'b0});
      term[i] = 32'({~neg, magnitude ^ {16{neg}}}) << (2 * i);
      negate_bits[2 * i] = neg;
    end
    term[8] = {16'hAAAB, negate_bits};
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 1: nine terms to two
  // ---------------------------------------------------------------------------

  pair_t level1 [3];
  pair_t level2 [2];
  pair_t level3;
  pair_t level4;

  always_comb begin
    level1[0] = compress(term[0], term[1], term[2]);
    level1[1] = compress(term[3], term[4], term[5]);
    level1[2] = compress(term[6], term[7], term[8]);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3    = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level4    = compress(level3.sum, level3.carry, level2[1].carry);
  end

  // Bit 0 of a carry vector is always zero and is not kept.
  logic [31:0] part_sum;
  logic [31:1] part_carry;
  logic        first_m1;

  always_ff @(posedge clk) begin
    part_sum   <= level4.sum;
    part_carry <= level4.carry[31:1];
    first_m1   <= coef[24];
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2: product
  // ---------------------------------------------------------------------------

  logic [31:0] product;
  logic        first_m2;

  always_ff @(posedge clk) begin
    product  <= part_sum + {part_carry, 1'b0};
    first_m2 <= first_m1;
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  // first product of a group replaces the sum
  always_ff @(posedge clk)
    acc <= first_m2 ? {{8{product[31]}}, product} : acc + {{8{product[31]}}, product};

endmodule
