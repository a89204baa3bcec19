// ----------------------------------------------------------------------------
// wb_arbiter.sv    aging arbiter of one slice
// ----------------------------------------------------------------------------
module wb_arbiter (
  input  logic [2:0]      request,
  input  logic [2:0]      aged,
  input  logic [2:0][2:0] older,
  output logic [2:0]      grant
);

  logic [2:0][2:0] beats;

  // Precedence
  // beats[t][s] is set where head t wins over head s. An aged head wins over
  // one that is not aged, and of two aged heads the older wins. Remaining
  // ties go to the higher stream index (fill 2, hit 1, scratchpad 0). The
  // diagonal of older is 0, so no head beats itself.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < 3; s++) begin
        beats[t][s] = (aged[t] & ~aged[s]) | (aged[t] & aged[s] & older[t][s]) | (~(aged[t] ^ aged[s]) & ~(aged[s] & older[s][t]) & (t > s));
      end
    end
  end

  // Grants
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      grant[s] = request[s];
      for (int t = 0; t < 3; t++) begin
        if (request[t] && beats[t][s]) begin
          grant[s] = 1'b0;
        end
      end
    end
  end

endmodule
