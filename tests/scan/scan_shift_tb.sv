// ----------------------------------------------------------------------------
// scan_shift_tb.sv    shift a pseudo-random stream through every chain
// ----------------------------------------------------------------------------
`include "scan_setup.svh"

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef DUT_TOP
  `include "top_dut.svh"
`else
  `include "slice_dut.svh"
`endif

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic [CYCLES-1:0] stream_in  [CHAINS];
  logic [CYCLES-1:0] stream_out [CHAINS];
  logic [31:0]       state      [CHAINS];

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode
  // Inputs change and outputs are sampled on the falling edge, half a
  // period from the rising edge that shifts. At the top, trst_n stays
  // asserted, which test mode must hold off inside the block.
  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101 + 32'd1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        stream_in[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d in %b out %b", chain, stream_in[chain], stream_out[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
