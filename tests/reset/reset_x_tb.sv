// ----------------------------------------------------------------------------
// reset_x_tb.sv    control outputs known after the core reset
// ----------------------------------------------------------------------------
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "top_dut.svh"

  // rst_n is sampled low from edge 1 (E) to edge RESET_CYCLES, so R is
  // RESET_CYCLES + 1. Every register has taken its reset after edge E+5.
  localparam real PERIOD       = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  FIRST_EDGE   = 6;
  localparam int  AFTER_CYCLES = 40;

  int edges = 0;
  int unknown_count [string];
  int first_unknown [string];

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

  task automatic note(input string name, input logic unknown);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = -1;
    end
    if (unknown) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = edges;
      end
      unknown_count[name]++;
    end
  endtask

  `define NOTE_SLICE(index) \
    note($sformatf("u_slice_%0d.in_credit", index),    $isunknown(dut.u_slice_``index``.in_credit)); \
    note($sformatf("u_slice_%0d.bank_valid", index),   $isunknown(dut.u_slice_``index``.bank_valid)); \
    note($sformatf("u_slice_%0d.rel_valid", index),    $isunknown(dut.u_slice_``index``.rel_valid)); \
    note($sformatf("u_slice_%0d.rel_overflow", index), $isunknown(dut.u_slice_``index``.rel_overflow)); \
    note($sformatf("u_slice_%0d.hold_alu", index),     $isunknown(dut.u_slice_``index``.hold_alu)); \
    note($sformatf("u_slice_%0d.mbist_done", index),   $isunknown(dut.u_slice_``index``.mbist_done)); \
    note($sformatf("u_slice_%0d.mbist_fail", index),   $isunknown(dut.u_slice_``index``.mbist_fail)); \
    note($sformatf("u_slice_%0d.scan_out", index),     $isunknown(dut.u_slice_``index``.scan_out));

  // Core reset, with TCK stopped and trst_n asserted throughout
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
  end

  // Samples halfway between edges
  initial begin
    while (edges < RESET_CYCLES + 1 + AFTER_CYCLES) begin
      @(negedge clk);
      if (edges >= FIRST_EDGE) begin
        note("ret_sp_ready",   $isunknown(ret_sp_ready));
        note("ret_hit_ready",  $isunknown(ret_hit_ready));
        note("ret_fill_ready", $isunknown(ret_fill_ready));
        for (int bank = 0; bank < 8; bank++) begin
          note($sformatf("bank_valid[%0d]", bank), $isunknown(bank_valid[bank]));
          note($sformatf("rel_valid[%0d]", bank),  $isunknown(rel_valid[bank]));
          note($sformatf("hold_alu[%0d]", bank),   $isunknown(hold_alu[bank]));
        end
        note("tdo",      $isunknown(tdo));
        note("scan_out", $isunknown(scan_out));
        `NOTE_SLICE(0)
        `NOTE_SLICE(1)
        `NOTE_SLICE(2)
        `NOTE_SLICE(3)
        `NOTE_SLICE(4)
        `NOTE_SLICE(5)
        `NOTE_SLICE(6)
        `NOTE_SLICE(7)
      end
    end

    foreach (unknown_count[name]) begin
      $display("RESET_X %s unknown=%0d first=%0d", name, unknown_count[name], first_unknown[name]);
    end
    $display("RESET_X checked %0d outputs from edge %0d to %0d, rst_n released at edge %0d",
             unknown_count.num(), FIRST_EDGE, edges, RESET_CYCLES + 1);
    $finish;
  end

endmodule
