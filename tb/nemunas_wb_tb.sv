// ----------------------------------------------------------------------------
// nemunas_wb_tb.sv    self-checking testbench of nemunas_wb
// ----------------------------------------------------------------------------
module nemunas_wb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wb_model_pkg::*;
  import wb_report_pkg::*;
  import wb_random_pkg::*;
  import wb_traffic_pkg::*;
  import wb_scoreboard_pkg::*;
  import wb_hold_tracker_pkg::*;
  import wb_arbiter_checker_pkg::*;

  localparam logic [31:0] IDCODE          = 32'h04E5_7001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_OVERFLOW     = 4'b1010;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam int          MBIST_CYCLES    = 640;

  localparam int ALU_OFF    = 0;
  localparam int ALU_RANDOM = 1;
  localparam int ALU_FULL   = 2;
  localparam int ALU_GAPPED = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string  test            = "streams";
  int     seed            = 1;
  int     tracker_entries = 64;
  real    period_ns       = 1.0;
  longint max_cycles      = 60000;
  string  fault           = "";
  bit     trace = 0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [2:0]    ret_valid = '0;
  wire  [2:0]    ret_ready;
  logic [511:0]  ret_data [STREAMS];
  logic [15:0]   ret_mask [STREAMS];
  logic [5:0]    ret_warp [STREAMS];
  logic [7:0]    ret_reg  [STREAMS];
  logic          ret_half [STREAMS];
  logic [2:0]    ret_ext  [STREAMS];
  logic [7:0]    alu_valid = '0;
  logic [95:0]   alu_addr = '0;
  logic [127:0]  alu_mask = '0;
  logic [4095:0] alu_data = '0;
  wire  [7:0]    bank_valid;
  wire  [95:0]   bank_addr;
  wire  [127:0]  bank_mask;
  wire  [4095:0] bank_data;
  wire  [7:0]    rel_valid;
  wire  [47:0]   rel_warp;
  wire  [63:0]   rel_reg;
  wire  [7:0]    hold_alu;
  wire           tck;
  wire           tms;
  wire           tdi;
  wire           tdo;
  wire           trst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [135:0]  scan_in = '0;
  wire  [135:0]  scan_out;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      ret_data[s] = '0;
      ret_mask[s] = '0;
      ret_warp[s] = '0;
      ret_reg[s]  = '0;
      ret_half[s] = '0;
      ret_ext[s]  = '0;
    end
  end

  nemunas_wb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ret_sp_valid   (ret_valid[STREAM_SP]),
    .ret_sp_ready   (ret_ready[STREAM_SP]),
    .ret_sp_data    (ret_data[STREAM_SP]),
    .ret_sp_mask    (ret_mask[STREAM_SP]),
    .ret_sp_warp    (ret_warp[STREAM_SP]),
    .ret_sp_reg     (ret_reg[STREAM_SP]),
    .ret_sp_half    (ret_half[STREAM_SP]),
    .ret_sp_ext     (ret_ext[STREAM_SP]),
    .ret_hit_valid  (ret_valid[STREAM_HIT]),
    .ret_hit_ready  (ret_ready[STREAM_HIT]),
    .ret_hit_data   (ret_data[STREAM_HIT]),
    .ret_hit_mask   (ret_mask[STREAM_HIT]),
    .ret_hit_warp   (ret_warp[STREAM_HIT]),
    .ret_hit_reg    (ret_reg[STREAM_HIT]),
    .ret_hit_half   (ret_half[STREAM_HIT]),
    .ret_hit_ext    (ret_ext[STREAM_HIT]),
    .ret_fill_valid (ret_valid[STREAM_FILL]),
    .ret_fill_ready (ret_ready[STREAM_FILL]),
    .ret_fill_data  (ret_data[STREAM_FILL]),
    .ret_fill_mask  (ret_mask[STREAM_FILL]),
    .ret_fill_warp  (ret_warp[STREAM_FILL]),
    .ret_fill_reg   (ret_reg[STREAM_FILL]),
    .ret_fill_half  (ret_half[STREAM_FILL]),
    .ret_fill_ext   (ret_ext[STREAM_FILL]),
    .alu_valid      (alu_valid),
    .alu_addr       (alu_addr),
    .alu_mask       (alu_mask),
    .alu_data       (alu_data),
    .bank_valid     (bank_valid),
    .bank_addr      (bank_addr),
    .bank_mask      (bank_mask),
    .bank_data      (bank_data),
    .rel_valid      (rel_valid),
    .rel_warp       (rel_warp),
    .rel_reg        (rel_reg),
    .hold_alu       (hold_alu),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wb_jtag_driver u_jtag (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  wb_random          random;
  wb_model           model;
  wb_traffic         traffic;
  wb_scoreboard      board;
  wb_hold_tracker    tracker;
  wb_arbiter_checker arbiter;

  longint     edges = 0;
  event       cycle_done;
  wb_fragment presented[STREAMS];
  wb_fragment directed[STREAM_SLOTS][$];
  bit         stream_random[STREAMS];
  int         stream_rate[STREAMS];
  logic [2:0] ready_seen = '0;
  longint     first_accept[STREAMS];
  longint     accepted_total = 0;

  int         alu_mode[BANKS];
  int         alu_rate[BANKS];
  int         gap_wait = 8;
  int         gap_margin = 20;
  longint     last_gap[BANKS];
  bit         alu_plan[BANKS][longint];
  longint     alu_due_edge[$];
  int         alu_due_bank[$];
  logic [11:0] alu_due_address[$];
  int         alu_directed_skipped = 0;

  longint     hold_run = 0;
  logic [10:0] keys[BANKS][$];
  logic [71:0] planted_flags = '0;
  longint     hold_windows[$];
  longint     hold_window_lengths[$];

  always @(posedge clk) edges <= edges + 1;

  // ==========================================================================
  // Edge monitor and drivers, at every falling edge of clk
  // ==========================================================================
  always @(negedge clk) begin
    cycle(edges);
    -> cycle_done;
  end

  function automatic void cycle(longint t);
    now_edge = t;

    // Transfers at edge t
    for (int s = 0; s < STREAMS; s++) begin
      if (ret_valid[s] && ready_seen[s] === 1'b1 && presented[s] != null) begin
        wb_fragment f = presented[s];
        presented[s] = null;
        board.accept(f, t);
        arbiter.accepted(f);
        if (trace) $display("TRACE %0d accept %s", t, f.describe());
        accepted_total++;
        if (first_accept[s] < 0 && board.reset_assert >= 0 && t > board.reset_assert + 5) first_accept[s] = t;
        if (f.alu_offset > 0) alu_plan[f.bank()][t + f.alu_offset] = 1'b0;
      end
    end

    // ALU results sampled at edge t
    for (int b = 0; b < BANKS; b++) begin
      if (alu_valid[b]) begin
        board.alu_sampled(b, t, alu_addr[12*b +: 12], alu_mask[16*b +: 16], alu_data[512*b +: 512]);
        alu_due_edge.push_back(t + 2);
        alu_due_bank.push_back(b);
        alu_due_address.push_back(alu_addr[12*b +: 12]);
      end
    end

    // Core reset takes effect
    if (board.reset_assert >= 0 && t == board.reset_assert + 5) begin
      board.flush(t);
      arbiter.flush();
      traffic.reset_flush(presented);
      tracker.drop_all();
    end

    // Checks
    if (trace) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b]) $display("TRACE %0d bank %0d write %03h mask %04h", t, b, bank_addr[12*b +: 12], bank_mask[16*b +: 16]);
        if (rel_valid[b]) $display("TRACE %0d bank %0d release warp %0d reg %0d", t, b, rel_warp[6*b +: 6], rel_reg[8*b +: 8]);
      end
    end
    board.observe(t, bank_valid, bank_addr, bank_mask, bank_data, rel_valid, rel_warp, rel_reg, ret_ready, hold_alu);
    tracker.observe(t, hold_alu);
    arbiter.observe(t);
    for (int b = 0; b < BANKS; b++) begin
      if (board.written[b] != null) traffic.load_done(board.written[b]);
      if (board.released_now[b]) traffic.released(b, board.released_key[b]);
    end
    while (alu_due_edge.size() > 0 && alu_due_edge[0] <= t) begin
      traffic.alu_done(alu_due_bank[0], alu_due_address[0]);
      void'(alu_due_edge.pop_front());
      void'(alu_due_bank.pop_front());
      void'(alu_due_address.pop_front());
    end

    // Stretches with every hold_alu high, as MBIST control forces them
    if (hold_alu === 8'hFF && !board.in_reset_window(t)) begin
      hold_run++;
    end else begin
      if (hold_run >= MBIST_CYCLES) begin
        hold_windows.push_back(t);
        hold_window_lengths.push_back(hold_run);
      end
      hold_run = 0;
    end

    if (t >= max_cycles) begin
      fail("watchdog", $sformatf("run passed %0d cycles", max_cycles));
      finish_run();
    end

    drive_streams();
    drive_alu(t);
    ready_seen = ret_ready;
  endfunction

  // Return streams
  function automatic void drive_streams();
    for (int s = 0; s < STREAMS; s++) begin
      if (presented[s] == null) begin
        if (directed[s].size() > 0) begin
          presented[s] = directed[s].pop_front();
        end else if (stream_random[s] && random.chance(stream_rate[s])) begin
          presented[s] = traffic.next(s);
        end
      end
      if (presented[s] != null) begin
        ret_valid[s] = 1'b1;
        ret_data[s]  = presented[s].data;
        ret_mask[s]  = presented[s].mask;
        ret_warp[s]  = presented[s].warp;
        ret_reg[s]   = presented[s].reg_index;
        ret_half[s]  = presented[s].half;
        ret_ext[s]   = presented[s].ext;
      end else begin
        ret_valid[s] = 1'b0;
      end
    end
  endfunction

  // ALU ports: no new result in the cycle after hold_alu is seen high
  function automatic void drive_alu(longint t);
    for (int b = 0; b < BANKS; b++) begin
      longint next_edge = t + 1;
      int     planned = -1;
      bit     issue = 0;
      int     address;
      alu_valid[b] = 1'b0;
      if (alu_plan[b].exists(next_edge)) begin
        planned = int'(alu_plan[b][next_edge]);
        alu_plan[b].delete(next_edge);
      end
      if (planned == 1) begin
        issue = 1;
      end else if (hold_alu[b] === 1'b0) begin
        case (alu_mode[b])
          ALU_RANDOM: issue = random.chance(alu_rate[b]);
          ALU_FULL:   issue = 1;
          ALU_GAPPED: begin
            issue = !(tracker.exact[b] && tracker.head_wait[b] >= gap_wait && next_edge > last_gap[b] + 4 &&
                      tracker.occupancy[b] < int'(model.mark[b]) - gap_margin);
            if (!issue) last_gap[b] = next_edge;
          end
          default:    issue = 0;
        endcase
        if (planned == 0) issue = 1;
      end else if (planned == 0) begin
        alu_directed_skipped++;
      end
      if (issue) begin
        address = traffic.alu_address(b);
        if (address >= 0) begin
          alu_valid[b] = 1'b1;
          alu_addr[12*b +: 12] = 12'(address);
          alu_mask[16*b +: 16] = random.chance(5) ? 16'h0000 : 16'(random.next());
          alu_data[512*b +: 512] = random.wide();
          traffic.alu_issued(b, 12'(address));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit drained();
    for (int s = 0; s < STREAMS; s++) begin
      if (presented[s] != null || directed[s].size() > 0) return 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (alu_plan[b].num() > 0) return 0;
    end
    return board.pending_loads() == 0 && board.pending_other() == 0 && alu_due_edge.size() == 0;
  endfunction

  task automatic wait_drained(int limit = 3000);
    int waited = 0;
    while (!drained()) begin
      @(cycle_done);
      waited++;
      if (waited >= limit) begin
        fail("timeout", $sformatf("%0d loads still outstanding after %0d cycles", board.pending_loads(), limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic void streams_on(int sp_rate, int hit_rate, int fill_rate);
    stream_rate[STREAM_SP]   = sp_rate;
    stream_rate[STREAM_HIT]  = hit_rate;
    stream_rate[STREAM_FILL] = fill_rate;
    for (int s = 0; s < STREAMS; s++) stream_random[s] = stream_rate[s] > 0;
  endfunction

  function automatic void alu_all(int mode, int rate = 50);
    for (int b = 0; b < BANKS; b++) begin
      alu_mode[b] = mode;
      alu_rate[b] = rate;
    end
  endfunction

  // Remaining halves go out on streams allowed for their bank
  function automatic void flush_pool();
    while (traffic.pool.size() > 0) begin
      wb_fragment f = traffic.pool.pop_front();
      int         stream;
      do stream = random.below(STREAMS); while (!traffic.allowed_banks[stream][f.bank()]);
      f.stream = stream;
      f.ext = traffic.pick_ext(stream);
      directed[stream].push_back(f);
    end
  endfunction

  task automatic quiet(int limit = 3000);
    streams_on(0, 0, 0);
    alu_all(ALU_OFF);
    flush_pool();
    wait_drained(limit);
  endtask

  function automatic logic [10:0] open_key(int bank);
    int key = traffic.pick_key(bank, 1);
    if (key < 0) begin
      fail("stimulus", $sformatf("no free register key on bank %0d", bank));
      key = 0;
    end
    traffic.open_register(bank, 11'(key));
    return 11'(key);
  endfunction

  function automatic wb_fragment load(int stream, int bank, logic [10:0] key, logic half);
    wb_fragment f = traffic.fragment(stream, bank, key, half);
    return f;
  endfunction

  function automatic void send(wb_fragment f);
    directed[f.stream].push_back(f);
  endfunction

  // Both halves of one new register, back to back on one stream
  function automatic void send_register(int stream, int bank);
    logic [10:0] key = open_key(bank);
    send(load(stream, bank, key, 1'b0));
    send(load(stream, bank, key, 1'b1));
  endfunction

  function automatic wb_fragment send_config(logic [15:0] mask, logic [511:0] data);
    wb_fragment packet = traffic.config_packet(mask, data);
    send(packet);
    return packet;
  endfunction

  function automatic wb_fragment send_mark(int bank, int value);
    logic [511:0] data = random.wide();
    data[32*bank +: 7] = 7'(value);
    return send_config(16'(1 << bank), data);
  endfunction

  function automatic wb_fragment send_aging(int value);
    logic [511:0] data = random.wide();
    data[256 +: 4] = 4'(value);
    return send_config(16'h0100, data);
  endfunction

  task automatic wait_consumed(wb_fragment packet);
    int waited = 0;
    while (packet.accept_edge < 0 || board.resolve_exact(packet) < 0 || board.resolve_exact(packet) + 3 > edges) begin
      @(cycle_done);
      if (++waited > 2000) begin
        fail("timeout", "configuration packet not consumed");
        return;
      end
    end
  endtask

  // Core reset: rst_n low from edge E for low_cycles edges
  task automatic core_reset(int low_cycles, bit alu_in_reset = 0);
    longint assert_edge;
    longint release_edge;
    assert_edge = edges + 1;
    rst_n = 1'b0;
    board.reset_asserted(assert_edge);
    for (int s = 0; s < STREAMS; s++) first_accept[s] = -1;
    tracker.drop_all();
    if (alu_in_reset) begin
      for (int b = 0; b < BANKS; b++) begin
        alu_plan[b][assert_edge + 3] = 1'b1;
        alu_plan[b][assert_edge + 6] = 1'b1;
      end
    end
    wait_cycles(low_cycles);
    release_edge = edges + 1;
    rst_n = 1'b1;
    board.reset_released(release_edge);
    if (alu_in_reset) begin
      for (int b = 0; b < BANKS; b++) begin
        alu_plan[b][release_edge + 4] = 1'b1;
        alu_plan[b][release_edge + 5] = 1'b1;
      end
    end
    while (edges < release_edge + 5) @(cycle_done);
  endtask

  // ==========================================================================
  // TAP accesses
  // ==========================================================================
  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    u_jtag.scan_ir(code, captured);
    if (captured[1:0] !== 2'b01) fail("tap", $sformatf("instruction register captured %b, expected xx01", captured));
  endtask

  task automatic check_idcode();
    logic [127:0] value;
    tap_instruction(IR_IDCODE);
    u_jtag.scan_dr(32, '0, value);
    if (value[31:0] !== IDCODE) fail("tap", $sformatf("IDCODE %08h, expected %08h", value[31:0], IDCODE));
    else board.count("IDCODE reads");
  endtask

  task automatic read_status(output logic [72:0] status);
    logic [127:0] value;
    tap_instruction(IR_MBIST_STATUS);
    u_jtag.scan_dr(73, '0, value);
    status = value[72:0];
  endtask

  task automatic check_overflow(input string when, input bit load_instruction = 1);
    logic [127:0] value;
    logic [127:0] pattern = 128'h5A3C;
    logic [7:0]   expected;
    if (load_instruction) tap_instruction(IR_OVERFLOW);
    u_jtag.scan_dr(16, pattern, value);
    expected = model.overflow_flags();
    if (value[7:0] !== expected) begin
      fail("overflow", $sformatf("%s: OVERFLOW reads %b, expected %b", when, value[7:0], expected));
    end
    if (value[15:8] !== pattern[7:0]) begin
      fail("tap", $sformatf("%s: OVERFLOW register is not 8 bits long (%h)", when, value[15:0]));
    end
    board.count("overflow reads");
  endtask

  task automatic start_mbist();
    logic [127:0] value;
    tap_instruction(IR_MBIST_START);
    u_jtag.scan_dr(1, 128'd1, value);
    board.count("MBIST starts");
  endtask

  // Fail bits of +mbist_fault and of the faults planted at run time
  function automatic logic [72:0] expected_status();
    logic [72:0] status = 73'd1;
    int          slice = -1;
    int          macro = -1;
    for (int i = 0; i + 8 < fault.len(); i++) begin
      if (fault.substr(i, i + 7) == "u_slice_") slice = int'(fault[i + 8]) - 48;
      if (fault.substr(i, i + 7) == "u_sram_d") macro = int'(fault[i + 8]) - 48;
    end
    for (int i = 0; i + 9 < fault.len(); i++) begin
      if (fault.substr(i, i + 9) == "u_sram_tag") macro = 8;
    end
    if (fault.len() > 0 && (slice < 0 || macro < 0)) fail("stimulus", {"cannot read the macro from +mbist_fault=", fault});
    if (slice >= 0 && macro >= 0) status[1 + 9 * slice + macro] = 1'b1;
    status[72:1] |= planted_flags;
    return status;
  endfunction

  function automatic string macro_target(int slice, int macro);
    return $sformatf("u_slice_%0d,u_sram_%s", slice, (macro == 8) ? "tag" : $sformatf("d%0d", macro));
  endfunction

  // Planted faults in half of the 72 macros, on a checkerboard of slice and
  // macro, one bit a macro at a place that moves with the macro
  function automatic void plant_faults(int half, bit value);
    for (int s = 0; s < BANKS; s++) begin
      for (int m = 0; m < 9; m++) begin
        if ((s + m) % 2 == half) begin
          fakeregfile_fault_pkg::plant(macro_target(s, m), (7 * s + 13 * m + 31 * half) % 64, value);
          planted_flags[9 * s + m] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void clear_faults();
    fakeregfile_fault_pkg::clear();
    planted_flags = '0;
  endfunction

  task automatic poll_mbist(input string when, input int polls = 8);
    logic [72:0] status;
    logic [72:0] expected = expected_status();
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (status[0] === 1'b1) begin
        if (status !== expected) begin
          fail("mbist", $sformatf("%s: MBIST_STATUS %h, expected %h", when, status, expected));
        end else begin
          board.count("MBIST results");
        end
        return;
      end
      if (status[72:1] !== '0) fail("mbist", $sformatf("%s: fail flags %h with done low", when, status));
    end
    fail("mbist", $sformatf("%s: MBIST not done after %0d status reads", when, polls));
  endtask

  function automatic int windows_since(longint edge_number);
    int count = 0;
    foreach (hold_windows[i]) if (hold_windows[i] - hold_window_lengths[i] >= edge_number) count++;
    return count;
  endfunction

  task automatic wait_window(longint since, int limit);
    int waited = 0;
    while (windows_since(since) == 0) begin
      @(cycle_done);
      if (++waited > limit) begin
        fail("mbist", $sformatf("no MBIST hold of %0d cycles within %0d cycles", MBIST_CYCLES, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each stream alone, extensions, halves, configuration packets
  task automatic run_streams();
    wb_fragment pair[$];
    board.no_alu = 1;
    arbiter.enabled = 1;

    // Each stream alone
    traffic.config_aging = 1;
    traffic.config_marks = 1;
    for (int s = 0; s < STREAMS; s++) begin
      traffic.config_percent = (s == STREAM_FILL) ? 6 : 0;
      streams_on(s == 0 ? 90 : 0, s == 1 ? 90 : 0, s == 2 ? 90 : 0);
      wait_cycles(160);
      quiet();
    end
    traffic.config_percent = 0;

    // Every extension type on every stream, with sign bits set and clear
    for (int s = 0; s < STREAMS; s++) begin
      for (int ext = 0; ext < 8; ext++) begin
        for (int sign = 0; sign < 2; sign++) begin
          int          bank = random.below(BANKS);
          logic [10:0] key = open_key(bank);
          for (int half = 0; half < 2; half++) begin
            wb_fragment f = load(s, bank, key, 1'(half));
            if (s == STREAM_FILL && ext == 7) f.ext = 3'(random.below(7));
            else f.ext = 3'(ext);
            for (int lane = 0; lane < 16; lane++) begin
              f.data[32*lane + 7]  = 1'(sign ^ lane[0]);
              f.data[32*lane + 15] = 1'(sign ^ lane[1]);
            end
            send(f);
          end
        end
      end
    end
    wait_drained();

    // Both halves back to back into an idle slice
    begin
      logic [10:0] key = open_key(1);
      pair.delete();
      pair.push_back(load(STREAM_HIT, 1, key, 1'b1));
      pair.push_back(load(STREAM_HIT, 1, key, 1'b0));
      send(pair[0]);
      send(pair[1]);
      wait_drained();
      if (pair[1].write_edge != pair[0].write_edge + 1) begin
        fail("halves", $sformatf("halves written at %0d and %0d, expected back to back", pair[0].write_edge, pair[1].write_edge));
      end
    end

    // Both halves from two streams in one cycle, one with mask 0
    begin
      logic [10:0] key = open_key(6);
      pair.delete();
      pair.push_back(load(STREAM_SP, 6, key, 1'b0));
      pair.push_back(load(STREAM_FILL, 6, key, 1'b1));
      pair[1].mask = 16'h0000;
      send(pair[0]);
      send(pair[1]);
      wait_drained();
      if (pair[0].accept_edge != pair[1].accept_edge) fail("stimulus", "halves not presented in one cycle");
    end

    // Configuration packets among fragments of all three streams
    traffic.config_percent = 4;
    streams_on(80, 80, 80);
    wait_cycles(500);
    quiet();

    for (int s = 0; s < STREAMS; s++) begin
      for (int ext = 0; ext < 8; ext++) begin
        if (s == STREAM_FILL && ext == 7) continue;
        if (board.covered($sformatf("ext %0d stream %0d", ext, s)) == 0) begin
          fail("coverage", $sformatf("extension %0d never written from stream %0d", ext, s));
        end
      end
    end
    if (board.covered("mask 0 halves") == 0) fail("coverage", "no half with mask 0");
    if (board.covered("config packets") < 10) fail("coverage", "too few configuration packets");
    if (arbiter.contested == 0) fail("coverage", "no contested arbitration");
  endtask

  // Two and three sources on one bank under every aging limit, a bank each
  task automatic run_aging();
    int limits[BANKS] = '{8, 0, 1, 3, 15, 2, 6, 10};
    board.no_alu = 1;
    arbiter.enabled = 1;
    foreach (limits[b]) begin
      for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'(1 << b);
      if (b > 0) wait_consumed(send_aging(limits[b]));
      streams_on(100, 100, 0);
      wait_cycles(80);
      streams_on(100, 100, 100);
      wait_cycles(120);
      quiet();
    end

    // Two banks shared by three streams
    for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'hC0;
    wait_consumed(send_aging(4));
    streams_on(100, 100, 100);
    wait_cycles(300);
    quiet();

    if (arbiter.three_way == 0) fail("coverage", "no three-way arbitration");
    if (arbiter.aged_wins == 0) fail("coverage", "no aged head won");
  endtask

  // ALU results against loads in one bank slot, and mixed traffic
  task automatic run_alu();
    int bank = 3;

    // Mixed traffic
    streams_on(60, 60, 60);
    alu_all(ALU_RANDOM, 50);
    wait_cycles(500);
    quiet();

    // One stream into a tracked bank, ALU results placed on the bypass slot
    for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'hFF;
    tracker.request(bank, 1);
    alu_mode[bank] = ALU_RANDOM;
    alu_rate[bank] = 10;
    wait_cycles(10);
    for (int i = 0; i < 60; i++) begin
      logic [10:0] key = open_key(bank);
      for (int half = 0; half < 2; half++) begin
        wb_fragment f = load(STREAM_SP, bank, key, 1'(half));
        int pick = random.below(6);
        f.alu_offset = (pick < 3) ? -1 : pick - 2;
        send(f);
      end
      wait_cycles(random.below(12));
    end
    wait_drained();
    alu_mode[bank] = ALU_OFF;
    if (tracker.collisions < 10) fail("coverage", $sformatf("only %0d loads met an ALU result in their bypass slot", tracker.collisions));
    if (tracker.bypasses < 10) fail("coverage", $sformatf("only %0d tracked bypasses", tracker.bypasses));
    if (tracker.checked[bank] < 200) fail("coverage", $sformatf("bank %0d tracked exactly for only %0d cycles", bank, tracker.checked[bank]));

    // Halves of one register from two streams, under ALU traffic
    tracker.request(bank, 0);
    streams_on(70, 70, 70);
    traffic.pool_percent = 30;
    alu_all(ALU_RANDOM, 70);
    wait_cycles(400);
    quiet();
  endtask

  // Marks, clamping, a lowered mark and the head-wait rule, a bank each
  task automatic run_config();
    int          values[7] = '{48, 0, 1, 64, 65, 127, 20};
    wb_fragment  packet;
    longint      start;
    for (int b = 0; b < BANKS; b++) tracker.request(b, 1);
    traffic.mask_zero_percent = 0;

    // Buffer filled past each mark
    foreach (values[bank]) begin
      int  mark = int'(wb_model::clamp_mark(7'(values[bank])));
      bit  reached = 0;
      if (values[bank] != 48) wait_consumed(send_mark(bank, values[bank]));
      wait_cycles(8);
      if (!tracker.exact[bank]) fail("stimulus", "bank not tracked exactly before a mark phase");
      start = edges;
      alu_mode[bank] = ALU_GAPPED;
      wait_cycles(4);
      for (int n = 0; n < (mark + 17) / 2; n++) send_register(STREAM_SP, bank);
      while (!reached && edges < start + 800) begin
        @(cycle_done);
        foreach (tracker.rises[r]) begin
          if (tracker.rises[r].bank == bank && tracker.rises[r].edge_number > start &&
              tracker.rises[r].head_wait < 32 && tracker.rises[r].occupancy == mark && tracker.rises[r].mark == mark) begin
            reached = 1;
          end
        end
      end
      if (!reached) fail("coverage", $sformatf("mark %0d (written %0d) never raised the hold of bank %0d", mark, values[bank], bank));
      wait_cycles(12);
      alu_mode[bank] = ALU_OFF;
      wait_drained();
      if (mark < 64 && tracker.max_occupancy[bank] <= mark) fail("coverage", $sformatf("buffer never passed mark %0d", mark));
      board.count($sformatf("mark %0d", mark));
    end

    // Mark lowered below the occupancy in mid-traffic
    wait_consumed(send_mark(7, 64));
    wait_cycles(8);
    start = edges;
    alu_mode[7] = ALU_GAPPED;
    for (int n = 0; n < 24; n++) send_register(STREAM_SP, 7);
    while (tracker.occupancy[7] < 30 && edges < start + 400) @(cycle_done);
    if (!tracker.exact[7] || tracker.occupancy[7] < 30) fail("stimulus", "buffer not filled before lowering the mark");
    packet = send_mark(7, 10);
    wait_consumed(packet);
    wait_cycles(4);
    begin
      longint consumed = board.resolve_exact(packet);
      bit     seen = 0;
      foreach (tracker.rises[r]) begin
        if (tracker.rises[r].bank == 7 && tracker.rises[r].edge_number == consumed + 2 && tracker.rises[r].mark == 10) seen = 1;
      end
      if (!seen) fail("coverage", $sformatf("lowered mark: no tracked hold rise at edge %0d", consumed + 2));
    end
    alu_mode[7] = ALU_OFF;
    wait_drained();

    // One buffered load below the mark in every slice, behind an ALU result in every cycle
    begin
      logic [511:0] data = random.wide();
      for (int b = 0; b < BANKS; b++) data[32*b +: 7] = 7'd48;
      wait_consumed(send_config(16'h00FF, data));
    end
    wait_cycles(8);
    start = edges;
    alu_all(ALU_FULL);
    wait_cycles(6);
    for (int b = 0; b < BANKS; b++) begin
      keys[b].delete();
      keys[b].push_back(open_key(b));
      send(load(b % STREAMS, b, keys[b][0], 1'b0));
    end
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      bit seen = 0;
      foreach (tracker.rises[r]) begin
        if (tracker.rises[r].bank == b && tracker.rises[r].edge_number > start &&
            tracker.rises[r].head_wait == 32 && tracker.rises[r].occupancy == 1) seen = 1;
      end
      if (!seen) fail("coverage", $sformatf("bank %0d: head-wait hold not seen on a single buffered load", b));
    end
    alu_all(ALU_OFF);
    for (int b = 0; b < BANKS; b++) send(load(b % STREAMS, b, keys[b][0], 1'b1));
    wait_drained();
    for (int b = 0; b < BANKS; b++) tracker.request(b, 0);
    traffic.mask_zero_percent = 5;
  endtask

  function automatic void shuffle(int bank);
    for (int i = keys[bank].size() - 1; i > 0; i--) begin
      int          j = random.below(i + 1);
      logic [10:0] kept = keys[bank][i];
      keys[bank][i] = keys[bank][j];
      keys[bank][j] = kept;
    end
  endfunction

  // First or second halves of the listed registers, spread over the streams
  function automatic void send_halves(logic half, int first, int count);
    for (int i = first; i < first + count; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (i < keys[b].size()) send(load((b + i + int'(half)) % STREAMS, b, keys[b][i], half));
      end
    end
  endfunction

  // Eight passes free one entry in every group of eight, at a place that
  // moves with the group and the pass, and fill the holes again. A pick that
  // also takes a hole above the lowest one leaves the last new register
  // without an entry.
  task automatic refill_holes(int full);
    int groups = (full + 7) / 8;
    for (int pass = 0; pass < 8; pass++) begin
      int holes[BANKS];
      for (int b = 0; b < BANKS; b++) begin
        holes[b] = 0;
        for (int g = 0; g < groups; g++) begin
          int          entry = 8 * g + (g + pass) % 8;
          logic [10:0] key;
          int          found[$];
          if (entry >= full) continue;
          if (!model.entry_valid[b][entry]) begin
            fail("stimulus", $sformatf("bank %0d: tracker entry %0d free before its pass", b, entry));
            continue;
          end
          key = model.entry_key[b][entry];
          found = keys[b].find_first_index(k) with (k == key);
          if (found.size() == 0) begin
            fail("stimulus", $sformatf("bank %0d: entry %0d holds an unknown key", b, entry));
            continue;
          end
          keys[b].delete(found[0]);
          send(load((b + g) % STREAMS, b, key, 1'b1));
          holes[b]++;
        end
      end
      wait_drained();
      for (int b = 0; b < BANKS; b++) begin
        for (int h = 0; h < holes[b]; h++) begin
          logic [10:0] key = open_key(b);
          keys[b].push_back(key);
          send(load((b + h) % STREAMS, b, key, 1'b0));
        end
      end
      wait_drained();
      for (int b = 0; b < BANKS; b++) begin
        if (model.entries_in_use(b) != full) fail("stimulus", $sformatf("tracker of bank %0d not full after pass %0d", b, pass));
      end
    end
    check_overflow("holes behind taken entries filled again");
  endtask

  // Exactly N and N+1 outstanding registers a bank
  task automatic run_tracker();
    int          full = tracker_entries;
    int          part = tracker_entries / 2;

    // Every tracker full, half of it freed at random and filled again
    for (int b = 0; b < BANKS; b++) repeat (full) keys[b].push_back(open_key(b));
    send_halves(1'b0, 0, full);
    wait_drained();
    for (int b = 0; b < BANKS; b++) begin
      if (model.entries_in_use(b) != full) fail("stimulus", $sformatf("tracker of bank %0d not filled", b));
    end
    check_overflow("N first halves on every bank");
    refill_holes(full);
    for (int b = 0; b < BANKS; b++) shuffle(b);
    send_halves(1'b1, 0, part);
    wait_drained();
    for (int b = 0; b < BANKS; b++) begin
      repeat (part) void'(keys[b].pop_front());
      repeat (part) keys[b].push_back(open_key(b));
    end
    send_halves(1'b0, full - part, part);
    wait_drained();
    check_overflow("N registers again after random releases");
    for (int b = 0; b < BANKS; b++) shuffle(b);
    send_halves(1'b1, 0, full);
    wait_drained();
    check_overflow("every register released");
    for (int b = 0; b < BANKS; b++) begin
      if (traffic.outstanding[b].num() != 0) fail("tracker", $sformatf("bank %0d: %0d registers never released", b, traffic.outstanding[b].num()));
      keys[b].delete();
    end

    // N+1 on banks 2 and 5: the last first half finds no entry
    foreach (keys[b]) begin
      if (b == 2 || b == 5) repeat (full + 1) keys[b].push_back(open_key(b));
    end
    send_halves(1'b0, 0, full + 1);
    wait_drained();
    check_overflow("N+1 first halves on banks 2 and 5");
    send_halves(1'b1, 0, full + 1);
    wait_drained();
    check_overflow("N+1 registers on banks 2 and 5");

    // One half sent twice
    begin
      logic [10:0] key = open_key(4);
      send(load(STREAM_SP, 4, key, 1'b0));
      send(load(STREAM_SP, 4, key, 1'b0));
      wait_drained();
      send(load(STREAM_HIT, 4, key, 1'b1));
      wait_drained();
    end

    // Only the core reset clears the flag; the instruction stays OVERFLOW
    core_reset(8);
    wait_cycles(20);
    check_overflow("after core reset", 0);
    if (board.covered("releases") < BANKS * (full + part)) fail("coverage", "releases missing");
  endtask

  // Core reset and TAP reset in mid-traffic
  task automatic run_reset();
    logic [72:0] status;
    streams_on(70, 70, 70);
    alu_all(ALU_RANDOM, 50);
    tap_instruction(IR_OVERFLOW);
    wait_cycles(300);

    // Core reset, with ALU results inside it and in its first cycle
    streams_on(100, 100, 100);
    begin
      longint release_edge;
      core_reset(7, 1);
      release_edge = board.reset_release;
      wait_cycles(3);
      for (int s = 0; s < STREAMS; s++) begin
        if (first_accept[s] != release_edge + 6) begin
          fail("reset", $sformatf("stream %0d: first transfer at %0d, expected R+6 = %0d", s, first_accept[s], release_edge + 6));
        end
      end
    end
    streams_on(70, 70, 70);
    wait_cycles(300);

    // The core reset left the TAP and its instruction alone
    check_overflow("after core reset", 0);

    // TAP reset in mid-traffic, then IDCODE in the first cycles after it
    u_jtag.pulse_reset(6, 32'hB5D3_26C9);
    begin
      logic [127:0] value;
      u_jtag.idle(1);
      u_jtag.scan_dr(32, '0, value);
      if (value[31:0] !== IDCODE) fail("tap", $sformatf("after trst_n the DR reads %08h, not IDCODE", value[31:0]));
    end
    read_status(status);
    if (status !== '0) fail("tap", $sformatf("MBIST_STATUS %h after trst_n", status));
    check_idcode();
    begin
      logic [3:0]   captured;
      logic [127:0] value;
      u_jtag.scan_ir(IR_BYPASS, captured);
      u_jtag.scan_dr(9, 128'h1A5, value);
      if (value[8:0] !== {8'hA5, 1'b0}) fail("tap", $sformatf("BYPASS shifted %h", value[8:0]));
      u_jtag.scan_ir(4'b0110, captured);
      u_jtag.scan_dr(9, 128'h0C3, value);
      if (value[8:0] !== {8'hC3, 1'b0}) fail("tap", $sformatf("unused instruction shifted %h", value[8:0]));

      // Pause states and captures without a shift
      u_jtag.scan_ir_paused(IR_IDCODE, captured);
      if (captured[1:0] !== 2'b01) fail("tap", $sformatf("paused instruction scan captured %b", captured));
      u_jtag.scan_dr_paused(32, 13, '0, value);
      if (value[31:0] !== IDCODE) fail("tap", $sformatf("IDCODE %08h through Pause-DR", value[31:0]));
      u_jtag.skip_dr();
      u_jtag.skip_ir();
      check_idcode();
    end
    wait_cycles(100);
    quiet();

    // Core reset while idle, ALU result in the first cycle after it
    core_reset(6, 1);
    wait_cycles(10);
    if (board.covered("reset ends checked") < 3) fail("coverage", "reset ends not checked");
  endtask

  // MBIST through the TAP
  task automatic run_mbist(bit planted);
    longint start;
    if (planted) begin
      for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'hF7;
    end

    // Start during an ALU-saturated phase with fragments buffered
    streams_on(100, 100, 100);
    alu_all(ALU_FULL);
    wait_cycles(400);
    if (hold_alu === 8'h00) fail("stimulus", "no buffer at its mark when MBIST starts");
    board.mbist_busy = 1;
    start = edges;
    start_mbist();
    begin
      logic [72:0] status;
      read_status(status);
      if (status !== '0) fail("mbist", $sformatf("MBIST_STATUS %h while the run is in progress", status));
    end

    // Core reset between done and the status copy, just after the first tck
    // edge has sampled done, so that the copy follows the reset
    wait_window(start, 8000);
    @(posedge tck);
    @(cycle_done);
    core_reset(8);
    poll_mbist("run with a core reset before the status copy");
    board.mbist_busy = 0;
    alu_all(ALU_RANDOM, 50);
    wait_cycles(300);

    // The core reset leaves the status register alone
    core_reset(6);
    poll_mbist("status after a later core reset", 1);

    // The same reset one and two tck edges later, which the copy may follow
    if (planted) begin
      for (int late = 2; late <= 3; late++) begin
        board.mbist_busy = 1;
        start = edges;
        start_mbist();
        wait_window(start, 8000);
        repeat (late) @(posedge tck);
        @(cycle_done);
        core_reset(8);
        poll_mbist($sformatf("core reset %0d tck edges after done", late));
        board.mbist_busy = 0;
      end
    end

    if (!planted) begin
      // Two runs in succession, tck stopped during the second
      board.mbist_busy = 1;
      start = edges;
      start_mbist();
      poll_mbist("first of two runs");
      start = edges;
      start_mbist();
      u_jtag.running = 0;
      wait_cycles(2500);
      u_jtag.running = 1;
      poll_mbist("second run, tck stopped");
      wait_window(start, 100);

      // A second start during a run copies the running run's result
      start = edges;
      start_mbist();
      wait_cycles(300);
      start_mbist();
      poll_mbist("start repeated during a run");
      if (windows_since(start) != 1) fail("mbist", $sformatf("%0d runs after a start repeated during a run", windows_since(start)));

      // Core reset during a run: the run starts again
      start = edges;
      start_mbist();
      wait_cycles(300);
      core_reset(6);
      wait_window(board.reset_release, 4000);
      poll_mbist("run restarted after a core reset");

      // TAP reset during a run: the run ends, no result is copied
      start = edges;
      start_mbist();
      wait_cycles(150);
      u_jtag.pulse_reset(3, 32'h0F0F_3C3C);
      wait_window(start, 4000);
      wait_cycles(200);
      begin
        logic [72:0] status;
        u_jtag.idle(1);
        read_status(status);
        if (status !== '0) fail("mbist", $sformatf("MBIST_STATUS %h after trst_n during a run", status));
      end
      board.mbist_busy = 0;

      // Stuck-at-0 and stuck-at-1 bits in every macro, with traffic off so
      // that no load reads a faulty word
      quiet();
      for (int pass = 0; pass < 4; pass++) begin
        bit value = pass >= 2;
        plant_faults(pass % 2, value);
        board.mbist_busy = 1;
        start_mbist();
        poll_mbist($sformatf("stuck-at-%0d bits in the macros of checkerboard half %0d", value, pass % 2));
        board.mbist_busy = 0;
        clear_faults();
      end
    end
    wait_cycles(200);
    quiet();
    foreach (hold_window_lengths[i]) begin
      if (hold_window_lengths[i] < MBIST_CYCLES) fail("mbist", "MBIST hold shorter than the run");
    end
  endtask

  // Sustained throughput
  task automatic run_throughput();
    longint first;
    longint window = 2000;
    real    figure;
    streams_on(100, 100, 100);
    alu_all(ALU_RANDOM, 50);
    wait_cycles(400);
    first = accepted_total;
    wait_cycles(int'(window));
    figure = real'(accepted_total - first) / real'(window);
    $display("FIGURE fragments_per_cycle %0.3f", figure);
    if (figure < 2.4) fail("throughput", $sformatf("%0.3f fragments a cycle, below 2.4", figure));
    quiet();
  endtask

  // Power workload: every stream full, ALU results whenever allowed
  task automatic run_workload();
    longint start = edges;
    streams_on(100, 100, 100);
    alu_all(ALU_FULL);
    wait_cycles(3000);
    $display("FIGURE cycles %0d", edges - start);
    quiet();
  endtask

  // Everything at once, from the seed
  task automatic run_random();
    traffic.config_percent = 2;
    traffic.config_marks = 1;
    traffic.config_aging = 1;
    for (int phase = 0; phase < 6; phase++) begin
      streams_on(random.range(20, 100), random.range(20, 100), random.range(20, 100));
      for (int b = 0; b < BANKS; b++) begin
        alu_mode[b] = random.below(3);
        alu_rate[b] = random.range(10, 90);
      end
      traffic.pool_percent = random.range(10, 90);
      wait_cycles(random.range(200, 400));
      if (phase == 3) core_reset(random.range(6, 12), 1);
    end
    traffic.config_percent = 0;
    quiet();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic void cover_line(string name, longint value);
    string padded = name;
    while (padded.len() < 28) padded = {padded, " "};
    $display("COVER %s %0d", padded, value);
  endfunction

  function automatic void report_coverage();
    string names[$];
    foreach (board.coverage[name]) names.push_back(name);
    foreach (names[i]) cover_line(names[i], board.coverage[names[i]]);
    cover_line("arbitration decisions", arbiter.decisions);
    cover_line("contested arbitrations", arbiter.contested);
    cover_line("three-way arbitrations", arbiter.three_way);
    cover_line("aged wins", arbiter.aged_wins);
    cover_line("ALU against load slots", tracker.collisions);
    cover_line("hold rises tracked", tracker.rises.size());
    cover_line("MBIST hold windows", hold_windows.size());
    cover_line("edges", edges);
  endfunction

  function automatic void finish_run();
    report_coverage();
    if (alu_directed_skipped > 0) note($sformatf("%0d planned ALU results held back by hold_alu", alu_directed_skipped));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tracker_entries=%d", tracker_entries));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("mbist_fault=%s", fault));
    trace = $test$plusargs("trace");

    random  = new(seed);
    model   = new(tracker_entries);
    traffic = new(random, model);
    board   = new(model);
    tracker = new(board);
    arbiter = new(board);
    tracker.verbose = trace;
    traffic.outstanding_limit = (tracker_entries < 32) ? tracker_entries : 32;
    for (int s = 0; s < STREAMS; s++) begin
      first_accept[s] = -1;
      stream_random[s] = 0;
      stream_rate[s] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      alu_mode[b] = ALU_OFF;
      alu_rate[b] = 0;
      last_gap[b] = 0;
    end
    board.reset_asserted(1);
    $display("NOTE test %s, seed %0d, tracker entries %0d, clock %0.3f ns", test, seed, tracker_entries, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Core reset and, where the TAP is used, a TAP reset with tck running
    wait_cycles(10);
    rst_n = 1'b1;
    board.reset_released(edges + 1);
    while (edges < board.reset_release + 6) @(cycle_done);
    if (test inside {"tracker", "reset", "mbist", "mbist_fault"}) begin
      u_jtag.running = 1;
      u_jtag.pulse_reset(3, 32'h0);
      u_jtag.idle(2);
      check_idcode();
    end

    case (test)
      "streams":     run_streams();
      "aging":       run_aging();
      "alu":         run_alu();
      "config":      run_config();
      "tracker":     run_tracker();
      "reset":       run_reset();
      "mbist":       run_mbist(0);
      "mbist_fault": run_mbist(1);
      "throughput":  run_throughput();
      "workload":    run_workload();
      "random":      run_random();
      default:       fail("stimulus", {"unknown test ", test});
    endcase

    quiet();
    for (int b = 0; b < BANKS; b++) begin
      if (hold_alu[b] !== 1'b0) fail("hold", $sformatf("bank %0d: hold_alu %b with every buffer empty", b, hold_alu[b]));
    end
    finish_run();
  end

endmodule
