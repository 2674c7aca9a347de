// ===========================================================================
// sce_bist_ctl.sv : core-side BIST start and status assembly
// ===========================================================================

module sce_bist_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  bist_ctrl,
  output logic        top_bist_start,
  output logic [3:0]  part_bist_start,
  output logic        bist_active,
  output logic [37:0] bist_status,
  input  logic        top_bist_busy,
  input  logic        top_bist_done,
  input  logic [7:0]  top_bist_fail,
  input  logic [3:0]  part_bist_busy,
  input  logic [3:0]  part_bist_done,
  input  logic [19:0] part_bist_fail
);

  logic [5:0] ctrl_sync;
  logic       start_prev;
  logic       start_rise;

  sync_2ff #(.WIDTH(6)) u_ctrl_sync (
    .clk (clk),
    .d   (bist_ctrl),
    .q   (ctrl_sync)
  );

  // start edge
  // The previous START resets high, so a START that is still set when the
  // core reset ends starts nothing. MASK is sampled one cycle after the edge
  // is seen because its synchronizer may resolve one cycle later than START.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_prev     <= 1'b1;
      start_rise     <= 1'b0;
      top_bist_start <= 1'b0;
    end else begin
      start_prev     <= ctrl_sync[0];
      start_rise     <= ctrl_sync[0] && !start_prev;
      top_bist_start <= start_rise && ctrl_sync[1];
    end
  end

  // The partition starts leave unregistered. sce_west and sce_east register
  // them beside the partition pins, so every controller starts in the same
  // cycle as the top one.
  assign part_bist_start = {4{start_rise}} & ctrl_sync[5:2];

  // status
  assign bist_active = top_bist_busy || (part_bist_busy != '0);
  assign bist_status = {part_bist_busy, top_bist_busy,
                        part_bist_done, top_bist_done,
                        part_bist_fail, top_bist_fail};

endmodule
