// ===========================================================================
// sce_west.sv : west column registers at the u_part0 and u_part2 pins
// ===========================================================================

module sce_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_sync_n,

  input  logic         cmd_start,
  input  logic [3:0]   cmd_kset,
  input  logic [2:0]   cmd_passes,
  input  logic         cmd_flush,

  output logic         west_rst_n,
  output logic         west_cmd_start,
  output logic [3:0]   west_cmd_kset,
  output logic [2:0]   west_cmd_passes,
  output logic         west_cmd_flush,

  input  logic [1:0]   krn_valid,
  input  logic         krn_write,
  input  logic [9:0]   krn_addr,
  input  logic [31:0]  krn_wdata,

  output logic [1:0]   west_krn_valid,
  output logic         west_krn_write,
  output logic [9:0]   west_krn_addr,
  output logic [31:0]  west_krn_wdata,

  input  logic [1:0]   bist_start,
  output logic [1:0]   west_bist_start,

  input  logic [1:0]   part_krn_rvalid,
  input  logic [63:0]  part_krn_rdata,
  input  logic [1:0]   part_bist_busy,
  input  logic [1:0]   part_bist_done,
  input  logic [9:0]   part_bist_fail,

  input  logic [1:0]   part_sts_busy,
  input  logic [1:0]   part_sts_stall,
  output logic [1:0]   sts_busy,
  output logic [1:0]   sts_stall,

  input  logic [1:0]   east_krn_rvalid,
  input  logic [63:0]  east_krn_rdata,
  input  logic [1:0]   east_bist_busy,
  input  logic [1:0]   east_bist_done,
  input  logic [9:0]   east_bist_fail,

  output logic [3:0]   krn_rvalid,
  output logic [127:0] krn_rdata,
  output logic [3:0]   bist_busy,
  output logic         bist_busy_ahead,
  output logic [3:0]   bist_done,
  output logic [19:0]  bist_fail
);

  // ---------------------------------------------------------------------------
  // Partition reset and commands
  // ---------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= core_rst_sync_n;

  assign west_rst_n = rst_q;

  always_ff @(posedge clk)
    if (!rst_n)
      west_cmd_start <= 1'b0;
    else
      west_cmd_start <= cmd_start;

  always_ff @(posedge clk) begin
    west_cmd_kset   <= cmd_kset;
    west_cmd_passes <= cmd_passes;
    west_cmd_flush  <= cmd_flush;
  end

  // ---------------------------------------------------------------------------
  // Kernel window and BIST start
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!core_rst_sync_n) begin
      west_krn_valid  <= '0;
      west_bist_start <= '0;
    end else begin
      west_krn_valid  <= krn_valid;
      west_bist_start <= bist_start;
    end

  always_ff @(posedge clk) begin
    west_krn_write <= krn_write;
    west_krn_addr  <= krn_addr;
    west_krn_wdata <= krn_wdata;
  end

  // ---------------------------------------------------------------------------
  // Returns at the pins
  // ---------------------------------------------------------------------------

  logic [1:0]  pin_krn_rvalid;
  logic [63:0] pin_krn_rdata;
  logic [1:0]  pin_bist_busy;
  logic [1:0]  pin_bist_done;
  logic [9:0]  pin_bist_fail;

  always_ff @(posedge clk)
    if (!core_rst_sync_n) begin
      pin_krn_rvalid <= '0;
      pin_bist_busy  <= '0;
      pin_bist_done  <= '0;
      pin_bist_fail  <= '0;
    end else begin
      pin_krn_rvalid <= part_krn_rvalid;
      pin_bist_busy  <= part_bist_busy;
      pin_bist_done  <= part_bist_done;
      pin_bist_fail  <= part_bist_fail;
    end

  always_ff @(posedge clk) begin
    pin_krn_rdata <= part_krn_rdata;
    sts_busy      <= part_sts_busy;
    sts_stall     <= part_sts_stall;
  end

  // ---------------------------------------------------------------------------
  // Returns of all four partitions
  // ---------------------------------------------------------------------------

  // The east returns take a cycle of their own to cross from the east strip,
  // and the west returns are held here for one cycle to match them. Every
  // return reaches the column two cycles after its pin.
  always_ff @(posedge clk)
    if (!core_rst_sync_n) begin
      krn_rvalid <= '0;
      bist_busy  <= '0;
      bist_done  <= '0;
      bist_fail  <= '0;
    end else begin
      krn_rvalid <= {east_krn_rvalid[1], pin_krn_rvalid[1], east_krn_rvalid[0], pin_krn_rvalid[0]};
      bist_busy  <= {east_bist_busy[1],  pin_bist_busy[1],  east_bist_busy[0],  pin_bist_busy[0]};
      bist_done  <= {east_bist_done[1],  pin_bist_done[1],  east_bist_done[0],  pin_bist_done[0]};
      bist_fail  <= {east_bist_fail[9:5], pin_bist_fail[9:5], east_bist_fail[4:0], pin_bist_fail[4:0]};
    end

  // High in the cycle before any bit of bist_busy is set, for the output
  // pin's hold register in the east strip.
  assign bist_busy_ahead = (east_bist_busy != '0) || (pin_bist_busy != '0);

  always_ff @(posedge clk)
    krn_rdata <= {east_krn_rdata[63:32], pin_krn_rdata[63:32], east_krn_rdata[31:0], pin_krn_rdata[31:0]};

endmodule
