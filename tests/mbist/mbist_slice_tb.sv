// ----------------------------------------------------------------------------
// mbist_slice_tb.sv    March C- run on one slice from its ports
// ----------------------------------------------------------------------------
module mbist_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "slice_dut.svh"

  localparam real PERIOD       = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  LIMIT_CYCLES = 4000;
  localparam int  HOLD_CYCLES  = 16;

  string      fault;
  int         cycles;
  int         held;
  logic [8:0] fail_at_done;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("mbist_fault=%s", fault)) begin
      fault = "none";
    end

    // Reset, then the engine owns the macros
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) mbist_en = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) mbist_start = 1'b1;
    @(posedge clk);
    #(PERIOD / 4) mbist_start = 1'b0;

    // Run
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    #(PERIOD / 4);
    fail_at_done = mbist_fail;
    $display("MBIST fault=%s done=%b fail=%b cycles=%0d", fault, mbist_done, mbist_fail, cycles);

    // Done and the flags hold while the engine is enabled, and done
    // falls with the enable
    held = 0;
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4);
      held += int'(mbist_done === 1'b1 && mbist_fail === fail_at_done);
    end
    mbist_en = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 4);
    $display("MBIST held=%0d of %0d, done after the enable falls=%b", held, HOLD_CYCLES, mbist_done);
    $display("MBIST RUN DONE");
    $finish;
  end

endmodule
