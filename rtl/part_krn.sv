// ===========================================================================
// part_krn.sv : kernel memory port and coefficient fan-out
// ===========================================================================

module part_krn #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   busy,
  input  logic [3:0]             kset,
  input  logic                   tap_valid,
  input  logic [6:0]             tap_index,
  input  logic                   tap_first,
  input  logic                   krn_valid,
  input  logic                   krn_write,
  input  logic [9:0]             krn_addr,
  input  logic [31:0]            krn_wdata,
  output logic                   krn_rvalid,
  output logic [31:0]            krn_rdata,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [127:0]           mem_wdata,
  input  logic [127:0]           mem_rdata,
  output logic [LANES-1:0][24:0] lane_coef
);

  localparam int SPREAD = 6;
  localparam int LEAVES = (LANES + SPREAD - 1) / SPREAD;

  // ---------------------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------------------

  logic [31:0] stage [3];
  logic [31:0] high_part;
  logic        window_write;
  logic        window_stage;

  assign window_stage = !busy && krn_valid && krn_write && krn_addr[1:0] != 2'd3;
  assign window_write = !busy && krn_valid && krn_write && krn_addr[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= busy ? tap_valid : krn_valid && !window_stage;
      mem_we <= window_write;
    end
    mem_addr <= busy ? {kset, tap_index[6:3]} : krn_addr[9:2];
    if (window_stage)
      stage[krn_addr[1:0]] <= krn_wdata;
    if (window_write)
      high_part <= krn_wdata;
  end

  assign mem_wdata = {high_part, stage[2], stage[1], stage[0]};

  // ---------------------------------------------------------------------------
  // Window reads
  // ---------------------------------------------------------------------------

  logic [2:0]       read_pipe;
  logic [2:0][1:0]  part_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[1:0], !busy && krn_valid && !krn_write};
    part_pipe <= {part_pipe[1:0], krn_addr[1:0]};
  end

  assign krn_rvalid = read_pipe[2];
  assign krn_rdata  = mem_rdata[32 * part_pipe[2] +: 32];

  // ---------------------------------------------------------------------------
  // Tap select and Booth recoding
  // ---------------------------------------------------------------------------

  logic [2:0]      valid_pipe;
  logic [2:0]      first_pipe;
  logic [2:0][2:0] select_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], busy && tap_valid};
      first_pipe <= {first_pipe[1:0], busy && tap_valid && tap_first};
    end
    select_pipe <= {select_pipe[1:0], tap_index[2:0]};
  end

  logic [15:0] tap;
  logic [23:0] digits;

  // A bubble carries a zero tap, which adds nothing to the accumulators.
  always_comb begin
    tap = valid_pipe[2] ? mem_rdata[16 * select_pipe[2] +: 16] : 16'd0;
    for (int i = 0; i < 8; i++) begin
      logic b_high;
      logic b_mid;
      logic b_low;
      b_high = tap[2 * i + 1];
      b_mid  = tap[2 * i];
      b_low  = i == 0 ? 1'b0 : tap[2 * i - 1];
      digits[3 * i]     = b_high && !(b_mid && b_low);
      digits[3 * i + 1] = b_mid ^ b_low;
      digits[3 * i + 2] = (b_high && !b_mid && !b_low) || (!b_high && b_mid && b_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Fan-out tree
  // ---------------------------------------------------------------------------

  // One leaf copy serves six lanes, where a digit bit has some 17 loads in
  // every lane. The copies are equal by design and must be kept apart in
  // synthesis.
  logic [24:0]              root;
  logic [LEAVES-1:0][24:0]  leaf;

  always_ff @(posedge clk) begin
    root <= {first_pipe[2], digits};
    for (int i = 0; i < LEAVES; i++)
      leaf[i] <= root;
  end

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_coef[l] = leaf[l / SPREAD];

endmodule
