// ===========================================================================
// sce_ahb.sv : AHB-Lite slave and fabric side of the bridge
// ===========================================================================

module sce_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        fab_irq,

  input  logic        core_active,
  input  logic        irq_core,

  output logic        br_req,
  output logic [15:0] br_addr,
  output logic        br_write,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic        br_err
);

  logic        ack_sync;
  logic        core_sync;
  logic        irq_sync;

  logic        access;
  logic        mapped;
  logic        legal;
  logic        start;
  logic        reject;
  logic        abort;
  logic        complete;
  logic        issue;

  logic        pending;
  logic        pending_next;
  logic        error_first;
  logic        error_first_next;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        last_q;
  logic        late_first;
  logic        late_error;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({br_ack, core_active, irq_core}),
    .q   ({ack_sync, core_sync, irq_sync})
  );

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign mapped = (ahb_haddr[15:6] == '0) || (ahb_haddr[15:11] == 5'b00010) ||
                  (ahb_haddr[15:14] == 2'b01);
  assign legal  = mapped && ahb_hsize == 3'd2 && rst_n && core_sync;
  assign start  = access && legal;
  assign reject = access && !legal;

  // ---------------------------------------------------------------------------
  // Data phase and bridge
  // ---------------------------------------------------------------------------

  assign abort    = pending && (!rst_n || !core_sync);
  assign complete = pending && br_req && ack_sync && !abort;
  assign issue    = pending && !br_req && !ack_sync && !abort;

  always_comb begin
    pending_next = pending;
    if (!rst_n || complete || abort)
      pending_next = 1'b0;
    else if (start)
      pending_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    if (!rst_n || complete || abort)
      br_req <= 1'b0;
    else if (issue)
      br_req <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      br_addr  <= ahb_haddr;
      br_write <= ahb_hwrite;
    end
    if (issue)
      br_wdata <= ahb_hwdata;
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // These registers take no reset and none of them feeds back on itself, so
  // they settle within two cycles from any state and keep answering the bus
  // during a fabric reset.
  assign error_first_next = reject || abort || (complete && br_err);

  always_ff @(posedge clk) begin
    error_first <= error_first_next;
    ready_q     <= !(error_first_next || pending_next);
    resp_q      <= error_first_next || error_first;
    rdata_q     <= (complete && !br_err) ? br_rdata : '0;
    last_q      <= complete;
    late_error  <= last_q && !rst_n;
  end

  // A transfer whose last cycle is already on the bus when the synchronized
  // reset asserts is turned into the first cycle of an ERROR here, because
  // the registered response was decided one edge before the reset arrived.
  assign late_first    = last_q && !rst_n;
  assign ahb_hreadyout = ready_q && !late_first;
  assign ahb_hresp     = resp_q || late_first || late_error;
  assign ahb_hrdata    = late_first || late_error ? '0 : rdata_q;

  // interrupt
  always_ff @(posedge clk)
    fab_irq <= rst_n && irq_sync;

endmodule
