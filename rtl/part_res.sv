// ===========================================================================
// part_res.sv : result bank and serializer
// ===========================================================================

module part_res #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [11:0]            base,
  input  logic [5:0]             count,
  input  logic [LANES-1:0][39:0] acc,
  output logic                   res_valid,
  output logic [11:0]            res_index,
  output logic [39:0]            res_data,
  output logic                   res_last
);

  // The bank is a shift chain toward lane 0, whose register drives res_data.
  logic [LANES-1:0][39:0] bank;
  logic [5:0]             remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      remaining <= '0;
    end else if (load) begin
      res_valid <= 1'b1;
      remaining <= count - 6'd1;
    end else if (res_valid) begin
      res_valid <= remaining != '0;
      remaining <= remaining - 6'd1;
    end
    if (!rst_n)
      res_index <= '0;
    else if (load)
      res_index <= base;
    else if (res_valid)
      res_index <= res_index + 12'd1;
  end

  always_ff @(posedge clk)
    if (load)
      bank <= acc;
    else if (res_valid)
      bank <= {40'd0, bank[LANES-1:1]};

  assign res_data = bank[0];
  assign res_last = res_valid && remaining == '0;

endmodule
