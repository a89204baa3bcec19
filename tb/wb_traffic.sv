// ----------------------------------------------------------------------------
// wb_traffic.sv    fragment and ALU address generator
// ----------------------------------------------------------------------------
package wb_traffic_pkg;

  import wb_model_pkg::*;
  import wb_random_pkg::*;

  class wb_traffic;
    wb_random   random;
    wb_model    model;
    int         serial = 0;

    // Knobs
    int         outstanding_limit = 32;
    logic [7:0] allowed_banks [STREAMS];
    int         pool_percent      = 50;
    int         mask_zero_percent = 5;
    int         config_percent    = 0;
    bit         config_marks      = 0;
    bit         config_aging      = 0;

    // Registers and addresses in flight
    int          outstanding [BANKS][logic [10:0]];
    int          load_pending[BANKS][logic [11:0]];
    int          alu_pending [BANKS][logic [11:0]];
    wb_fragment  pool[$];

    function new(wb_random random, wb_model model);
      this.random = random;
      this.model  = model;
      for (int s = 0; s < STREAMS; s++) allowed_banks[s] = 8'hFF;
    endfunction

    // Fragments
    function wb_fragment fragment(int stream, int bank, logic [10:0] key, logic half);
      wb_fragment  f = new();
      logic [11:0] address;
      f.stream    = stream;
      f.warp      = {key[10:7], 2'(bank >> 1)};
      f.reg_index = {key[6:0], 1'(bank)};
      f.half      = half;
      f.data      = random.wide();
      f.ext       = pick_ext(stream);
      f.mask      = pick_mask();
      f.serial    = ++serial;
      address     = f.address();
      load_pending[bank][address]++;
      return f;
    endfunction

    function wb_fragment config_packet(logic [15:0] mask, logic [511:0] data);
      wb_fragment f = new();
      f.stream    = STREAM_FILL;
      f.ext       = 3'd7;
      f.mask      = mask;
      f.data      = data;
      f.warp      = random.next();
      f.reg_index = random.next();
      f.half      = random.next();
      f.serial    = ++serial;
      return f;
    endfunction

    function wb_fragment random_config();
      logic [15:0]  mask;
      logic [511:0] data;
      int           pick;
      mask = 16'(random.next());
      data = random.wide();
      if (!config_marks) mask[7:0] = 8'h00;
      if (!config_aging) mask[8] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pick = random.below(10);
        data[32*b +: 7] = (pick == 0) ? 7'd0 : (pick == 1) ? 7'd64 + 7'(random.below(64))
                          : 7'd8 + 7'(random.below(57));
      end
      return config_packet(mask, data);
    endfunction

    function logic [2:0] pick_ext(int stream);
      if (stream == STREAM_FILL) return 3'(random.below(7));
      return 3'(random.below(8));
    endfunction

    function logic [15:0] pick_mask();
      int pick = random.below(100);
      if (pick < mask_zero_percent) return 16'h0000;
      if (pick < 40) return 16'hFFFF;
      return 16'(random.next());
    endfunction

    // Register keys
    function bit key_free(int bank, logic [10:0] key);
      if (outstanding[bank].exists(key)) return 0;
      if (alu_pending[bank].exists({key, 1'b0}) || alu_pending[bank].exists({key, 1'b1})) return 0;
      if (load_pending[bank].exists({key, 1'b0}) || load_pending[bank].exists({key, 1'b1})) return 0;
      return 1;
    endfunction

    function int pick_key(int bank, bit any_count = 0);
      logic [10:0] key;
      if (!any_count && outstanding[bank].num() >= outstanding_limit) return -1;
      for (int attempt = 0; attempt < 32; attempt++) begin
        key = 11'(random.next());
        if (key_free(bank, key)) return int'(key);
      end
      return -1;
    endfunction

    function void open_register(int bank, logic [10:0] key);
      outstanding[bank][key] = 0;
    endfunction

    // Next random item of a stream
    function wb_fragment next(int stream);
      wb_fragment first;
      wb_fragment second;
      int         bank;
      int         key;
      logic       half;
      if (stream == STREAM_FILL && config_percent > 0 && random.chance(config_percent)) begin
        return random_config();
      end
      if (pool.size() > 0 && random.chance(pool_percent)) begin
        for (int i = 0; i < pool.size(); i++) begin
          if (allowed_banks[stream][pool[i].bank()]) begin
            first = pool[i];
            pool.delete(i);
            first.stream = stream;
            first.ext = pick_ext(stream);
            return first;
          end
        end
      end
      if (allowed_banks[stream] == 0) return null;
      do bank = random.below(BANKS); while (!allowed_banks[stream][bank]);
      key = pick_key(bank);
      if (key < 0) return null;
      open_register(bank, 11'(key));
      half   = random.next();
      first  = fragment(stream, bank, 11'(key), half);
      second = fragment(stream, bank, 11'(key), !half);
      pool.push_back(second);
      return first;
    endfunction

    // Bookkeeping from the monitors
    function void load_done(wb_fragment f);
      int bank = f.bank();
      logic [11:0] address = f.address();
      if (load_pending[bank].exists(address)) begin
        load_pending[bank][address]--;
        if (load_pending[bank][address] <= 0) load_pending[bank].delete(address);
      end
    endfunction

    function void released(int bank, logic [10:0] key);
      if (outstanding[bank].exists(key)) outstanding[bank].delete(key);
    endfunction

    function int alu_address(int bank);
      logic [11:0] address;
      for (int attempt = 0; attempt < 32; attempt++) begin
        address = 12'(random.next());
        if (!load_pending[bank].exists(address)) return int'(address);
      end
      return -1;
    endfunction

    function void alu_issued(int bank, logic [11:0] address);
      alu_pending[bank][address]++;
    endfunction

    function void alu_done(int bank, logic [11:0] address);
      if (alu_pending[bank].exists(address)) begin
        alu_pending[bank][address]--;
        if (alu_pending[bank][address] <= 0) alu_pending[bank].delete(address);
      end
    endfunction

    // Core reset: every register with a half lost stays open until the next
    // reset, since its other half can only leave an entry without a release.
    function void reset_flush(wb_fragment presented[STREAMS]);
      wb_fragment keep[$];
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b].delete();
        load_pending[b].delete();
      end
      foreach (pool[i]) keep.push_back(pool[i]);
      for (int s = 0; s < STREAMS; s++) begin
        if (presented[s] != null && !presented[s].is_config()) keep.push_back(presented[s]);
      end
      foreach (keep[i]) begin
        outstanding[keep[i].bank()][keep[i].key()] = 1;
        load_pending[keep[i].bank()][keep[i].address()]++;
      end
    endfunction
  endclass

endpackage
