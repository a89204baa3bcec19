// ----------------------------------------------------------------------------
// wb_jtag_driver.sv    TAP driver and TDO monitor
// ----------------------------------------------------------------------------
module wb_jtag_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import wb_report_pkg::*;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  real        half_period = 10.0;
  bit         running = 0;
  tap_state_t state = RESET;

  // trst_n falls shortly after time 0. A level that is low from the start
  // gives no edge, and a random start would then keep the TAP's registers.
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    #(1.0) trst_n = 1'b0;
  end

  // Test clock
  initial forever begin
    wait (running);
    #(half_period) tck = 1'b1;
    #(half_period) tck = 1'b0;
  end

  // Controller state and TDO outside the shift states
  function automatic tap_state_t next_state(tap_state_t current, logic select);
    case (current)
      RESET:      return select ? RESET : IDLE;
      IDLE:       return select ? SELECT_DR : IDLE;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : IDLE;
      SELECT_IR:  return select ? RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return select ? SELECT_DR : IDLE;
      default:    return RESET;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        fail("tap", $sformatf("tdo %b outside the shift states", tdo));
      end
      state <= next_state(state, tms);
    end
  end

  // One TCK cycle
  task automatic step(input logic select, input logic data, output logic captured);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    captured = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) step(1'b0, 1'b0, unused);
  endtask

  // TMS walk, first bit leftmost, with TDI low
  task automatic walk(input int count, input logic [7:0] path);
    logic unused;
    for (int i = count - 1; i >= 0; i--) step(path[i], 1'b0, unused);
  endtask

  // Register scans from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    walk(4, 8'b1100);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], captured[i]);
    walk(2, 8'b10);
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    walk(3, 8'b100);
    for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
    walk(2, 8'b10);
  endtask

  // Scans that pause once, and captures that go straight to Exit1
  task automatic pause(output logic captured);
    step(1'b0, 1'b0, captured);
    step(1'b0, 1'b0, captured);
    step(1'b1, 1'b0, captured);
    step(1'b0, 1'b0, captured);
  endtask

  task automatic scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    walk(4, 8'b1100);
    for (int i = 0; i < 4; i++) begin
      step(i == 1 || i == 3, code[i], captured[i]);
      if (i == 1) pause(unused);
    end
    walk(2, 8'b10);
  endtask

  task automatic scan_dr_paused(input int length, input int pause_after, input logic [127:0] data_in,
                                output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    walk(3, 8'b100);
    for (int i = 0; i < length; i++) begin
      step(i == pause_after - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == pause_after - 1 && i != length - 1) pause(unused);
    end
    walk(2, 8'b10);
  endtask

  task automatic skip_dr();
    walk(5, 8'b10110);
  endtask

  task automatic skip_ir();
    walk(6, 8'b110110);
  endtask

  // Asynchronous TAP reset, with TMS and TDI wandering while it is low
  task automatic pulse_reset(input int cycles, input logic [31:0] pattern);
    logic unused;
    trst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      step(pattern[i % 32], pattern[(i + 7) % 32], unused);
      if (tdo !== 1'b0) fail("tap", "tdo not 0 while trst_n is low");
    end
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
  endtask

endmodule
