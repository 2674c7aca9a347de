// ===========================================================================
// sce_cfg.sv : core register file and memory windows
// ===========================================================================

module sce_cfg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        br_req,
  input  logic [15:0] br_addr,
  input  logic        br_write,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic [31:0] br_rdata,
  output logic        br_err,

  output logic        cfg_enable,
  output logic [1:0]  cfg_passes,
  output logic [15:0] cfg_pmin,
  output logic [4:0]  cfg_shift,
  output logic [15:0] cfg_th0,
  output logic [15:0] cfg_th1,
  output logic [15:0] cfg_th2,
  output logic [1:0]  cfg_ecc_flip,
  output logic        irq_core,

  input  logic        sts_busy,
  input  logic [2:0]  sts_views,
  input  logic        bist_active,
  input  logic        ev_view_done,
  input  logic        ev_det_len,
  input  logic        ev_rep_len,
  input  logic [1:0]  ev_ecc_sec,
  input  logic [1:0]  ev_ecc_ded,

  output logic        tbl_valid,
  output logic        tbl_write,
  output logic        tbl_sel,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_rvalid,
  input  logic [31:0] tbl_rdata,

  output logic [3:0]  krn_valid,
  output logic        krn_write,
  output logic [9:0]  krn_addr,
  output logic [31:0] krn_wdata,
  input  logic [3:0]  krn_rvalid,
  input  logic [31:0] krn_rdata0,
  input  logic [31:0] krn_rdata1,
  input  logic [31:0] krn_rdata2,
  input  logic [31:0] krn_rdata3
);

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  logic        req_sync;
  logic        armed;
  logic        waiting;
  logic        start;
  logic        act;
  logic        do_write;
  logic        reg_space;
  logic        tbl_space;
  logic        krn_space;
  logic        windows_open;
  logic        window_read;
  logic        win_write;
  logic [9:0]  win_addr;
  logic [31:0] win_wdata;
  logic [3:0]  reg_index;
  logic [31:0] reg_rdata;
  logic        win_rvalid;
  logic [31:0] win_rdata;

  logic [4:0]  irq_status;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_enable_next;
  logic [4:0]  irq_event;
  logic        view_done_q;
  logic        det_len_q;
  logic        rep_len_q;
  logic [1:0]  ecc_sec_q;
  logic [1:0]  ecc_ded_q;
  logic [31:0] view_count;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic [16:0] sec_sum;
  logic [16:0] ded_sum;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (br_req),
    .q   (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Bridge, core side
  // ---------------------------------------------------------------------------

  // A request already up when the reset ends belongs to a transfer that the
  // fabric side gives up, so the bridge arms only after seeing it low.
  assign start     = armed && req_sync && !br_ack && !waiting && !act;
  assign do_write  = act && br_write;
  assign krn_space = br_addr[14];
  assign tbl_space = br_addr[12] && !krn_space;
  assign reg_space = !br_addr[14] && !br_addr[12];
  assign reg_index = br_addr[5:2];

  assign windows_open = !cfg_enable && !sts_busy && !bist_active;

  assign win_rvalid = tbl_rvalid || (krn_rvalid != '0);
  assign win_rdata  = ({32{tbl_rvalid}}    & tbl_rdata)  |
                      ({32{krn_rvalid[0]}} & krn_rdata0) |
                      ({32{krn_rvalid[1]}} & krn_rdata1) |
                      ({32{krn_rvalid[2]}} & krn_rdata2) |
                      ({32{krn_rvalid[3]}} & krn_rdata3);

  // A read of a window waits for its data. The wait is dropped if the request
  // goes away (fabric reset), so a late answer is never given to a newer one,
  // and the acknowledge rises only while the request is up.
  assign window_read = !reg_space && windows_open && !br_write;

  // The access is made in the cycle after the request is seen, from registers
  // alone, to keep the request logic off the register file's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      act     <= 1'b0;
      waiting <= 1'b0;
      br_ack  <= 1'b0;
    end else begin
      act <= start;
      if (!req_sync)
        armed <= 1'b1;
      if (act) begin
        waiting <= window_read && req_sync;
        br_ack  <= !window_read && req_sync;
      end else if (waiting) begin
        if (!req_sync) begin
          waiting <= 1'b0;
        end else if (win_rvalid || bist_active) begin
          waiting <= 1'b0;
          br_ack  <= 1'b1;
        end
      end else if (!req_sync) begin
        br_ack <= 1'b0;
      end
    end
  end

  // Response data holds through a core reset, because the fabric side may
  // still take an acknowledge that was up when the reset hit.
  always_ff @(posedge clk) begin
    if (act) begin
      br_rdata <= reg_rdata;
      br_err   <= !reg_space && !windows_open;
    end else if (waiting) begin
      if (win_rvalid)
        br_rdata <= win_rdata;
      else if (bist_active)
        br_err <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      krn_valid <= '0;
    end else begin
      tbl_valid <= act && tbl_space && windows_open;
      for (int p = 0; p < 4; p++)
        krn_valid[p] <= act && krn_space && windows_open && br_addr[13:12] == p[1:0];
    end
  end

  always_ff @(posedge clk)
    if (act) begin
      win_write <= br_write;
      tbl_sel   <= br_addr[10];
      win_addr  <= br_addr[11:2];
      win_wdata <= br_wdata;
    end

  assign tbl_write = win_write;
  assign tbl_addr  = win_addr[7:0];
  assign tbl_wdata = win_wdata;
  assign krn_write = win_write;
  assign krn_addr  = win_addr;
  assign krn_wdata = win_wdata;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Events are registered first to give the counters a whole cycle.
  always_ff @(posedge clk)
    if (!rst_n) begin
      view_done_q <= 1'b0;
      det_len_q   <= 1'b0;
      rep_len_q   <= 1'b0;
      ecc_sec_q   <= '0;
      ecc_ded_q   <= '0;
    end else begin
      view_done_q <= ev_view_done;
      det_len_q   <= ev_det_len;
      rep_len_q   <= ev_rep_len;
      ecc_sec_q   <= ev_ecc_sec;
      ecc_ded_q   <= ev_ecc_ded;
    end

  assign irq_event = {ecc_ded_q != '0, ecc_sec_q != '0, rep_len_q, det_len_q, view_done_q};

  // An event in the same cycle as a write-one-to-clear keeps its bit set.
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (do_write && reg_space && reg_index == 4'h3)
      irq_status_next = irq_status & ~br_wdata[4:0];
    if (do_write && reg_space && reg_index == 4'h4)
      irq_enable_next = br_wdata[4:0];
    irq_status_next = irq_status_next | irq_event;
  end

  assign sec_sum = {1'b0, sec_count} + {15'd0, ecc_sec_q[1] && ecc_sec_q[0], ecc_sec_q[1] ^ ecc_sec_q[0]};
  assign ded_sum = {1'b0, ded_count} + {15'd0, ecc_ded_q[1] && ecc_ded_q[0], ecc_ded_q[1] ^ ecc_ded_q[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b0;
      cfg_passes   <= 2'd2;
      irq_status   <= '0;
      irq_enable   <= '0;
      cfg_pmin     <= 16'h0010;
      cfg_shift    <= 5'h10;
      cfg_th0      <= 16'h4000;
      cfg_th1      <= 16'h8000;
      cfg_th2      <= 16'hC000;
      view_count   <= '0;
      sec_count    <= '0;
      ded_count    <= '0;
      cfg_ecc_flip <= '0;
      irq_core     <= 1'b0;
    end else begin
      if (do_write && reg_space) begin
        unique case (reg_index)
          4'h1: begin
            cfg_enable <= br_wdata[0];
            cfg_passes <= br_wdata[5:4];
          end
          4'h5: cfg_pmin     <= br_wdata[15:0];
          4'h6: cfg_shift    <= br_wdata[4:0];
          4'h7: cfg_th0      <= br_wdata[15:0];
          4'h8: cfg_th1      <= br_wdata[15:0];
          4'h9: cfg_th2      <= br_wdata[15:0];
          4'hC: cfg_ecc_flip <= br_wdata[1:0];
          default: ;
        endcase
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_core   <= (irq_status_next & irq_enable_next) != '0;
      if (view_done_q)
        view_count <= view_count + 1'b1;
      sec_count <= sec_sum[16] ? 16'hFFFF : sec_sum[15:0];
      ded_count <= ded_sum[16] ? 16'hFFFF : ded_sum[15:0];
    end
  end

  // read mux
  always_comb begin
    unique case (reg_index)
      4'h0:    reg_rdata = ID_VALUE;
      4'h1:    reg_rdata = {26'd0, cfg_passes, 3'd0, cfg_enable};
      4'h2:    reg_rdata = {27'd0, sts_views, bist_active, sts_busy};
      4'h3:    reg_rdata = {27'd0, irq_status};
      4'h4:    reg_rdata = {27'd0, irq_enable};
      4'h5:    reg_rdata = {16'd0, cfg_pmin};
      4'h6:    reg_rdata = {27'd0, cfg_shift};
      4'h7:    reg_rdata = {16'd0, cfg_th0};
      4'h8:    reg_rdata = {16'd0, cfg_th1};
      4'h9:    reg_rdata = {16'd0, cfg_th2};
      4'hA:    reg_rdata = view_count;
      4'hB:    reg_rdata = {ded_count, sec_count};
      4'hC:    reg_rdata = {30'd0, cfg_ecc_flip};
      default: reg_rdata = '0;
    endcase
  end

endmodule
