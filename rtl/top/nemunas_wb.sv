// ----------------------------------------------------------------------------
// nemunas_wb.sv    writeback stage top level
// ----------------------------------------------------------------------------
module nemunas_wb (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ret_sp_valid,
  output logic          ret_sp_ready,
  input  logic [511:0]  ret_sp_data,
  input  logic [15:0]   ret_sp_mask,
  input  logic [5:0]    ret_sp_warp,
  input  logic [7:0]    ret_sp_reg,
  input  logic          ret_sp_half,
  input  logic [2:0]    ret_sp_ext,

  input  logic          ret_hit_valid,
  output logic          ret_hit_ready,
  input  logic [511:0]  ret_hit_data,
  input  logic [15:0]   ret_hit_mask,
  input  logic [5:0]    ret_hit_warp,
  input  logic [7:0]    ret_hit_reg,
  input  logic          ret_hit_half,
  input  logic [2:0]    ret_hit_ext,

  input  logic          ret_fill_valid,
  output logic          ret_fill_ready,
  input  logic [511:0]  ret_fill_data,
  input  logic [15:0]   ret_fill_mask,
  input  logic [5:0]    ret_fill_warp,
  input  logic [7:0]    ret_fill_reg,
  input  logic          ret_fill_half,
  input  logic [2:0]    ret_fill_ext,

  input  logic [7:0]    alu_valid,
  input  logic [95:0]   alu_addr,
  input  logic [127:0]  alu_mask,
  input  logic [4095:0] alu_data,

  output logic [7:0]    bank_valid,
  output logic [95:0]   bank_addr,
  output logic [127:0]  bank_mask,
  output logic [4095:0] bank_data,

  output logic [7:0]    rel_valid,
  output logic [47:0]   rel_warp,
  output logic [63:0]   rel_reg,
  output logic [7:0]    hold_alu,

  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 128 to 134 are stitched in the layout
  input  logic [135:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [135:0]  scan_out
);

  logic                core_rst_n;
  logic                tck_clk;

  logic [7:0]          slice_valid;
  logic [7:0][511:0]   slice_data;
  logic [7:0][15:0]    slice_mask;
  logic [7:0][5:0]     slice_warp;
  logic [7:0][7:0]     slice_reg;
  logic [7:0]          slice_half;
  logic [7:0][2:0]     slice_ext;
  logic [7:0]          slice_credit;
  logic [7:0][6:0]     slice_hwm;

  logic [7:0]          slice_rel_valid;
  logic [7:0][5:0]     slice_rel_warp;
  logic [7:0][7:0]     slice_rel_reg;
  logic [7:0]          slice_overflow;

  logic                quiesce;
  logic                router_idle;
  logic                mbist_en;
  logic                mbist_start;
  logic                mbist_hold;
  logic [7:0]          slice_mbist_done;
  logic [7:0][8:0]     slice_mbist_fail;
  logic                mbist_request;
  logic                mbist_done;
  logic [71:0]         mbist_result;

  // Core reset
  wb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // Test clock, from clk in test mode
  wb_clock_mux u_tck_mux (
    .func_clk    (tck),
    .test_clk    (clk),
    .select_test (test_mode),
    .clk_out     (tck_clk)
  );

  // Router
  wb_router u_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ret_sp_valid   (ret_sp_valid),
    .ret_sp_ready   (ret_sp_ready),
    .ret_sp_data    (ret_sp_data),
    .ret_sp_mask    (ret_sp_mask),
    .ret_sp_warp    (ret_sp_warp),
    .ret_sp_reg     (ret_sp_reg),
    .ret_sp_half    (ret_sp_half),
    .ret_sp_ext     (ret_sp_ext),
    .ret_hit_valid  (ret_hit_valid),
    .ret_hit_ready  (ret_hit_ready),
    .ret_hit_data   (ret_hit_data),
    .ret_hit_mask   (ret_hit_mask),
    .ret_hit_warp   (ret_hit_warp),
    .ret_hit_reg    (ret_hit_reg),
    .ret_hit_half   (ret_hit_half),
    .ret_hit_ext    (ret_hit_ext),
    .ret_fill_valid (ret_fill_valid),
    .ret_fill_ready (ret_fill_ready),
    .ret_fill_data  (ret_fill_data),
    .ret_fill_mask  (ret_fill_mask),
    .ret_fill_warp  (ret_fill_warp),
    .ret_fill_reg   (ret_fill_reg),
    .ret_fill_half  (ret_fill_half),
    .ret_fill_ext   (ret_fill_ext),
    .slice_valid    (slice_valid),
    .slice_data     (slice_data),
    .slice_mask     (slice_mask),
    .slice_warp     (slice_warp),
    .slice_reg      (slice_reg),
    .slice_half     (slice_half),
    .slice_ext      (slice_ext),
    .slice_credit   (slice_credit),
    .slice_hwm      (slice_hwm),
    .quiesce        (quiesce),
    .idle           (router_idle)
  );

  // Slices
  wb_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[0]),
    .in_data      (slice_data[0]),
    .in_mask      (slice_mask[0]),
    .in_warp      (slice_warp[0]),
    .in_reg       (slice_reg[0]),
    .in_half      (slice_half[0]),
    .in_ext       (slice_ext[0]),
    .in_credit    (slice_credit[0]),
    .alu_valid    (alu_valid[0]),
    .alu_addr     (alu_addr[11:0]),
    .alu_mask     (alu_mask[15:0]),
    .alu_data     (alu_data[511:0]),
    .bank_valid   (bank_valid[0]),
    .bank_addr    (bank_addr[11:0]),
    .bank_mask    (bank_mask[15:0]),
    .bank_data    (bank_data[511:0]),
    .rel_valid    (slice_rel_valid[0]),
    .rel_warp     (slice_rel_warp[0]),
    .rel_reg      (slice_rel_reg[0]),
    .rel_overflow (slice_overflow[0]),
    .hold_alu     (hold_alu[0]),
    .cfg_hwm      (slice_hwm[0]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[0]),
    .mbist_fail   (slice_mbist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  wb_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[1]),
    .in_data      (slice_data[1]),
    .in_mask      (slice_mask[1]),
    .in_warp      (slice_warp[1]),
    .in_reg       (slice_reg[1]),
    .in_half      (slice_half[1]),
    .in_ext       (slice_ext[1]),
    .in_credit    (slice_credit[1]),
    .alu_valid    (alu_valid[1]),
    .alu_addr     (alu_addr[23:12]),
    .alu_mask     (alu_mask[31:16]),
    .alu_data     (alu_data[1023:512]),
    .bank_valid   (bank_valid[1]),
    .bank_addr    (bank_addr[23:12]),
    .bank_mask    (bank_mask[31:16]),
    .bank_data    (bank_data[1023:512]),
    .rel_valid    (slice_rel_valid[1]),
    .rel_warp     (slice_rel_warp[1]),
    .rel_reg      (slice_rel_reg[1]),
    .rel_overflow (slice_overflow[1]),
    .hold_alu     (hold_alu[1]),
    .cfg_hwm      (slice_hwm[1]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[1]),
    .mbist_fail   (slice_mbist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  wb_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[2]),
    .in_data      (slice_data[2]),
    .in_mask      (slice_mask[2]),
    .in_warp      (slice_warp[2]),
    .in_reg       (slice_reg[2]),
    .in_half      (slice_half[2]),
    .in_ext       (slice_ext[2]),
    .in_credit    (slice_credit[2]),
    .alu_valid    (alu_valid[2]),
    .alu_addr     (alu_addr[35:24]),
    .alu_mask     (alu_mask[47:32]),
    .alu_data     (alu_data[1535:1024]),
    .bank_valid   (bank_valid[2]),
    .bank_addr    (bank_addr[35:24]),
    .bank_mask    (bank_mask[47:32]),
    .bank_data    (bank_data[1535:1024]),
    .rel_valid    (slice_rel_valid[2]),
    .rel_warp     (slice_rel_warp[2]),
    .rel_reg      (slice_rel_reg[2]),
    .rel_overflow (slice_overflow[2]),
    .hold_alu     (hold_alu[2]),
    .cfg_hwm      (slice_hwm[2]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[2]),
    .mbist_fail   (slice_mbist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  wb_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[3]),
    .in_data      (slice_data[3]),
    .in_mask      (slice_mask[3]),
    .in_warp      (slice_warp[3]),
    .in_reg       (slice_reg[3]),
    .in_half      (slice_half[3]),
    .in_ext       (slice_ext[3]),
    .in_credit    (slice_credit[3]),
    .alu_valid    (alu_valid[3]),
    .alu_addr     (alu_addr[47:36]),
    .alu_mask     (alu_mask[63:48]),
    .alu_data     (alu_data[2047:1536]),
    .bank_valid   (bank_valid[3]),
    .bank_addr    (bank_addr[47:36]),
    .bank_mask    (bank_mask[63:48]),
    .bank_data    (bank_data[2047:1536]),
    .rel_valid    (slice_rel_valid[3]),
    .rel_warp     (slice_rel_warp[3]),
    .rel_reg      (slice_rel_reg[3]),
    .rel_overflow (slice_overflow[3]),
    .hold_alu     (hold_alu[3]),
    .cfg_hwm      (slice_hwm[3]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[3]),
    .mbist_fail   (slice_mbist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  wb_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[4]),
    .in_data      (slice_data[4]),
    .in_mask      (slice_mask[4]),
    .in_warp      (slice_warp[4]),
    .in_reg       (slice_reg[4]),
    .in_half      (slice_half[4]),
    .in_ext       (slice_ext[4]),
    .in_credit    (slice_credit[4]),
    .alu_valid    (alu_valid[4]),
    .alu_addr     (alu_addr[59:48]),
    .alu_mask     (alu_mask[79:64]),
    .alu_data     (alu_data[2559:2048]),
    .bank_valid   (bank_valid[4]),
    .bank_addr    (bank_addr[59:48]),
    .bank_mask    (bank_mask[79:64]),
    .bank_data    (bank_data[2559:2048]),
    .rel_valid    (slice_rel_valid[4]),
    .rel_warp     (slice_rel_warp[4]),
    .rel_reg      (slice_rel_reg[4]),
    .rel_overflow (slice_overflow[4]),
    .hold_alu     (hold_alu[4]),
    .cfg_hwm      (slice_hwm[4]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[4]),
    .mbist_fail   (slice_mbist_fail[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[79:64]),
    .scan_out     (scan_out[79:64])
  );

  wb_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[5]),
    .in_data      (slice_data[5]),
    .in_mask      (slice_mask[5]),
    .in_warp      (slice_warp[5]),
    .in_reg       (slice_reg[5]),
    .in_half      (slice_half[5]),
    .in_ext       (slice_ext[5]),
    .in_credit    (slice_credit[5]),
    .alu_valid    (alu_valid[5]),
    .alu_addr     (alu_addr[71:60]),
    .alu_mask     (alu_mask[95:80]),
    .alu_data     (alu_data[3071:2560]),
    .bank_valid   (bank_valid[5]),
    .bank_addr    (bank_addr[71:60]),
    .bank_mask    (bank_mask[95:80]),
    .bank_data    (bank_data[3071:2560]),
    .rel_valid    (slice_rel_valid[5]),
    .rel_warp     (slice_rel_warp[5]),
    .rel_reg      (slice_rel_reg[5]),
    .rel_overflow (slice_overflow[5]),
    .hold_alu     (hold_alu[5]),
    .cfg_hwm      (slice_hwm[5]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[5]),
    .mbist_fail   (slice_mbist_fail[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[95:80]),
    .scan_out     (scan_out[95:80])
  );

  wb_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[6]),
    .in_data      (slice_data[6]),
    .in_mask      (slice_mask[6]),
    .in_warp      (slice_warp[6]),
    .in_reg       (slice_reg[6]),
    .in_half      (slice_half[6]),
    .in_ext       (slice_ext[6]),
    .in_credit    (slice_credit[6]),
    .alu_valid    (alu_valid[6]),
    .alu_addr     (alu_addr[83:72]),
    .alu_mask     (alu_mask[111:96]),
    .alu_data     (alu_data[3583:3072]),
    .bank_valid   (bank_valid[6]),
    .bank_addr    (bank_addr[83:72]),
    .bank_mask    (bank_mask[111:96]),
    .bank_data    (bank_data[3583:3072]),
    .rel_valid    (slice_rel_valid[6]),
    .rel_warp     (slice_rel_warp[6]),
    .rel_reg      (slice_rel_reg[6]),
    .rel_overflow (slice_overflow[6]),
    .hold_alu     (hold_alu[6]),
    .cfg_hwm      (slice_hwm[6]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[6]),
    .mbist_fail   (slice_mbist_fail[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[111:96]),
    .scan_out     (scan_out[111:96])
  );

  wb_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (slice_valid[7]),
    .in_data      (slice_data[7]),
    .in_mask      (slice_mask[7]),
    .in_warp      (slice_warp[7]),
    .in_reg       (slice_reg[7]),
    .in_half      (slice_half[7]),
    .in_ext       (slice_ext[7]),
    .in_credit    (slice_credit[7]),
    .alu_valid    (alu_valid[7]),
    .alu_addr     (alu_addr[95:84]),
    .alu_mask     (alu_mask[127:112]),
    .alu_data     (alu_data[4095:3584]),
    .bank_valid   (bank_valid[7]),
    .bank_addr    (bank_addr[95:84]),
    .bank_mask    (bank_mask[127:112]),
    .bank_data    (bank_data[4095:3584]),
    .rel_valid    (slice_rel_valid[7]),
    .rel_warp     (slice_rel_warp[7]),
    .rel_reg      (slice_rel_reg[7]),
    .rel_overflow (slice_overflow[7]),
    .hold_alu     (hold_alu[7]),
    .cfg_hwm      (slice_hwm[7]),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .mbist_hold   (mbist_hold),
    .mbist_done   (slice_mbist_done[7]),
    .mbist_fail   (slice_mbist_fail[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[127:112]),
    .scan_out     (scan_out[127:112])
  );

  // Release registers
  wb_release u_release (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_rel_valid),
    .slice_warp  (slice_rel_warp),
    .slice_reg   (slice_rel_reg),
    .rel_valid   (rel_valid),
    .rel_warp    (rel_warp),
    .rel_reg     (rel_reg)
  );

  // MBIST control
  wb_mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (mbist_request),
    .quiesce     (quiesce),
    .router_idle (router_idle),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_hold  (mbist_hold),
    .slice_done  (slice_mbist_done),
    .slice_fail  (slice_mbist_fail),
    .done        (mbist_done),
    .result      (mbist_result)
  );

  // TAP
  wb_tap u_tap (
    .tck           (tck_clk),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in[135]),
    .scan_out      (scan_out[135]),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_result  (mbist_result),
    .overflow      (slice_overflow)
  );

  // Top chains left to scan insertion
  assign scan_out[134:128] = 7'd0;

endmodule
