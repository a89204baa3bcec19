// ----------------------------------------------------------------------------
// wb_hold_tracker.sv    exact buffer occupancy and hold of one slice
// ----------------------------------------------------------------------------
// A bank is tracked exactly while every load to it is known to launch one
// edge after its acceptance. The tracker then rebuilds the buffer's
// occupancy and head-wait count from the bank writes and checks the bypass
// decision, the drain and hold_alu at every edge.
package wb_hold_tracker_pkg;

  import wb_model_pkg::*;
  import wb_report_pkg::*;
  import wb_scoreboard_pkg::*;

  localparam int HEAD_WAIT_LIMIT = 32;
  localparam int CREDITS         = 64;
  localparam int CREDIT_SLACK    = 8;

  class wb_hold_event;
    int     bank;
    longint edge_number;
    int     occupancy;
    int     head_wait;
    int     mark;
  endclass

  class wb_hold_tracker;
    wb_scoreboard board;

    bit           requested[BANKS];
    bit           exact[BANKS];
    int           occupancy[BANKS];
    int           head_wait[BANKS];
    bit           write_pending[BANKS];
    bit           hold_expected[BANKS];
    int           max_occupancy[BANKS];
    int           launched[BANKS];
    int           departed[BANKS];
    longint       departures[BANKS][$];
    int           checked[BANKS];
    wb_hold_event rises[$];
    int           collisions = 0;
    int           bypasses = 0;

    function new(wb_scoreboard board);
      this.board = board;
      for (int b = 0; b < BANKS; b++) begin
        requested[b] = 0;
        exact[b] = 0;
        occupancy[b] = 0;
        head_wait[b] = 0;
        write_pending[b] = 0;
        hold_expected[b] = 0;
        max_occupancy[b] = 0;
        launched[b] = 0;
        departed[b] = 0;
        checked[b] = 0;
      end
    endfunction

    function void request(int bank, bit on);
      requested[bank] = on;
      if (!on) exact[bank] = 0;
    endfunction

    function void drop_all();
      for (int b = 0; b < BANKS; b++) exact[b] = 0;
    endfunction

    bit           verbose = 0;

    function void lose(int bank, string reason);
      if (exact[bank] && verbose) note($sformatf("bank %0d: exact hold tracking paused (%s)", bank, reason));
      exact[bank] = 0;
    endfunction

    // Credits in use, taking every recent credit as not yet returned
    function int in_flight(int bank, longint edge_number);
      int returning = 0;
      for (int i = 0; i < departures[bank].size(); i++) begin
        if (departures[bank][i] > edge_number - CREDIT_SLACK) returning++;
      end
      return launched[bank] - departed[bank] + returning;
    endfunction

    // Launch of a load one edge after acceptance, if nothing can delay it
    function bit launch_known(wb_fragment f);
      longint a = f.accept_edge;
      int     bank = f.bank();
      if (f.previous != null && board.resolve_bound(f.previous) > a) return 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (s == f.stream) continue;
        if (board.expected[s][bank].size() > 0 && board.expected[s][bank][0].accept_edge <= a) return 0;
      end
      if (in_flight(bank, a) >= CREDITS) return 0;
      return 1;
    endfunction

    function void observe(longint t, logic [7:0] hold);
      for (int b = 0; b < BANKS; b++) begin
        wb_fragment written = board.written[b];
        wb_fragment arrival = null;
        bit         read_issue;
        bit         bypass;
        int         occupancy_next;
        int         head_wait_next;
        int         mark;
        bit         expect_hold;

        // Start from an empty buffer
        if (!exact[b]) begin
          if (requested[b] && !board.mbist_busy && board.pending_loads(b) == 0 &&
              !(board.reset_assert >= 0 && board.reset_release < 0) &&
              !(board.last_release >= 0 && t < board.last_release + 8)) begin
            exact[b] = 1;
            occupancy[b] = 0;
            head_wait[b] = 0;
            write_pending[b] = 0;
            hold_expected[b] = hold[b];
            launched[b] = 0;
            departed[b] = 0;
            departures[b].delete();
          end
          continue;
        end
        if (board.mbist_busy || (board.reset_assert >= 0 && board.reset_release < 0)) begin
          lose(b, "reset or MBIST");
          continue;
        end

        // Read issued at t-1
        read_issue = written != null && written.accept_edge + 4 != t;
        if (read_issue && t < written.accept_edge + 6) begin
          fail("drain", $sformatf("bank %0d: %s read before it was in the buffer", b, written.describe()));
        end
        if (read_issue) begin
          departures[b].push_back(t - 1);
          departed[b]++;
        end

        occupancy_next = occupancy[b] + int'(write_pending[b]) - int'(read_issue);
        head_wait_next = (occupancy[b] == 0 || read_issue) ? 0
                       : (head_wait[b] >= 63) ? 63 : head_wait[b] + 1;
        if (occupancy_next < 0) begin
          fail("drain", $sformatf("bank %0d: more buffer reads than writes", b));
          occupancy_next = 0;
        end
        if (occupancy[b] > 0 && !board.alu_at(b, t - 2) && !read_issue) begin
          fail("drain", $sformatf("bank %0d: free bank slot at edge %0d unused with %0d entries buffered",
                                  b, t, occupancy[b]));
        end

        // Hold register
        mark = board.mark_after(b, t - 2);
        if (mark < 0) begin
          lose(b, "configuration edge not known");
          continue;
        end
        expect_hold = occupancy_next >= mark || head_wait_next >= HEAD_WAIT_LIMIT;
        if (hold[b] !== expect_hold) begin
          fail("hold", $sformatf("bank %0d: hold_alu %b, expected %0d (occupancy %0d, mark %0d, head-wait %0d)",
                                 b, hold[b], expect_hold, occupancy_next, mark, head_wait_next));
        end
        if (expect_hold && !hold_expected[b]) begin
          wb_hold_event rise = new();
          rise.bank = b;
          rise.edge_number = t;
          rise.occupancy = occupancy_next;
          rise.head_wait = head_wait_next;
          rise.mark = mark;
          rises.push_back(rise);
          if (verbose) note($sformatf("bank %0d: hold rises, occupancy %0d, mark %0d, head-wait %0d", b,
                                      occupancy_next, mark, head_wait_next));
        end

        // Load reaching the bank-write mux at t
        foreach (board.recent[i]) begin
          if (board.recent[i].accept_edge == t - 4 && board.recent[i].bank() == b) arrival = board.recent[i];
        end
        write_pending[b] = 0;
        if (arrival != null) begin
          bit expect_bypass;
          if (!launch_known(arrival)) begin
            lose(b, $sformatf("launch of %s not known", arrival.describe()));
            continue;
          end
          arrival.launch_edge = arrival.accept_edge + 1;
          launched[b]++;
          expect_bypass = !board.alu_at(b, t - 2) && occupancy_next == 0 && !read_issue;
          bypass = written == arrival;
          if (bypass != expect_bypass) begin
            fail("bypass", $sformatf("bank %0d: %s %s, expected %s (ALU %0d, occupancy %0d, read %0d)", b,
                                     arrival.describe(), bypass ? "bypassed" : "buffered",
                                     expect_bypass ? "bypass" : "buffer", board.alu_at(b, t - 2),
                                     occupancy_next, read_issue));
          end
          if (bypass) begin
            departures[b].push_back(t);
            departed[b]++;
            bypasses++;
          end else begin
            write_pending[b] = 1;
            if (board.alu_at(b, t - 2)) collisions++;
          end
        end

        hold_expected[b] = expect_hold;
        occupancy[b] = occupancy_next;
        head_wait[b] = head_wait_next;
        if (occupancy_next > max_occupancy[b]) max_occupancy[b] = occupancy_next;
        checked[b]++;
        while (departures[b].size() > 0 && departures[b][0] < t - 2 * CREDIT_SLACK) void'(departures[b].pop_front());
      end
    endfunction
  endclass

endpackage
