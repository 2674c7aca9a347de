// ===========================================================================
// sce_rwt.sv : primary estimate, table reads, weight and broadcast
// ===========================================================================

module sce_rwt (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         upd_valid,
  input  logic [11:0]  upd_index,
  input  logic [15:0]  upd_scatter,
  input  logic [15:0]  upd_mean,

  input  logic         init_start,
  output logic         init_rd_req,
  output logic [11:0]  init_rd_index,
  input  logic         init_rd_grant,
  input  logic         init_rd_valid,
  input  logic [15:0]  init_rd_mean,

  input  logic [15:0]  view_pmin,
  input  logic [15:0]  view_th0,
  input  logic [15:0]  view_th1,
  input  logic [15:0]  view_th2,

  output logic         thk_ce,
  output logic         thk_we,
  output logic [7:0]   thk_addr,
  output logic [31:0]  thk_wdata,
  input  logic [31:0]  thk_rdata,
  output logic         amp_ce,
  output logic         amp_we,
  output logic [7:0]   amp_addr,
  output logic [31:0]  amp_wdata,
  input  logic [31:0]  amp_rdata,

  input  logic         win_open,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic         tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [31:0]  tbl_rdata,

  output logic         img_valid,
  output logic         img_init,
  output logic [11:0]  img_index,
  output logic [14:0]  img_weight,
  output logic [1:0]   img_group
);

  localparam int FIFO_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Initial load
  // ---------------------------------------------------------------------------

  // The initial means are read ahead into a queue and enter the pipeline in
  // every cycle that no update takes.
  logic        init_active;
  logic [3:0]  init_credit;
  logic [3:0]  init_count;
  logic        init_pop;
  logic [15:0] init_fifo [FIFO_DEPTH];
  logic [2:0]  init_wr_ptr;
  logic [2:0]  init_rd_ptr;

  assign init_rd_req = init_active && (init_credit != '0);
  assign init_pop    = !upd_valid && (init_count != '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      init_active   <= 1'b0;
      init_rd_index <= '0;
    end else if (init_start) begin
      init_active   <= 1'b1;
      init_rd_index <= '0;
    end else if (init_rd_grant) begin
      init_rd_index <= init_rd_index + 12'd1;
      if (init_rd_index == 12'd4095)
        init_active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      init_credit <= 4'(FIFO_DEPTH);
      init_count  <= '0;
      init_wr_ptr <= '0;
      init_rd_ptr <= '0;
    end else begin
      init_credit <= init_credit - 4'(init_rd_grant) + 4'(init_pop);
      init_count  <= init_count + 4'(init_rd_valid) - 4'(init_pop);
      if (init_rd_valid)
        init_wr_ptr <= init_wr_ptr + 3'd1;
      if (init_pop)
        init_rd_ptr <= init_rd_ptr + 3'd1;
    end

  always_ff @(posedge clk)
    if (init_rd_valid)
      init_fifo[init_wr_ptr] <= init_rd_mean;

  // The initial index follows the queue, because the means return in order.
  logic [11:0] init_index;

  always_ff @(posedge clk)
    if (!rst_n || init_start)
      init_index <= '0;
    else if (init_pop)
      init_index <= init_index + 12'd1;

  // ---------------------------------------------------------------------------
  // Mean and primary
  // ---------------------------------------------------------------------------

  // Only the sign of m - S - PMIN is used, from one three-input adder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] primary;

  assign margin  = {2'b0, upd_mean} - {2'b0, upd_scatter} - {2'b0, view_pmin};
  assign primary = margin[17] ? view_pmin : upd_mean - upd_scatter;

  logic        p_valid;
  logic        p_init;
  logic [11:0] p_index;
  logic [15:0] p_primary;

  always_ff @(posedge clk)
    if (!rst_n)
      p_valid <= 1'b0;
    else
      p_valid <= upd_valid || init_pop;

  always_ff @(posedge clk)
    if (upd_valid || init_pop) begin
      p_init    <= !upd_valid;
      p_index   <= upd_valid ? upd_index : init_index;
      p_primary <= upd_valid ? primary : init_fifo[init_rd_ptr];
    end

  // ---------------------------------------------------------------------------
  // Leading-one normalization
  // ---------------------------------------------------------------------------

  logic [3:0]  lead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] normal;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    lead = '0;
    for (int i = 1; i < 16; i++)
      if (p_primary[i])
        lead = 4'(i);
  end

  assign normal = p_primary << (4'd15 - lead);

  logic        n_valid;
  logic        n_init;
  logic [11:0] n_index;
  logic [15:0] n_primary;
  logic [7:0]  n_frac;
  logic        win_q;

  always_ff @(posedge clk)
    if (!rst_n)
      n_valid <= 1'b0;
    else
      n_valid <= p_valid;

  always_ff @(posedge clk)
    if (p_valid) begin
      n_init    <= p_init;
      n_index   <= p_index;
      n_primary <= p_primary;
      n_frac    <= normal[10:3];
    end

  // ---------------------------------------------------------------------------
  // Table ports
  // ---------------------------------------------------------------------------

  // The configuration window reaches the tables only while it is open, when
  // the pipeline is empty.
  logic tbl_thk;
  logic tbl_amp;

  assign tbl_thk = win_q && tbl_valid && !tbl_sel;
  assign tbl_amp = win_q && tbl_valid && tbl_sel;

  always_ff @(posedge clk)
    if (!rst_n) begin
      win_q  <= 1'b0;
      thk_ce <= 1'b0;
      thk_we <= 1'b0;
    end else begin
      win_q  <= win_open;
      thk_ce <= win_q ? tbl_thk : p_valid;
      thk_we <= tbl_thk && tbl_write;
    end

  always_ff @(posedge clk) begin
    thk_addr  <= win_q ? tbl_addr : {lead, normal[14:11]};
    thk_wdata <= tbl_wdata;
  end

  logic [2:0] tbl_read;
  logic [2:0] tbl_read_amp;

  always_ff @(posedge clk)
    if (!rst_n)
      tbl_read <= '0;
    else
      tbl_read <= {tbl_read[1:0], win_q && tbl_valid && !tbl_write};

  always_ff @(posedge clk)
    tbl_read_amp <= {tbl_read_amp[1:0], tbl_sel};

  always_ff @(posedge clk)
    if (!rst_n)
      tbl_rvalid <= 1'b0;
    else
      tbl_rvalid <= tbl_read[2];

  always_ff @(posedge clk)
    if (tbl_read[2])
      tbl_rdata <= tbl_read_amp[2] ? amp_rdata : thk_rdata;

  // ---------------------------------------------------------------------------
  // Thickness table read
  // ---------------------------------------------------------------------------

  logic [1:0]  t_valid;
  logic [1:0]  t_init;
  logic [11:0] t_index   [2];
  logic [15:0] t_primary [2];
  logic [14:0] t_frac    [2];

  always_ff @(posedge clk)
    if (!rst_n)
      t_valid <= '0;
    else
      t_valid <= {t_valid[0], n_valid};

  always_ff @(posedge clk) begin
    t_init       <= {t_init[0], n_init};
    t_index[0]   <= n_index;
    t_index[1]   <= t_index[0];
    t_primary[0] <= n_primary;
    t_primary[1] <= t_primary[0];
    t_frac[0]    <= frac_digits(n_frac);
    t_frac[1]    <= t_frac[0];
  end

  // ---------------------------------------------------------------------------
  // Interpolation arithmetic
  // ---------------------------------------------------------------------------

  // One layer of 3:2 compressors over the first count rows
  function automatic logic [15:0][31:0] compress(input logic [15:0][31:0] rows, input int count);
    logic [15:0][31:0] result;
    int                k;
    result = '0;
    k      = 0;
    for (int i = 0; i < 5; i++)
      if (3 * i + 2 < count) begin
        result[k]     = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
        result[k + 1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2])
                       | (rows[3*i+1] & rows[3*i+2])) << 1;
        k = k + 2;
      end
    for (int i = 0; i < 16; i++)
      if ((i >= 3 * (count / 3)) && (i < count)) begin
        result[k] = rows[i];
        k = k + 1;
      end
    return result;
  endfunction

  // An interpolation is base * 256 + slope * frac. The fraction is known
  // early and is recoded into radix-4 Booth digits (negate, one, two) a
  // stage ahead, so that the table word meets five partial products and the
  // base, reduced to two carry-save rows in three layers. The rows are
  // added, shifted and clamped in the next stage.
  function automatic logic [14:0] frac_digits(input logic [7:0] frac);
    logic [10:0] bits;
    logic [14:0] digits;
    bits = {2'b0, frac, 1'b0};
    for (int i = 0; i < 5; i++) begin
      digits[3*i]     = bits[2*i+2] & !(bits[2*i+1] & bits[2*i]);
      digits[3*i + 1] = bits[2*i+1] ^ bits[2*i];
      digits[3*i + 2] = (bits[2*i+2] & !bits[2*i+1] & !bits[2*i])
                      | (!bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    end
    return digits;
  endfunction

  function automatic logic [51:0] interp_rows(input logic [31:0] entry, input logic [14:0] digits);
    logic [15:0][31:0] rows;
    logic [25:0]       slope;
    logic [25:0]       magnitude;
    slope = 26'($signed(entry[31:16]));
    rows  = '0;
    for (int i = 0; i < 5; i++) begin
      magnitude = digits[3*i + 2] ? slope << 1 : digits[3*i + 1] ? slope : '0;
      rows[i]   = {6'b0, 26'((digits[3*i] ? ~magnitude : magnitude) << (2 * i))};
    end
    rows[5] = {8'b0, entry[15:0], 8'b0};
    for (int i = 0; i < 4; i++)
      rows[i + 1][2*i] = digits[3*i];
    rows = compress(rows, 6);
    rows = compress(rows, 4);
    rows = compress(rows, 3);
    return {rows[1][25:0], rows[0][25:0]};
  endfunction

  function automatic logic [15:0] interp_clamp(input logic [51:0] rows);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] value;
    /* verilator lint_on UNUSEDSIGNAL */
    value = rows[51:26] + rows[25:0];
    if (value[25])
      return '0;
    else if (value[24])
      return 16'hffff;
    else
      return value[23:8];
  endfunction

  // ---------------------------------------------------------------------------
  // Thickness interpolation
  // ---------------------------------------------------------------------------

  logic        hc_valid;
  logic        hc_init;
  logic [11:0] hc_index;
  logic [15:0] hc_primary;
  logic [51:0] hc_rows;

  always_ff @(posedge clk)
    if (!rst_n)
      hc_valid <= 1'b0;
    else
      hc_valid <= t_valid[1];

  always_ff @(posedge clk)
    if (t_valid[1]) begin
      hc_init    <= t_init[1];
      hc_index   <= t_index[1];
      hc_primary <= t_primary[1];
      hc_rows    <= interp_rows(thk_rdata, t_frac[1]);
    end

  logic        h_valid;
  logic        h_init;
  logic [11:0] h_index;
  logic [15:0] h_primary;
  logic [15:0] h_thick;
  logic [15:0] thick;

  assign thick = interp_clamp(hc_rows);

  always_ff @(posedge clk)
    if (!rst_n)
      h_valid <= 1'b0;
    else
      h_valid <= hc_valid;

  always_ff @(posedge clk)
    if (hc_valid) begin
      h_init    <= hc_init;
      h_index   <= hc_index;
      h_primary <= hc_primary;
      h_thick   <= thick;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      amp_ce <= 1'b0;
      amp_we <= 1'b0;
    end else begin
      amp_ce <= win_q ? tbl_amp : hc_valid;
      amp_we <= tbl_amp && tbl_write;
    end

  always_ff @(posedge clk) begin
    amp_addr  <= win_q ? tbl_addr : thick[15:8];
    amp_wdata <= tbl_wdata;
  end

  // ---------------------------------------------------------------------------
  // Amplitude table read and group
  // ---------------------------------------------------------------------------

  logic [1:0]  a_valid;
  logic [1:0]  a_init;
  logic [11:0] a_index   [2];
  logic [15:0] a_primary [2];
  logic [7:0]  a_frac;
  logic [14:0] a_digits;
  logic [1:0]  a_group   [2];

  always_ff @(posedge clk)
    if (!rst_n)
      a_valid <= '0;
    else
      a_valid <= {a_valid[0], h_valid};

  always_ff @(posedge clk) begin
    a_init       <= {a_init[0], h_init};
    a_index[0]   <= h_index;
    a_index[1]   <= a_index[0];
    a_primary[0] <= h_primary;
    a_primary[1] <= a_primary[0];
    a_frac       <= h_thick[7:0];
    a_digits     <= frac_digits(a_frac);
    a_group[0]   <= 2'(h_thick >= view_th0) + 2'(h_thick >= view_th1) + 2'(h_thick >= view_th2);
    a_group[1]   <= a_group[0];
  end

  // ---------------------------------------------------------------------------
  // Amplitude interpolation
  // ---------------------------------------------------------------------------

  logic        mc_valid;
  logic        mc_init;
  logic [11:0] mc_index;
  logic [15:0] mc_primary;
  logic [1:0]  mc_group;
  logic [51:0] mc_rows;

  always_ff @(posedge clk)
    if (!rst_n)
      mc_valid <= 1'b0;
    else
      mc_valid <= a_valid[1];

  always_ff @(posedge clk)
    if (a_valid[1]) begin
      mc_init    <= a_init[1];
      mc_index   <= a_index[1];
      mc_primary <= a_primary[1];
      mc_group   <= a_group[1];
      mc_rows    <= interp_rows(amp_rdata, a_digits);
    end

  logic        m_valid;
  logic        m_init;
  logic [11:0] m_index;
  logic [26:0] m_digits;
  logic [15:0] m_amp;
  logic [1:0]  m_group;

  always_ff @(posedge clk)
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= mc_valid;

  always_ff @(posedge clk)
    if (mc_valid) begin
      m_init    <= mc_init;
      m_index   <= mc_index;
      m_digits  <= booth_digits(mc_primary);
      m_group   <= mc_group;
      m_amp     <= interp_clamp(mc_rows);
    end

  // ---------------------------------------------------------------------------
  // Weight multiply and saturation
  // ---------------------------------------------------------------------------

  // Sixteen partial products reduced to two rows, then added into the
  // broadcast register.

  // Radix-4 Booth digits of the primary estimate, recoded a stage early
  function automatic logic [26:0] booth_digits(input logic [15:0] value);
    logic [18:0] bits;
    logic [26:0] digits;
    bits = {2'b0, value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      digits[3*i]     = bits[2*i+2] & !(bits[2*i+1] & bits[2*i]);
      digits[3*i + 1] = bits[2*i+1] ^ bits[2*i];
      digits[3*i + 2] = (bits[2*i+2] & !bits[2*i+1] & !bits[2*i])
                      | (!bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    end
    return digits;
  endfunction

  // Nine partial products, each negative one completed by a one in a free
  // low bit of the next row, reduced to two rows in four layers.
  function automatic logic [63:0] product_rows(input logic [26:0] digits, input logic [15:0] value);
    logic [15:0][31:0] rows;
    logic [31:0]       magnitude;
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      magnitude = digits[3*i + 2] ? 32'(value) << 1 : digits[3*i + 1] ? 32'(value) : '0;
      rows[i]   = (digits[3*i] ? ~magnitude : magnitude) << (2 * i);
    end
    for (int i = 0; i < 8; i++)
      rows[i + 1][2*i] = digits[3*i];
    rows = compress(rows, 9);
    rows = compress(rows, 6);
    rows = compress(rows, 4);
    rows = compress(rows, 3);
    return {rows[1], rows[0]};
  endfunction

  logic        x_valid;
  logic        x_init;
  logic [11:0] x_index;
  logic [1:0]  x_group;
  logic [63:0] x_rows;

  always_ff @(posedge clk)
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= m_valid;

  always_ff @(posedge clk)
    if (m_valid) begin
      x_init  <= m_init;
      x_index <= m_index;
      x_group <= m_group;
      x_rows  <= product_rows(m_digits, m_amp);
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = x_rows[63:32] + x_rows[31:0];

  always_ff @(posedge clk)
    if (!rst_n)
      img_valid <= 1'b0;
    else
      img_valid <= x_valid;

  always_ff @(posedge clk)
    if (x_valid) begin
      img_init   <= x_init;
      img_index  <= x_index;
      img_group  <= x_group;
      img_weight <= product[31] ? 15'h7fff : product[30:16];
    end

endmodule
