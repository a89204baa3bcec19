// ----------------------------------------------------------------------------
// wb_drop.sv    spine drop mux of one slice
// ----------------------------------------------------------------------------
module wb_drop #(
  parameter int WIDTH = 546
) (
  input  logic [2:0]            select,
  input  logic [2:0][WIDTH-1:0] bus,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_fragment
);

  // Selects are one-hot, so an AND-OR is enough
  assign out_valid    = |select;
  assign out_fragment = ({WIDTH{select[0]}} & bus[0]) | ({WIDTH{select[1]}} & bus[1]) | ({WIDTH{select[2]}} & bus[2]);

endmodule
