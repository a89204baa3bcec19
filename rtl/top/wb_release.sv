// ----------------------------------------------------------------------------
// wb_release.sv    east-column release registers
// ----------------------------------------------------------------------------
module wb_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      slice_valid,
  input  logic [7:0][5:0] slice_warp,
  input  logic [7:0][7:0] slice_reg,
  output logic [7:0]      rel_valid,
  output logic [47:0]     rel_warp,
  output logic [63:0]     rel_reg
);

  logic            reset_local_n;
  logic [7:0]      valid_q;
  logic [7:0][5:0] warp_q;
  logic [7:0][7:0] reg_q;

  // Local reset
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Release registers
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      valid_q <= 8'd0;
    end else begin
      valid_q <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    warp_q <= slice_warp;
    reg_q  <= slice_reg;
  end

  assign rel_valid = valid_q;
  assign rel_warp  = warp_q;
  assign rel_reg   = reg_q;

endmodule
