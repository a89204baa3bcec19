// ----------------------------------------------------------------------------
// wb_random.sv    seeded random source of the testbench
// ----------------------------------------------------------------------------
// An own generator keeps the stimulus the same in every simulator and in
// gate-level runs, which reseed $urandom.
package wb_random_pkg;

  class wb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

endpackage
