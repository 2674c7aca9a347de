// ===========================================================================
// tap_tasks.svh : TAP driver tasks shared by the unit benches
// ===========================================================================

// Driven on the falling edge of TCK and sampled on the rising one. The
// including bench declares tck, tms, tdi, tdo and errors.

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic go_idle();
    logic unused;
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a shift back to Run-Test/Idle
  task automatic scan(input logic ir_path, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic unused;
    step(1'b1, 1'b0, unused);
    if (ir_path)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < length; i++)
      step(i == length - 1, data_in[i], data_out[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] != 4'b0001) begin
      $display("ERROR: Capture-IR gave %b", captured[3:0]);
      errors++;
    end
  endtask
