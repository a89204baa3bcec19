// ----------------------------------------------------------------------------
// wb_arbiter.sv    aging arbiter of one slice
// ----------------------------------------------------------------------------
module wb_arbiter (
  input  logic [2:0]      request,
  input  logic [2:0]      aged,
  input  logic [2:0][3:0] age,
  output logic [2:0]      grant
);

  logic [2:0][6:0] rank;

  // Ranks
  // Aged heads compare by age, heads that are not aged only by stream. The
  // stream index (scratchpad 0, hit 1, fill 2) breaks ties, so ranks differ.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      rank[s] = {aged[s], aged[s] ? age[s] : 4'd0, 2'(s)};
    end
  end

  // Grants
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      grant[s] = request[s];
      for (int t = 0; t < 3; t++) begin
        if (t != s && request[t] && rank[t] > rank[s]) begin
          grant[s] = 1'b0;
        end
      end
    end
  end

endmodule
