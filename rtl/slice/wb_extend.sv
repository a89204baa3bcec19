// ----------------------------------------------------------------------------
// wb_extend.sv    sub-word load extension of sixteen lanes
// ----------------------------------------------------------------------------
module wb_extend (
  input  logic [511:0] data,
  input  logic [2:0]   ext,
  output logic [511:0] extended
);

  logic signed_byte;
  logic signed_half;
  logic byte_load;
  logic half_load;

  // Type decode
  assign signed_byte = ext == 3'd1;
  assign signed_half = ext == 3'd3;
  assign byte_load   = ext == 3'd1 || ext == 3'd2;
  assign half_load   = ext == 3'd3 || ext == 3'd4;

  // Lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] word;
      logic        byte_sign;
      logic        half_sign;
      word      = data[32*lane +: 32];
      byte_sign = signed_byte & word[7];
      half_sign = signed_half & word[15];
      if (byte_load) begin
        extended[32*lane +: 32] = {{24{byte_sign}}, word[7:0]};
      end else if (half_load) begin
        extended[32*lane +: 32] = {{16{half_sign}}, word[15:0]};
      end else begin
        extended[32*lane +: 32] = word;
      end
    end
  end

endmodule
