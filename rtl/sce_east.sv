// ===========================================================================
// sce_east.sv : east partial sum and east broadcast registers
// ===========================================================================

module sce_east (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [39:0]  res_data1,
  input  logic [39:0]  res_data3,
  output logic [40:0]  east_sum,

  input  logic         img_valid,
  input  logic         img_init,
  input  logic [11:0]  img_index,
  input  logic [14:0]  img_weight,
  input  logic [1:0]   img_group,

  output logic         east_valid,
  output logic         east_init,
  output logic [11:0]  east_index,
  output logic [14:0]  east_weight,
  output logic [1:0]   east_group
);

  // partial sum
  always_ff @(posedge clk)
    east_sum <= {res_data1[39], res_data1} + {res_data3[39], res_data3};

  // broadcast
  always_ff @(posedge clk)
    if (!rst_n)
      east_valid <= 1'b0;
    else
      east_valid <= img_valid;

  always_ff @(posedge clk)
    if (img_valid) begin
      east_init   <= img_init;
      east_index  <= img_index;
      east_weight <= img_weight;
      east_group  <= img_group;
    end

endmodule
