// ----------------------------------------------------------------------------
// wb_arbiter_checker.sv    router arbitration and aging check
// ----------------------------------------------------------------------------
// Without ALU results every load bypasses, so its launch is three edges
// before its bank write. The checker rebuilds each stream's head and age
// from the acceptances and launches and checks every slice's winner.
package wb_arbiter_checker_pkg;

  import wb_model_pkg::*;
  import wb_report_pkg::*;
  import wb_scoreboard_pkg::*;

  class wb_arbiter_checker;
    wb_scoreboard board;
    bit           enabled = 0;
    wb_fragment   items[STREAM_SLOTS][$];
    longint       last_resolved[STREAMS];
    int           decisions = 0;
    int           contested = 0;
    int           aged_wins = 0;
    int           three_way = 0;

    function new(wb_scoreboard board);
      this.board = board;
      flush();
    endfunction

    function void flush();
      for (int s = 0; s < STREAMS; s++) begin
        items[s].delete();
        last_resolved[s] = -1;
      end
    endfunction

    function void accepted(wb_fragment f);
      if (enabled) items[f.stream].push_back(f);
    endfunction

    // Aging rule: aged first, then the larger age, then fill, hit, scratchpad
    static function bit beats(int stream, int age, int other_stream, int other_age, int limit);
      bit aged = age >= limit;
      bit other_aged = other_age >= limit;
      if (aged != other_aged) return aged;
      if (aged && age != other_age) return age > other_age;
      return stream > other_stream;
    endfunction

    function void observe(longint t);
      longint     c = t - 4;
      wb_fragment head[STREAMS];
      int         age[STREAMS];
      int         limit;
      if (!enabled) return;

      // Heads during the cycle after edge c
      for (int s = 0; s < STREAMS; s++) begin
        head[s] = null;
        while (items[s].size() > 0) begin
          longint resolved = board.resolve_exact(items[s][0]);
          if (resolved < 0 || resolved > c) break;
          last_resolved[s] = resolved;
          void'(items[s].pop_front());
        end
        if (items[s].size() > 0 && items[s][0].accept_edge <= c && !items[s][0].is_config()) begin
          longint since = (last_resolved[s] > items[s][0].accept_edge) ? last_resolved[s] : items[s][0].accept_edge;
          head[s] = items[s][0];
          age[s] = (c - since > AGE_LIMIT) ? AGE_LIMIT : int'(c - since);
        end
      end

      // Every launch at c+1 comes from a head
      for (int b = 0; b < BANKS; b++) begin
        wb_fragment w = board.written[b];
        if (w != null && w.launch_edge == c + 1 && head[w.stream] != w) begin
          fail("arbiter", $sformatf("%s launched at %0d while not at the head of its stream", w.describe(), c + 1));
        end
      end

      limit = board.aging_after(c);
      if (limit < 0) return;

      // Winner of each slice
      for (int b = 0; b < BANKS; b++) begin
        int count = 0;
        int winner = -1;
        string ages = "";
        for (int s = 0; s < STREAMS; s++) begin
          if (head[s] == null || head[s].bank() != b) continue;
          count++;
          ages = {ages, $sformatf(" s%0d age %0d", s, age[s])};
          if (winner < 0 || beats(s, age[s], winner, age[winner], limit)) winner = s;
        end
        if (count == 0) continue;
        decisions++;
        if (count > 1) contested++;
        if (count == 3) three_way++;
        if (count > 1 && age[winner] >= limit) aged_wins++;
        for (int s = 0; s < STREAMS; s++) begin
          if (head[s] == null || head[s].bank() != b) continue;
          if (s == winner && head[s].launch_edge != c + 1) begin
            fail("arbiter", $sformatf("slice %0d, cycle after edge %0d: stream %0d should win (limit %0d:%s), launched %0d",
                                      b, c, s, limit, ages, head[s].launch_edge));
          end else if (s != winner && head[s].launch_edge == c + 1) begin
            fail("arbiter", $sformatf("slice %0d, cycle after edge %0d: stream %0d launched, stream %0d should win (limit %0d:%s)",
                                      b, c, s, winner, limit, ages));
          end
        end
      end
    endfunction
  endclass

endpackage
