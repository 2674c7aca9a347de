// ===========================================================================
// sram_2048x39.sv : 2048 x 39 SRAM with BIST collar
// ===========================================================================

module sram_2048x39 (
  input  logic          clk,
  input  logic          scan_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [10:0]   addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [10:0]   bist_addr,
  input  logic          bist_data,
  input  logic          bist_expect,
  output logic          bist_mismatch
);

  localparam int AW = 11;
  localparam int W  = 39;

  logic          mem_ce;
  logic          mem_we;
  logic [AW-1:0] mem_addr;
  logic [W-1:0]  mem_wdata;
  logic [W-1:0]  mem_rdata;

  // collar
  // In scan mode the macro is never enabled, so that shift and capture,
  // which load the control registers at random, leave its contents alone.
  assign mem_ce    = !scan_mode && (bist_sel ? bist_ce : ce);
  assign mem_we    = bist_sel ? bist_we   : we;
  assign mem_addr  = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? {W{bist_data}} : wdata;

  fakeram7_2048x39 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (mem_rdata)
  );

  // output register
  // In scan mode the register loads the write data instead of the macro
  // output, which is unknown to the scan patterns.
  always_ff @(posedge clk)
    rdata <= scan_mode ? mem_wdata : mem_rdata;

  assign bist_mismatch = rdata != {W{bist_expect}};

endmodule
