// ===========================================================================
// part_win.sv : window staging and sliding sample register
// ===========================================================================

module part_win #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   row_advance,
  input  logic                   fetch_row_valid,
  input  logic [6:0]             fetch_column,
  input  logic [1:0]             fetch_offset,
  input  logic [3:0][63:0]       mem_rdata,
  input  logic [3:0]             tag_window,
  input  logic [3:0][3:0]        tag_slot,
  input  logic                   win_load,
  input  logic                   win_shift,
  output logic [LANES-1:0][14:0] lane_sample
);

  localparam int SPAN  = LANES + 12;
  localparam int WORDS = (LANES + 14) / 4 + 1;

  // ---------------------------------------------------------------------------
  // Staging words
  // ---------------------------------------------------------------------------

  // The banks return the words of one phase each, so the four phases are
  // sorted out once and every staging word takes a fixed phase.
  logic [3:0][63:0] phase_data;
  logic [3:0]       phase_valid;
  logic [3:0][1:0]  phase_round;

  always_comb begin
    phase_data  = '0;
    phase_valid = '0;
    phase_round = '0;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        if (tag_window[b] && tag_slot[b][1:0] == 2'(p)) begin
          phase_data[p]  = phase_data[p] | mem_rdata[b];
          phase_valid[p] = 1'b1;
          phase_round[p] = phase_round[p] | tag_slot[b][3:2];
        end
  end

  logic [WORDS-1:0][63:0] staging;

  always_ff @(posedge clk)
    for (int w = 0; w < WORDS; w++)
      if (phase_valid[w % 4] && phase_round[w % 4] == 2'(w / 4))
        staging[w] <= phase_data[w % 4];

  // ---------------------------------------------------------------------------
  // Row parameters
  // ---------------------------------------------------------------------------

  // Taken at the start of a row's fetch and used at its load, one kernel row
  // later, by which time the next fetch has begun.
  logic [SPAN-1:0] fetch_pad;
  logic [SPAN-1:0] next_pad;
  logic [SPAN-1:0] load_pad;
  logic [1:0]      next_offset;
  logic [1:0]      load_offset;

  always_comb
    for (int x = 0; x < SPAN; x++)
      fetch_pad[x] = !fetch_row_valid ||
                     (fetch_column == 7'd0 && x < 6) ||
                     8'(fetch_column) + 8'(x) > 8'd133;

  always_ff @(posedge clk)
    if (row_advance) begin
      next_pad    <= fetch_pad;
      next_offset <= fetch_offset;
      load_pad    <= next_pad;
      load_offset <= next_offset;
    end

  // ---------------------------------------------------------------------------
  // Sliding register
  // ---------------------------------------------------------------------------

  logic [SPAN-1:0][14:0]    window;
  logic [4*WORDS-1:0][14:0] staged;

  always_comb
    for (int p = 0; p < 4 * WORDS; p++)
      staged[p] = staging[p / 4][16 * (p % 4) +: 15];

  always_ff @(posedge clk)
    if (win_load) begin
      for (int x = 0; x < SPAN; x++)
        if (load_pad[x])
          window[x] <= 15'd0;
        else
          case (load_offset)
            2'd0: window[x] <= staged[x];
            2'd1: window[x] <= staged[x + 1];
            2'd2: window[x] <= staged[x + 2];
            default: window[x] <= staged[x + 3];
          endcase
    end else if (win_shift) begin
      window <= {15'd0, window[SPAN-1:1]};
    end

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_sample[l] = window[l];

endmodule
