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
  localparam int  RUN_CYCLES   = 300;
  localparam int  PULSE_CYCLES = 8;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  string       fault;
  string       reset_case;
  logic [72:0] status;
  logic [72:0] first_status;
  logic [72:0] captured;
  int          cycles;
  int          polls;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycles++;
  end

  // ==========================================================================
  // Run timing at the slices' ports
  // ==========================================================================

  // Core cycles of the tck edge that sets the request and of the latest
  // edge of each event
  int   core_cycle;
  int   tck_rise_at = -1;
  int   request_at  = -1;
  int   enable_at   = -1;
  int   start_at    = -1;
  int   done_at     = -1;
  int   release_at  = -1;
  int   starts;
  logic enable_seen = 1'b0;
  logic done_seen   = 1'b0;
  logic all_done;

  assign all_done = &{dut.u_slice_0.mbist_done, dut.u_slice_1.mbist_done, dut.u_slice_2.mbist_done,
                      dut.u_slice_3.mbist_done, dut.u_slice_4.mbist_done, dut.u_slice_5.mbist_done,
                      dut.u_slice_6.mbist_done, dut.u_slice_7.mbist_done};

  always @(posedge clk) begin
    core_cycle++;
    if (dut.u_slice_0.mbist_en === 1'b1 && !enable_seen) begin
      enable_at = core_cycle;
    end
    if (dut.u_slice_0.mbist_en !== 1'b1 && enable_seen) begin
      release_at = core_cycle;
    end
    enable_seen = dut.u_slice_0.mbist_en === 1'b1;
    if (dut.u_slice_0.mbist_start === 1'b1) begin
      starts++;
      start_at = core_cycle;
    end
    if (all_done === 1'b1 && !done_seen) begin
      done_at = core_cycle;
    end
    done_seen = all_done === 1'b1;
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
    tck_rise_at = core_cycle;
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

  task automatic poll_status();
    status = '0;
    while (status[0] !== 1'b1 && cycles < LIMIT_CYCLES) begin
      repeat (POLL_CYCLES) @(posedge clk);
      shift_dr('0, 73, status);
      polls++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    #(PERIOD / 4) rst_n = 1'b0;
    repeat (PULSE_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
  endtask

  // The TAP's controller is left in Test-Logic-Reset, so it is walked back
  // to the status register before the next read.
  task automatic tap_reset();
    #(TCK_PERIOD / 4) trst_n = 1'b0;
    #(2 * TCK_PERIOD) trst_n = 1'b1;
    #(TCK_PERIOD);
    tap_idle();
    shift_ir(MBIST_STATUS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("mbist_fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("mbist_reset=%s", reset_case)) begin
      reset_case = "none";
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
    request_at = tck_rise_at;
    cycles = 0;
    shift_ir(MBIST_STATUS);

    // A reset during the run, or between the slices' done and the status
    // copy, which follows done by two or three tck edges
    case (reset_case)
      "core_run", "tap_run": begin
        wait (starts > 0);
        repeat (RUN_CYCLES) @(posedge clk);
        if (reset_case == "core_run") begin
          core_reset();
        end else begin
          tap_reset();
        end
      end
      "core_between": begin
        wait (all_done === 1'b1);
        core_reset();
      end
      default: begin
      end
    endcase

    if (reset_case == "tap_run") begin
      wait (enable_seen === 1'b0);
      repeat (RUN_CYCLES) @(posedge clk);
      shift_dr('0, 73, status);
    end else begin
      poll_status();
    end

    // A reset after the status copy, and the status read again
    first_status = status;
    if (reset_case == "core_after") begin
      core_reset();
      repeat (20) @(posedge clk);
      shift_dr('0, 73, status);
    end else if (reset_case == "tap_after") begin
      tap_reset();
      shift_dr('0, 73, status);
    end

    $display("MBIST fault=%s done=%b fail=%b cycles=%0d polls=%0d", fault, status[0], status[72:1], cycles, polls);
    $display("MBIST reset=%s first done=%b fail=%b starts=%0d enable=%b", reset_case, first_status[0],
             first_status[72:1], starts, dut.u_slice_0.mbist_en);
    $display("MBIST timing request_to_enable=%0d start_to_done=%0d enable_cycles=%0d",
             enable_at - request_at, done_at - start_at, release_at - enable_at);
    $display("MBIST RUN DONE");
    $finish;
  end

endmodule
