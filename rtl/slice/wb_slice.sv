// ----------------------------------------------------------------------------
// wb_slice.sv    writeback slice of one register bank
// ----------------------------------------------------------------------------
module wb_slice #(
  parameter int TRACKER_ENTRIES = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_mask,
  input  logic [5:0]   in_warp,
  input  logic [7:0]   in_reg,
  input  logic         in_half,
  input  logic [2:0]   in_ext,
  output logic         in_credit,
  input  logic         alu_valid,
  input  logic [11:0]  alu_addr,
  input  logic [15:0]  alu_mask,
  input  logic [511:0] alu_data,
  output logic         bank_valid,
  output logic [11:0]  bank_addr,
  output logic [15:0]  bank_mask,
  output logic [511:0] bank_data,
  output logic         rel_valid,
  output logic [5:0]   rel_warp,
  output logic [7:0]   rel_reg,
  output logic         rel_overflow,
  output logic         hold_alu,
  input  logic [6:0]   cfg_hwm,
  input  logic         mbist_en,
  input  logic         mbist_start,
  input  logic         mbist_hold,
  output logic         mbist_done,
  output logic [8:0]   mbist_fail,
  // Scan is stitched in the layout, and the slice has no test-mode logic, so
  // test_mode and scan_in are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic         local_reset_n;

  logic         ingress_clk;
  logic         ingress_valid;
  logic [511:0] ingress_data;
  logic [15:0]  ingress_mask;
  logic [5:0]   ingress_warp;
  logic [7:0]   ingress_reg;
  logic         ingress_half;
  logic [2:0]   ingress_ext;
  logic [511:0] extended_data;

  logic         staging_clk;
  logic         staging_valid;
  logic [511:0] staging_data;
  logic [15:0]  staging_mask;
  logic [11:0]  staging_addr;
  logic [2:0]   staging_bank;

  logic         alu_first_clk;
  logic         alu_first_valid;
  logic [11:0]  alu_first_addr;
  logic [15:0]  alu_first_mask;
  logic [511:0] alu_first_data;
  logic         alu_second_clk;
  logic         alu_second_valid;
  logic [11:0]  alu_second_addr;
  logic [15:0]  alu_second_mask;
  logic [511:0] alu_second_data;

  logic         buffer_empty;
  logic         read_issue;
  logic         staging_write;
  logic         bypass_next;
  logic         read_pending;
  logic         bypass_pending;
  logic [575:0] buffer_write_word;
  logic [575:0] buffer_read_word;
  logic [6:0]   occupancy;
  logic [5:0]   head_wait;
  logic [6:0]   mark;
  logic         hold_alu_n;

  logic         select_alu;
  logic         select_read;
  logic         select_bypass;
  logic         bank_clk;
  logic         bank_enable;
  logic [511:0] bank_data_next;
  logic [15:0]  bank_mask_next;
  logic [11:0]  bank_addr_next;
  logic [11:0]  load_addr_next;
  logic [2:0]   load_bank_next;

  logic         mbist_active;
  logic         mbist_select;
  logic         mbist_go;
  logic         mbist_read;
  logic         mbist_write;
  logic [5:0]   mbist_address;
  logic         mbist_value;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  wb_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge clk) begin
    ingress_valid <= local_reset_n & in_valid;
  end

  always_ff @(posedge ingress_clk) begin
    ingress_data <= in_data;
    ingress_mask <= in_mask;
    ingress_warp <= in_warp;
    ingress_reg  <= in_reg;
    ingress_half <= in_half;
    ingress_ext  <= in_ext;
  end

  // ==========================================================================
  // Extension and staging register
  // ==========================================================================

  wb_extend u_extend (
    .data     (ingress_data),
    .ext      (ingress_ext),
    .extended (extended_data)
  );

  wb_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge clk) begin
    staging_valid <= local_reset_n & ingress_valid;
  end

  always_ff @(posedge staging_clk) begin
    staging_data <= extended_data;
    staging_mask <= ingress_mask;
    staging_addr <= {ingress_warp[5:2], ingress_reg[7:1], ingress_half};
    staging_bank <= {ingress_warp[1:0], ingress_reg[0]};
  end

  // ==========================================================================
  // ALU pipeline
  // ==========================================================================

  wb_clock_gate u_gate_alu_first (
    .clk         (clk),
    .enable      (alu_valid),
    .test_enable (scan_en),
    .gated_clk   (alu_first_clk)
  );

  always_ff @(posedge clk) begin
    alu_first_valid <= local_reset_n & alu_valid;
  end

  always_ff @(posedge alu_first_clk) begin
    alu_first_addr <= alu_addr;
    alu_first_mask <= alu_mask;
    alu_first_data <= alu_data;
  end

  wb_clock_gate u_gate_alu_second (
    .clk         (clk),
    .enable      (alu_first_valid),
    .test_enable (scan_en),
    .gated_clk   (alu_second_clk)
  );

  always_ff @(posedge clk) begin
    alu_second_valid <= local_reset_n & alu_first_valid;
  end

  always_ff @(posedge alu_second_clk) begin
    alu_second_addr <= alu_first_addr;
    alu_second_mask <= alu_first_mask;
    alu_second_data <= alu_first_data;
  end

  // ==========================================================================
  // Drain and bypass
  // ==========================================================================

  // A read is issued only in a cycle whose first ALU register is empty, so
  // its data meets a free bank-write slot two edges later. The bypass for the
  // next cycle is decided now from the same registers, so the bank-write mux
  // selects all come from flip-flops.
  assign buffer_empty  = occupancy == 7'd0;
  assign read_issue    = !alu_first_valid && !buffer_empty && !mbist_active;
  assign staging_write = staging_valid && !bypass_pending;
  assign bypass_next   = ingress_valid && !alu_first_valid && buffer_empty && !staging_write;

  always_ff @(posedge clk) begin
    read_pending   <= local_reset_n & read_issue;
    bypass_pending <= local_reset_n & bypass_next;
  end

  // Separate copies drive the 543 select loads of the bank-write mux, so the
  // control registers above keep a light load.
  always_ff @(posedge clk) begin
    select_alu    <= local_reset_n & alu_first_valid;
    select_read   <= local_reset_n & read_issue;
    select_bypass <= local_reset_n & bypass_next;
  end

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  assign buffer_write_word = {33'd0, staging_bank, staging_addr, staging_mask, staging_data};

  wb_stage_buffer u_buffer (
    .clk           (clk),
    .reset_n       (local_reset_n),
    .write_enable  (staging_write),
    .write_word    (buffer_write_word),
    .read_enable   (read_issue),
    .read_word     (buffer_read_word),
    .mbist_enable  (mbist_select),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_address (mbist_address),
    .mbist_value   (mbist_value)
  );

  // ==========================================================================
  // Occupancy, head wait and hold
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      occupancy <= 7'd0;
    end else begin
      occupancy <= occupancy + {6'd0, staging_write} - {6'd0, read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n || read_issue || buffer_empty) begin
      head_wait <= 6'd0;
    end else begin
      head_wait <= head_wait + {5'd0, ~&head_wait};
    end
  end

  always_ff @(posedge clk) begin
    mark <= cfg_hwm;
  end

  // The register keeps the complement of the hold. ASAP7 flip-flops have a QN
  // output only, so the pin is then driven by QN with no inverter, which the
  // 90 ps left inside the slice for this port cannot afford.
  always_ff @(posedge clk) begin
    hold_alu_n <= local_reset_n && !mbist_hold && occupancy < mark && !head_wait[5];
  end

  assign hold_alu = !hold_alu_n;

  // ==========================================================================
  // Credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    in_credit <= local_reset_n & (read_issue | bypass_pending);
  end

  // ==========================================================================
  // Bank-write mux and register
  // ==========================================================================

  // The selects are one-hot flip-flops, so the macro read data passes one
  // AND-OR level on its way to the register.
  assign bank_data_next = ({512{select_alu}}    & alu_second_data)
                        | ({512{select_read}}   & buffer_read_word[511:0])
                        | ({512{select_bypass}} & staging_data);

  assign bank_mask_next = ({16{select_alu}}    & alu_second_mask)
                        | ({16{select_read}}   & buffer_read_word[527:512])
                        | ({16{select_bypass}} & staging_mask);

  assign bank_addr_next = ({12{select_alu}}    & alu_second_addr)
                        | ({12{select_read}}   & buffer_read_word[539:528])
                        | ({12{select_bypass}} & staging_addr);

  // The tracker takes loads only, through a mux of its own, so ALU writes do
  // not toggle its lookup register.
  assign load_addr_next = ({12{select_read}}   & buffer_read_word[539:528])
                        | ({12{select_bypass}} & staging_addr);

  assign load_bank_next = ({3{select_read}}   & buffer_read_word[542:540])
                        | ({3{select_bypass}} & staging_bank);

  assign bank_enable = alu_second_valid | read_pending | bypass_pending;

  wb_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge clk) begin
    bank_valid <= local_reset_n & bank_enable;
  end

  always_ff @(posedge bank_clk) begin
    bank_data <= bank_data_next;
    bank_mask <= bank_mask_next;
    bank_addr <= bank_addr_next;
  end

  // ==========================================================================
  // Completion tracker
  // ==========================================================================

  wb_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk           (clk),
    .reset_n       (local_reset_n),
    .load_valid    (read_pending | bypass_pending),
    .load_addr     (load_addr_next),
    .load_bank     (load_bank_next),
    .release_valid (rel_valid),
    .release_warp  (rel_warp),
    .release_reg   (rel_reg),
    .overflow      (rel_overflow)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // The port mux of the macros has its own copy of the enable, because its
  // 600 loads would otherwise slow the read issue.
  always_ff @(posedge clk) begin
    mbist_active <= local_reset_n & mbist_en;
    mbist_select <= local_reset_n & mbist_en;
    mbist_go     <= local_reset_n & mbist_start;
  end

  wb_mbist_engine u_mbist (
    .clk          (clk),
    .reset_n      (local_reset_n),
    .enable       (mbist_active),
    .start        (mbist_go),
    .read_data    (buffer_read_word),
    .read_enable  (mbist_read),
    .write_enable (mbist_write),
    .address      (mbist_address),
    .write_value  (mbist_value),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = 16'd0;

endmodule
