// ----------------------------------------------------------------------------
// slice_dut.svh    wb_slice instance with every port on a signal
// ----------------------------------------------------------------------------
// Inputs start at 0; the testbench drives those that it uses.

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         in_valid = 1'b0;
logic [511:0] in_data = '0;
logic [15:0]  in_mask = '0;
logic [5:0]   in_warp = '0;
logic [7:0]   in_reg = '0;
logic         in_half = 1'b0;
logic [2:0]   in_ext = '0;
wire          in_credit;
logic         alu_valid = 1'b0;
logic [11:0]  alu_addr = '0;
logic [15:0]  alu_mask = '0;
logic [511:0] alu_data = '0;
wire          bank_valid;
wire  [11:0]  bank_addr;
wire  [15:0]  bank_mask;
wire  [511:0] bank_data;
wire          rel_valid;
wire  [5:0]   rel_warp;
wire  [7:0]   rel_reg;
wire          rel_overflow;
wire          hold_alu;
logic [6:0]   cfg_hwm = 7'd32;
logic         mbist_en = 1'b0;
logic         mbist_start = 1'b0;
logic         mbist_hold = 1'b0;
wire          mbist_done;
wire  [8:0]   mbist_fail;
logic         test_mode = 1'b0;
logic         scan_en = 1'b0;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;

wb_slice dut (.*);
