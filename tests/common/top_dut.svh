// ----------------------------------------------------------------------------
// top_dut.svh    nemunas_wb instance with every port on a signal
// ----------------------------------------------------------------------------
// Inputs start at 0, with trst_n asserted; the testbench drives those that
// it uses.

logic          clk = 1'b0;
logic          rst_n = 1'b0;
logic          ret_sp_valid = 1'b0;
wire           ret_sp_ready;
logic [511:0]  ret_sp_data = '0;
logic [15:0]   ret_sp_mask = '0;
logic [5:0]    ret_sp_warp = '0;
logic [7:0]    ret_sp_reg = '0;
logic          ret_sp_half = 1'b0;
logic [2:0]    ret_sp_ext = '0;
logic          ret_hit_valid = 1'b0;
wire           ret_hit_ready;
logic [511:0]  ret_hit_data = '0;
logic [15:0]   ret_hit_mask = '0;
logic [5:0]    ret_hit_warp = '0;
logic [7:0]    ret_hit_reg = '0;
logic          ret_hit_half = 1'b0;
logic [2:0]    ret_hit_ext = '0;
logic          ret_fill_valid = 1'b0;
wire           ret_fill_ready;
logic [511:0]  ret_fill_data = '0;
logic [15:0]   ret_fill_mask = '0;
logic [5:0]    ret_fill_warp = '0;
logic [7:0]    ret_fill_reg = '0;
logic          ret_fill_half = 1'b0;
logic [2:0]    ret_fill_ext = '0;
logic [7:0]    alu_valid = '0;
logic [95:0]   alu_addr = '0;
logic [127:0]  alu_mask = '0;
logic [4095:0] alu_data = '0;
wire  [7:0]    bank_valid;
wire  [95:0]   bank_addr;
wire  [127:0]  bank_mask;
wire  [4095:0] bank_data;
wire  [7:0]    rel_valid;
wire  [47:0]   rel_warp;
wire  [63:0]   rel_reg;
wire  [7:0]    hold_alu;
logic          tck = 1'b0;
logic          tms = 1'b1;
logic          tdi = 1'b0;
wire           tdo;
logic          trst_n = 1'b0;
logic          test_mode = 1'b0;
logic          scan_en = 1'b0;
logic [135:0]  scan_in = '0;
wire  [135:0]  scan_out;

nemunas_wb dut (.*);
