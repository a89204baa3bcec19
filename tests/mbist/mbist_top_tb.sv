// ----------------------------------------------------------------------------
// mbist_top_tb.sv    March C- run on all slices through the TAP
// ----------------------------------------------------------------------------
module mbist_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "top_dut.svh"

  localparam real PERIOD       = 1.0;
  localparam real TCK_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  LIMIT_CYCLES = 40000;
  localparam int  POLL_CYCLES  = 400;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  string       fault;
  logic [72:0] status;
  logic [72:0] captured;
  int          cycles;
  int          polls;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycles++;
  end

  // ==========================================================================
  // TAP access
  // ==========================================================================

  // TMS and TDI change while TCK is low; TDO, which changes on the falling
  // edge, is sampled just before the rising edge.
  task automatic tap_cycle(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2);
    sampled = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_idle();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] instruction);
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, instruction[bit_index], unused);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input logic [72:0] data, input int length, output logic [72:0] result);
    logic unused;
    result = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_cycle(bit_index == length - 1, data[bit_index], result[bit_index]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("mbist_fault=%s", fault)) begin
      fault = "none";
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (20) @(posedge clk);

    tap_idle();
    shift_ir(IDCODE);
    shift_dr('0, 32, captured);
    $display("MBIST idcode=%h", captured[31:0]);

    shift_ir(MBIST_START);
    shift_dr(73'd1, 1, captured);
    cycles = 0;

    shift_ir(MBIST_STATUS);
    status = '0;
    polls = 0;
    while (status[0] !== 1'b1 && cycles < LIMIT_CYCLES) begin
      repeat (POLL_CYCLES) @(posedge clk);
      shift_dr('0, 73, status);
      polls++;
    end

    $display("MBIST fault=%s done=%b fail=%b cycles=%0d polls=%0d", fault, status[0], status[72:1], cycles, polls);
    $display("MBIST RUN DONE");
    $finish;
  end

endmodule
