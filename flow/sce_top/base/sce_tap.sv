// ===========================================================================
// sce_tap.sv : the TAP of the top's base netlist
// ===========================================================================
//
// The top's layout is built from this base and takes on the current RTL
// (rtl/sce_tap.sv) by a functional ECO on the routed stage, so that the
// clock tree and the port paths of release 1.3's layout stay as they were.
// This is release 1.3's TAP, unchanged below this header; it serves no
// simulation and no check of the design (plan, section 8).

module sce_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [5:0]  bist_ctrl,
  input  logic [37:0] bist_status
);

  localparam logic [3:0]  IR_IDCODE      = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h05CE_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [37:0] shift;
  logic [37:0] status_sync;

  sync_2ff #(.WIDTH(38)) u_status_sync (
    .clk (tck),
    .d   (bist_status),
    .q   (status_sync)
  );

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;

  // ---------------------------------------------------------------------------
  // Shift register, shared by the instruction and every data register
  // ---------------------------------------------------------------------------

  // TDI enters at the top bit of the selected register and TDO leaves from
  // bit 0, so the bits above a short register are left unused.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      shift[3:0] <= 4'b0001;
    end else if (state == CAPTURE_DR) begin
      unique case (ir)
        IR_IDCODE:      shift[31:0] <= IDCODE;
        IR_BIST_CTRL:   shift[5:0]  <= bist_ctrl;
        IR_BIST_STATUS: shift       <= status_sync;
        default:        shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_IR) begin
      shift[2:0] <= shift[3:1];
      shift[3]   <= tdi;
    end else if (state == SHIFT_DR) begin
      shift[36:0] <= shift[37:1];
      shift[37]   <= tdi;
      unique case (ir)
        IR_IDCODE:      shift[31] <= tdi;
        IR_BIST_CTRL:   shift[5]  <= tdi;
        IR_BIST_STATUS: ;
        default:        shift[0]  <= tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Update registers and TDO, on the falling edge
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n)
    if (!trst_n) begin
      ir        <= IR_IDCODE;
      bist_ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir        <= IR_IDCODE;
      bist_ctrl <= '0;
    end else if (state == UPDATE_IR) begin
      ir        <= shift[3:0];
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL) begin
      bist_ctrl <= shift[5:0];
    end

  // TDO is driven low outside the shift states, because there is no
  // tri-state output and the shift register holds unknowns until a capture.
  always_ff @(negedge tck or negedge trst_n)
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR || state == SHIFT_DR)
      tdo <= shift[0];
    else
      tdo <= 1'b0;

endmodule
