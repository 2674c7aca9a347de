// ===========================================================================
// sce_east.sv : east strip registers at the u_part1 and u_part3 pins
// ===========================================================================

module sce_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_sync_n,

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
  output logic [1:0]   east_group,

  input  logic         cmd_start,
  input  logic [3:0]   cmd_kset,
  input  logic [2:0]   cmd_passes,
  input  logic         cmd_flush,

  output logic         east_rst_n,
  output logic         east_cmd_start,
  output logic [3:0]   east_cmd_kset,
  output logic [2:0]   east_cmd_passes,
  output logic         east_cmd_flush,

  input  logic [1:0]   krn_valid,
  input  logic         krn_write,
  input  logic [9:0]   krn_addr,
  input  logic [31:0]  krn_wdata,

  output logic [1:0]   east_krn_valid,
  output logic         east_krn_write,
  output logic [9:0]   east_krn_addr,
  output logic [31:0]  east_krn_wdata,

  input  logic [1:0]   part_krn_rvalid,
  input  logic [63:0]  part_krn_rdata,
  output logic [1:0]   krn_rvalid,
  output logic [63:0]  krn_rdata,

  input  logic [1:0]   bist_start,
  output logic [1:0]   east_bist_start,

  input  logic [1:0]   part_bist_busy,
  input  logic [1:0]   part_bist_done,
  input  logic [9:0]   part_bist_fail,
  output logic [1:0]   bist_busy,
  output logic [1:0]   bist_done,
  output logic [9:0]   bist_fail,

  input  logic [1:0]   part_sts_busy,
  input  logic [1:0]   part_sts_stall,
  output logic [1:0]   sts_busy,
  output logic [1:0]   sts_stall
);

  // ---------------------------------------------------------------------------
  // Partial sum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    east_sum <= {res_data1[39], res_data1} + {res_data3[39], res_data3};

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Partition reset and commands
  // ---------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= core_rst_sync_n;

  assign east_rst_n = rst_q;

  always_ff @(posedge clk)
    if (!rst_n)
      east_cmd_start <= 1'b0;
    else
      east_cmd_start <= cmd_start;

  always_ff @(posedge clk) begin
    east_cmd_kset   <= cmd_kset;
    east_cmd_passes <= cmd_passes;
    east_cmd_flush  <= cmd_flush;
  end

  // ---------------------------------------------------------------------------
  // Kernel window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!core_rst_sync_n)
      east_krn_valid <= '0;
    else
      east_krn_valid <= krn_valid;

  always_ff @(posedge clk) begin
    east_krn_write <= krn_write;
    east_krn_addr  <= krn_addr;
    east_krn_wdata <= krn_wdata;
  end

  // ---------------------------------------------------------------------------
  // BIST and returns
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!core_rst_sync_n) begin
      east_bist_start <= '0;
      krn_rvalid      <= '0;
      bist_busy       <= '0;
      bist_done       <= '0;
      bist_fail       <= '0;
    end else begin
      east_bist_start <= bist_start;
      krn_rvalid      <= part_krn_rvalid;
      bist_busy       <= part_bist_busy;
      bist_done       <= part_bist_done;
      bist_fail       <= part_bist_fail;
    end

  always_ff @(posedge clk) begin
    krn_rdata <= part_krn_rdata;
    sts_busy  <= part_sts_busy;
    sts_stall <= part_sts_stall;
  end

endmodule
