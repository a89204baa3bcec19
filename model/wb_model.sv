// ----------------------------------------------------------------------------
// wb_model.sv    reference model of the writeback stage
// ----------------------------------------------------------------------------
package wb_model_pkg;

  localparam int BANKS       = 8;
  localparam int STREAMS     = 3;
  localparam int STREAM_SP   = 0;
  localparam int STREAM_HIT  = 1;
  localparam int STREAM_FILL = 2;

  // Arrays of queues inside classes are sized to a power of two: Verilator
  // 5.046 loses queue entries in class members of other sizes.
  localparam int STREAM_SLOTS = 4;

  localparam logic [6:0] MARK_RESET  = 7'd48;
  localparam logic [3:0] AGING_RESET = 4'd8;
  localparam int         AGE_LIMIT   = 15;

  // Fragment and its bookkeeping
  class wb_fragment;
    int           stream;
    logic [511:0] data;
    logic [15:0]  mask;
    logic [5:0]   warp;
    logic [7:0]   reg_index;
    logic         half;
    logic [2:0]   ext;

    int           serial;
    logic [511:0] expected_data;
    longint       accept_edge   = -1;
    longint       write_edge    = -1;
    longint       launch_edge   = -1;
    longint       resolve_edge  = -1;
    int           alu_offset    = -1;
    wb_fragment   previous;

    function int bank();
      return int'({warp[1:0], reg_index[0]});
    endfunction

    function logic [11:0] address();
      return {warp[5:2], reg_index[7:1], half};
    endfunction

    function logic [10:0] key();
      return {warp[5:2], reg_index[7:1]};
    endfunction

    function bit is_config();
      return stream == STREAM_FILL && ext == 3'd7;
    endfunction

    function string describe();
      return $sformatf("#%0d stream %0d bank %0d addr %03h half %0d ext %0d mask %04h",
                       serial, stream, bank(), address(), half, ext, mask);
    endfunction
  endclass

  // Reference model
  class wb_model;
    int          tracker_entries;
    logic [6:0]  mark [BANKS];
    logic [3:0]  aging_limit;

    bit          entry_valid [BANKS][];
    logic [10:0] entry_key   [BANKS][];
    logic [1:0]  entry_halves[BANKS][];
    bit          overflow    [BANKS];
    int          releases    [BANKS];

    function new(int tracker_entries);
      this.tracker_entries = tracker_entries;
      for (int b = 0; b < BANKS; b++) begin
        entry_valid[b]  = new[tracker_entries];
        entry_key[b]    = new[tracker_entries];
        entry_halves[b] = new[tracker_entries];
        releases[b] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        mark[b] = MARK_RESET;
        overflow[b] = 0;
        for (int i = 0; i < tracker_entries; i++) begin
          entry_valid[b][i] = 0;
        end
      end
      aging_limit = AGING_RESET;
    endfunction

    // Configuration
    static function logic [6:0] clamp_mark(logic [6:0] value);
      if (value == 7'd0) return 7'd1;
      if (value > 7'd64) return 7'd64;
      return value;
    endfunction

    function void configure(wb_fragment packet);
      for (int b = 0; b < BANKS; b++) begin
        if (packet.mask[b]) mark[b] = clamp_mark(packet.data[32*b +: 7]);
      end
      if (packet.mask[8]) aging_limit = packet.data[256 +: 4];
    endfunction

    // Extension
    static function logic [511:0] extend(logic [511:0] data, logic [2:0] ext);
      logic [511:0] result;
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] word;
        word = data[32*lane +: 32];
        case (ext)
          3'd1:    word = {{24{word[7]}}, word[7:0]};
          3'd2:    word = {24'd0, word[7:0]};
          3'd3:    word = {{16{word[15]}}, word[15:0]};
          3'd4:    word = {16'd0, word[15:0]};
          default: word = word;
        endcase
        result[32*lane +: 32] = word;
      end
      return result;
    endfunction

    function void predict(wb_fragment fragment);
      fragment.expected_data = extend(fragment.data, fragment.ext);
    endfunction

    // Completion tracker, in bank-write order
    function bit track_write(int bank, logic [11:0] address,
                             output logic [5:0] warp, output logic [7:0] reg_index);
      logic [10:0] key;
      int          half;
      int          free_entry;
      key  = address[11:1];
      half = int'(address[0]);
      warp = {key[10:7], 2'(bank >> 1)};
      reg_index = {key[6:0], 1'(bank)};
      for (int i = 0; i < tracker_entries; i++) begin
        if (entry_valid[bank][i] && entry_key[bank][i] == key) begin
          if (entry_halves[bank][i][half]) return 0;
          entry_valid[bank][i] = 0;
          releases[bank]++;
          return 1;
        end
      end
      free_entry = -1;
      for (int i = 0; i < tracker_entries; i++) begin
        if (!entry_valid[bank][i]) begin
          free_entry = i;
          break;
        end
      end
      if (free_entry < 0) begin
        overflow[bank] = 1;
        return 0;
      end
      entry_valid[bank][free_entry]  = 1;
      entry_key[bank][free_entry]    = key;
      entry_halves[bank][free_entry] = (half == 0) ? 2'b01 : 2'b10;
      return 0;
    endfunction

    function int entries_in_use(int bank);
      int count = 0;
      for (int i = 0; i < tracker_entries; i++) count += int'(entry_valid[bank][i]);
      return count;
    endfunction

    function logic [7:0] overflow_flags();
      logic [7:0] flags;
      for (int b = 0; b < BANKS; b++) flags[b] = overflow[b];
      return flags;
    endfunction
  endclass

endpackage
