// ----------------------------------------------------------------------------
// wb_scoreboard.sv    bank-write, release and reset checks
// ----------------------------------------------------------------------------
package wb_scoreboard_pkg;

  import wb_model_pkg::*;
  import wb_report_pkg::*;

  localparam longint LATER = 64'h3FFF_FFFF_FFFF_FFFF;

  class wb_alu_result;
    longint       sample_edge;
    logic [11:0]  address;
    logic [15:0]  mask;
    logic [511:0] data;
  endclass

  class wb_release;
    longint      due_edge;
    logic [5:0]  warp;
    logic [7:0]  reg_index;
  endclass

  class wb_scoreboard;
    wb_model      model;

    // Loads in flight, in stream order a bank
    wb_fragment   expected [STREAM_SLOTS][BANKS][$];
    wb_fragment   last_item[STREAMS];
    wb_fragment   recent[$];
    wb_fragment   configs[$];
    logic [6:0]   mark_base[BANKS];
    logic [3:0]   aging_base;

    // ALU results and releases in flight
    wb_alu_result alu_queue[BANKS][$];
    bit           alu_history[BANKS][longint];
    wb_release    release_queue[BANKS][$];

    // Results of the current edge
    wb_fragment   written[BANKS];
    logic [10:0]  released_key[BANKS];
    bit           released_now[BANKS];

    // Modes
    bit           no_alu = 0;
    bit           mbist_busy = 0;
    longint       reset_assert = -1;
    longint       reset_release = -1;
    longint       last_release = -1;
    longint       flushed_at = -1;

    int           coverage[string];

    function new(wb_model model);
      this.model = model;
      clear_config();
    endfunction

    function void count(string name, int amount = 1);
      if (coverage.exists(name)) coverage[name] += amount;
      else coverage[name] = amount;
    endfunction

    function int covered(string name);
      return coverage.exists(name) ? coverage[name] : 0;
    endfunction

    function void clear_config();
      for (int b = 0; b < BANKS; b++) mark_base[b] = MARK_RESET;
      aging_base = AGING_RESET;
      configs.delete();
    endfunction

    // Stream items
    function void accept(wb_fragment f, longint edge_number);
      f.accept_edge = edge_number;
      f.previous = last_item[f.stream];
      last_item[f.stream] = f;
      if (f.is_config()) begin
        model.configure(f);
        configs.push_back(f);
        count("config packets");
      end else begin
        model.predict(f);
        expected[f.stream][f.bank()].push_back(f);
        recent.push_back(f);
      end
    endfunction

    // Exact edge at which an item leaves its stream's head, or -1
    function longint resolve_exact(wb_fragment item);
      longint prior;
      if (!item.is_config()) return item.launch_edge;
      if (item.resolve_edge >= 0) return item.resolve_edge;
      prior = -1;
      if (item.previous != null) begin
        prior = resolve_exact(item.previous);
        if (prior < 0) return -1;
      end
      item.resolve_edge = ((prior > item.accept_edge) ? prior : item.accept_edge) + 1;
      return item.resolve_edge;
    endfunction

    // Latest edge by which an item has surely left its head
    function longint resolve_bound(wb_fragment item);
      longint prior;
      if (!item.is_config()) begin
        if (item.launch_edge >= 0) return item.launch_edge;
        if (item.write_edge >= 0) return item.write_edge - 3;
        return LATER;
      end
      if (item.resolve_edge >= 0) return item.resolve_edge;
      prior = -1;
      if (item.previous != null) begin
        prior = resolve_bound(item.previous);
        if (prior == LATER) return LATER;
      end
      return ((prior > item.accept_edge) ? prior : item.accept_edge) + 1;
    endfunction

    // Configuration in force after an edge; -1 where a packet's edge is unknown
    function int mark_after(int bank, longint edge_number);
      logic [6:0] value = mark_base[bank];
      foreach (configs[i]) begin
        longint consumed;
        if (configs[i].accept_edge >= edge_number) break;
        consumed = resolve_exact(configs[i]);
        if (consumed < 0) begin
          if (configs[i].mask[bank]) return -1;
          continue;
        end
        if (consumed > edge_number) break;
        if (configs[i].mask[bank]) value = wb_model::clamp_mark(configs[i].data[32*bank +: 7]);
      end
      return int'(value);
    endfunction

    function int aging_after(longint edge_number);
      logic [3:0] value = aging_base;
      foreach (configs[i]) begin
        longint consumed;
        if (configs[i].accept_edge >= edge_number) break;
        consumed = resolve_exact(configs[i]);
        if (consumed < 0) begin
          if (configs[i].mask[8]) return -1;
          continue;
        end
        if (consumed > edge_number) break;
        if (configs[i].mask[8]) value = configs[i].data[256 +: 4];
      end
      return (value == 0) ? 1 : int'(value);
    endfunction

    function void prune_configs(longint edge_number);
      while (configs.size() > 0) begin
        longint consumed = resolve_exact(configs[0]);
        if (consumed < 0 || consumed + 64 > edge_number) break;
        for (int b = 0; b < BANKS; b++) begin
          if (configs[0].mask[b]) mark_base[b] = wb_model::clamp_mark(configs[0].data[32*b +: 7]);
        end
        if (configs[0].mask[8]) aging_base = configs[0].data[256 +: 4];
        void'(configs.pop_front());
      end
    endfunction

    // ALU results
    function bit in_reset_window(longint edge_number);
      return reset_assert >= 0 && edge_number >= reset_assert + 5 && (reset_release < 0 || edge_number <= reset_release + 4);
    endfunction

    function bit alu_dropped(longint sample_edge);
      return in_reset_window(sample_edge) || in_reset_window(sample_edge + 1) || in_reset_window(sample_edge + 2);
    endfunction

    function void alu_sampled(int bank, longint edge_number, logic [11:0] address, logic [15:0] mask, logic [511:0] data);
      wb_alu_result result;
      alu_history[bank][edge_number] = 1;
      if (no_alu) fail("stimulus", "ALU result issued in a run without ALU traffic");
      if (alu_dropped(edge_number)) begin
        count("ALU results ignored in reset");
        return;
      end
      result = new();
      result.sample_edge = edge_number;
      result.address = address;
      result.mask = mask;
      result.data = data;
      alu_queue[bank].push_back(result);
    endfunction

    function bit alu_at(int bank, longint edge_number);
      return alu_history[bank].exists(edge_number);
    endfunction

    // Core reset
    function void reset_asserted(longint edge_number);
      reset_assert = edge_number;
      reset_release = -1;
    endfunction

    function void reset_released(longint edge_number);
      reset_release = edge_number;
      last_release = edge_number;
    endfunction

    function void flush(longint edge_number);
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < BANKS; b++) expected[s][b].delete();
        last_item[s] = null;
      end
      recent.delete();
      clear_config();
      for (int b = 0; b < BANKS; b++) begin
        while (alu_queue[b].size() > 0 && alu_queue[b][$].sample_edge + 2 >= edge_number) void'(alu_queue[b].pop_back());
        while (release_queue[b].size() > 0 && release_queue[b][$].due_edge >= edge_number) void'(release_queue[b].pop_back());
      end
      model.reset();
      flushed_at = edge_number;
      count("core resets");
    endfunction

    // Loads still to be written
    function int pending_loads(int bank = -1);
      int total = 0;
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank < 0 || bank == b) total += expected[s][b].size();
        end
      end
      return total;
    endfunction

    function int pending_other();
      int total = 0;
      for (int b = 0; b < BANKS; b++) total += alu_queue[b].size() + release_queue[b].size();
      return total;
    endfunction

    // Load launched at accept+1 that bypassed at accept+4, if the slice was idle
    function bit idle_path(wb_fragment f);
      longint a = f.accept_edge;
      int     bank = f.bank();
      if (mbist_busy) return 0;
      if (last_release >= 0 && a < last_release + 6) return 0;
      if (reset_assert >= 0 && reset_release < 0) return 0;
      if (f.previous != null && resolve_bound(f.previous) > a) return 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (expected[s][bank].size() == 0) continue;
        if (s == f.stream) begin
          if (expected[s][bank][0] != f) return 0;
          if (expected[s][bank].size() > 1 && expected[s][bank][1].accept_edge <= a) return 0;
        end else if (expected[s][bank][0].accept_edge <= a) begin
          return 0;
        end
      end
      if (alu_at(bank, a + 2)) return 0;
      return 1;
    endfunction

    // Edge by edge
    function void observe(longint t, logic [7:0] bank_valid, logic [95:0] bank_addr, logic [127:0] bank_mask,
                          logic [4095:0] bank_data, logic [7:0] rel_valid, logic [47:0] rel_warp,
                          logic [63:0] rel_reg, logic [2:0] ready, logic [7:0] hold);
      wb_fragment idle[$];

      // Nothing is judged before the first reset has acted
      for (int b = 0; b < BANKS; b++) begin
        written[b] = null;
        released_now[b] = 0;
      end
      if (flushed_at < 0) return;

      // Loads that must bypass at this edge
      while (recent.size() > 0 && recent[0].accept_edge < t - 4) void'(recent.pop_front());
      foreach (recent[i]) begin
        if (recent[i].accept_edge == t - 4 && idle_path(recent[i])) idle.push_back(recent[i]);
      end

      // Ports in reset
      if (in_reset_window(t)) begin
        if (ready !== 3'b000) fail("reset", $sformatf("ret ready %b while in reset", ready));
        if (hold !== 8'hFF) fail("reset", $sformatf("hold_alu %b while in reset", hold));
        if (bank_valid !== 8'h00) fail("reset", $sformatf("bank_valid %b while in reset", bank_valid));
        if (rel_valid !== 8'h00) fail("reset", $sformatf("rel_valid %b while in reset", rel_valid));
      end
      if (reset_release >= 0 && t == reset_release + 5) begin
        if (ready !== 3'b111) fail("reset", $sformatf("ret ready %b at R+5, expected all high", ready));
        if (hold !== 8'h00) fail("reset", $sformatf("hold_alu %b at R+5, expected all low", hold));
        count("reset ends checked");
      end
      if (flushed_at >= 0) begin
        if ($isunknown(bank_valid)) fail("x", $sformatf("bank_valid %b", bank_valid));
        if ($isunknown(rel_valid)) fail("x", $sformatf("rel_valid %b", rel_valid));
        if ($isunknown(ready)) fail("x", $sformatf("ret ready %b", ready));
        if ($isunknown(hold)) fail("x", $sformatf("hold_alu %b", hold));
      end

      for (int b = 0; b < BANKS; b++) begin
        logic [11:0]  address = bank_addr[12*b +: 12];
        logic [15:0]  mask    = bank_mask[16*b +: 16];
        logic [511:0] data    = bank_data[512*b +: 512];

        // ALU result due
        if (alu_queue[b].size() > 0 && alu_queue[b][0].sample_edge + 2 < t) begin
          fail("alu", $sformatf("bank %0d: ALU result of edge %0d lost", b, alu_queue[b][0].sample_edge));
          void'(alu_queue[b].pop_front());
        end
        if (alu_queue[b].size() > 0 && alu_queue[b][0].sample_edge + 2 == t) begin
          wb_alu_result result = alu_queue[b].pop_front();
          if (bank_valid[b] !== 1'b1) begin
            fail("alu", $sformatf("bank %0d: ALU result of edge %0d not written 3 cycles later", b, result.sample_edge));
          end else if (address !== result.address || mask !== result.mask || data !== result.data) begin
            fail("alu", $sformatf("bank %0d: ALU write addr %03h mask %04h, expected addr %03h mask %04h%s", b,
                                  address, mask, result.address, result.mask,
                                  (data !== result.data) ? ", data differs" : ""));
          end
          count("ALU writes");
          continue;
        end

        // Load write
        if (bank_valid[b] === 1'b1) begin
          wb_fragment f = null;
          int         stream = -1;
          for (int s = 0; s < STREAMS; s++) begin
            if (expected[s][b].size() > 0 && expected[s][b][0].address() === address) begin
              f = expected[s][b][0];
              stream = s;
              break;
            end
          end
          if (f == null) begin
            string heads = "";
            for (int s = 0; s < STREAMS; s++) begin
              if (expected[s][b].size() > 0) heads = {heads, $sformatf(" s%0d:%03h", s, expected[s][b][0].address())};
            end
            fail("load", $sformatf("bank %0d: unexpected write addr %03h mask %04h (stream heads:%s)", b, address, mask, heads));
            continue;
          end
          void'(expected[stream][b].pop_front());
          f.write_edge = t;
          written[b] = f;
          if (mask !== f.mask || data !== f.expected_data) begin
            fail("load", $sformatf("bank %0d: %s written with mask %04h%s", b, f.describe(), mask,
                                   (data !== f.expected_data) ? ", data differs from the extension" : ""));
          end
          if (t == f.accept_edge + 4) f.launch_edge = f.accept_edge + 1;
          else if (no_alu) f.launch_edge = t - 3;
          count("load writes");
          count($sformatf("ext %0d stream %0d", f.ext, f.stream));
          if (f.mask == 0) count("mask 0 halves");

          // Completion tracker
          begin
            wb_release rel;
            logic [5:0] warp;
            logic [7:0] reg_index;
            if (model.track_write(b, address, warp, reg_index)) begin
              rel = new();
              rel.due_edge = t + 2;
              rel.warp = warp;
              rel.reg_index = reg_index;
              release_queue[b].push_back(rel);
            end
          end
        end else if (bank_valid[b] !== 1'b0 && flushed_at >= 0) begin
          fail("x", $sformatf("bank %0d: bank_valid unknown", b));
        end
      end

      // Bypass latency
      foreach (idle[i]) begin
        if (written[idle[i].bank()] != idle[i]) begin
          fail("bypass", $sformatf("%s accepted at %0d into an idle slice, not on the bank 5 cycles later",
                                   idle[i].describe(), idle[i].accept_edge));
        end else begin
          count("bypass latency checks");
        end
      end

      // Releases
      for (int b = 0; b < BANKS; b++) begin
        wb_release rel = null;
        if (release_queue[b].size() > 0 && release_queue[b][0].due_edge == t) rel = release_queue[b].pop_front();
        if (rel_valid[b] === 1'b1) begin
          if (rel == null) begin
            fail("release", $sformatf("bank %0d: unexpected release warp %0d reg %0d", b,
                                      rel_warp[6*b +: 6], rel_reg[8*b +: 8]));
          end else if (rel_warp[6*b +: 6] !== rel.warp || rel_reg[8*b +: 8] !== rel.reg_index) begin
            fail("release", $sformatf("bank %0d: release warp %0d reg %0d, expected warp %0d reg %0d", b,
                                      rel_warp[6*b +: 6], rel_reg[8*b +: 8], rel.warp, rel.reg_index));
          end else begin
            count("releases");
          end
        end else if (rel != null) begin
          fail("release", $sformatf("bank %0d: release of warp %0d reg %0d missing two cycles after its write",
                                    b, rel.warp, rel.reg_index));
        end
        if (rel != null) begin
          released_now[b] = 1;
          released_key[b] = {rel.warp[5:2], rel.reg_index[7:1]};
        end
      end

      prune_configs(t);
      if (t % 256 == 0) begin
        for (int b = 0; b < BANKS; b++) begin
          longint oldest;
          while (alu_history[b].first(oldest) && oldest < t - 64) alu_history[b].delete(oldest);
        end
      end
    endfunction
  endclass

endpackage
