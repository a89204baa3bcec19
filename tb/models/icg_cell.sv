// ----------------------------------------------------------------------------
// icg_cell.sv    clock-gate cell model for the project's own simulations
// ----------------------------------------------------------------------------
// Sign-off brings its own cell models; this one serves the make targets that
// simulate the RTL outside it.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
