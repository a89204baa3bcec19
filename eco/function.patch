diff -ruN a/model/wb_model.sv b/model/wb_model.sv
--- a/model/wb_model.sv
+++ b/model/wb_model.sv
@@ -106,6 +106,11 @@
       if (packet.mask[8]) aging_limit = packet.data[256 +: 4];
     endfunction
 
+    // Aging: a limit of 0 turns it off
+    static function bit aged(int age, int limit);
+      return limit > 0 && age >= limit;
+    endfunction
+
     // Extension
     static function logic [511:0] extend(logic [511:0] data, logic [2:0] ext);
       logic [511:0] result;
diff -ruN a/rtl/top/wb_router.sv b/rtl/top/wb_router.sv
--- a/rtl/top/wb_router.sv
+++ b/rtl/top/wb_router.sv
@@ -87,6 +87,7 @@
   logic      [2:0][2:0]              older;
   logic      [3:0]                   aging_limit_q;
   logic      [3:0]                   aging_limit_next;
+  logic                              aging_on_next;
   logic      [7:0][6:0]              mark_q;
   logic      [7:0]                   credit_return_q;
   logic      [7:0][6:0]              credit_count_q;
@@ -209,7 +210,12 @@
     end
   end
 
-  assign aging_limit_next = (config_take && head[FILL].mask[8]) ? clamp_limit(head[FILL].data[256 +: 4]) : aging_limit_q;
+  assign aging_limit_next = (config_take && head[FILL].mask[8]) ? head[FILL].data[256 +: 4] : aging_limit_q;
+
+  // A limit of 0 turns aging off. The test takes the limit that the edge
+  // loads, so that heads aged under the old limit lose their flags at the
+  // packet's own edge and the fixed order decides from the next cycle.
+  assign aging_on_next = aging_limit_next != 4'd0;
 
   always_ff @(posedge clk) begin
     for (int s = 0; s < 3; s++) begin
@@ -218,7 +224,7 @@
         aged_q[s] <= 1'b0;
       end else begin
         age_q[s]  <= age_clear[s] ? 4'd0 : age_step[s];
-        aged_q[s] <= ~age_clear[s] & (age_step[s] >= aging_limit_next);
+        aged_q[s] <= ~age_clear[s] & aging_on_next & (age_step[s] >= aging_limit_next);
       end
     end
   end
@@ -370,16 +376,21 @@
       for (int b = 0; b < 8; b++) begin
         mark_q[b] <= MARK_RESET;
       end
-      aging_limit_q <= AGING_RESET;
     end else if (config_take) begin
       for (int b = 0; b < 8; b++) begin
         if (head[FILL].mask[b]) begin
           mark_q[b] <= clamp_mark(head[FILL].data[32*b +: 7]);
         end
       end
-      if (head[FILL].mask[8]) begin
-        aging_limit_q <= clamp_limit(head[FILL].data[256 +: 4]);
-      end
+    end
+  end
+
+  // Aging limit, from the same decode as the aged flags
+  always_ff @(posedge clk) begin
+    if (!reset_local_n) begin
+      aging_limit_q <= AGING_RESET;
+    end else begin
+      aging_limit_q <= aging_limit_next;
     end
   end
 
@@ -394,14 +405,6 @@
     end
     return value;
   endfunction
-
-  // A limit of 0 is stored as 1, which it acts as
-  function automatic logic [3:0] clamp_limit(logic [3:0] value);
-    if (value == 4'd0) begin
-      return 4'd1;
-    end
-    return value;
-  endfunction
 
   // ==========================================================================
   // Quiesce for MBIST
diff -ruN a/rtl/top/wb_tap.sv b/rtl/top/wb_tap.sv
--- a/rtl/top/wb_tap.sv
+++ b/rtl/top/wb_tap.sv
@@ -23,7 +23,7 @@
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
   localparam logic [3:0] OVERFLOW     = 4'b1010;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h04E5_7001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h14E5_7001;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
 
   // Controller states, in the encoding of IEEE 1149.1
diff -ruN a/tb/nemunas_wb_tb.sv b/tb/nemunas_wb_tb.sv
--- a/tb/nemunas_wb_tb.sv
+++ b/tb/nemunas_wb_tb.sv
@@ -14,7 +14,8 @@
   import wb_hold_tracker_pkg::*;
   import wb_arbiter_checker_pkg::*;
 
-  localparam logic [31:0] IDCODE          = 32'h04E5_7001;
+  localparam logic [31:0] IDCODE          = 32'h14E5_7001;
+  localparam logic [3:0]  IDCODE_VERSION  = 4'd1;
   localparam logic [3:0]  IR_IDCODE       = 4'b0001;
   localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
@@ -31,6 +32,7 @@
   // Run settings
   // ==========================================================================
   string  test            = "streams";
+  string  then_test       = "";
   int     seed            = 1;
   int     tracker_entries = 64;
   real    period_ns       = 1.0;
@@ -1196,6 +1198,135 @@
     quiet();
   endtask
 
+  // Aging turned off by a limit of 0 in mid-traffic, and on again after a
+  // core reset
+  task automatic run_aging_off();
+    int aged_before;
+    board.no_alu = 1;
+    arbiter.enabled = 1;
+
+    // Three streams on bank 2, heads aged under the reset limit
+    for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'h04;
+    streams_on(100, 100, 100);
+    wait_cycles(200);
+    if (arbiter.aged_wins == 0) fail("coverage", "no aged head won under the reset limit");
+
+    // Limit 0 written while heads are aged under limit 1, then 3, then 0
+    // again
+    wait_consumed(send_aging(1));
+    wait_cycles(150);
+    wait_consumed(send_aging(0));
+    wait_cycles(300);
+    aged_before = arbiter.aged_wins;
+    wait_consumed(send_aging(3));
+    wait_cycles(200);
+    if (arbiter.aged_wins == aged_before) fail("coverage", "no aged head won under limit 3");
+    wait_consumed(send_aging(0));
+    wait_cycles(200);
+
+    // Core reset with aging off brings back the reset limit
+    aged_before = arbiter.aged_wins;
+    core_reset(8);
+    wait_cycles(300);
+    if (arbiter.aged_wins == aged_before) fail("coverage", "no aged head won after the core reset");
+    quiet();
+
+    if (arbiter.off_contested < 100) fail("coverage", $sformatf("only %0d contested decisions under limit 0", arbiter.off_contested));
+    if (arbiter.off_reordered == 0) fail("coverage", "no decision under limit 0 that a limit of 1 makes otherwise");
+    if (arbiter.off_over_aged == 0) fail("coverage", "limit 0 not written while a head was aged");
+    if (arbiter.config_meets < 4) fail("coverage", "configuration packets did not meet other heads");
+    for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'hFF;
+  endtask
+
+  // IDCODE value, version field and length
+  function automatic void judge_idcode(logic [127:0] value, string when);
+    if (value[31:0] !== IDCODE) begin
+      fail("tap", $sformatf("%s: IDCODE %08h, expected %08h", when, value[31:0], IDCODE));
+    end else if (value[31:28] !== IDCODE_VERSION) begin
+      fail("tap", $sformatf("%s: IDCODE version %0d, expected %0d", when, value[31:28], IDCODE_VERSION));
+    end else if (value[39:32] !== 8'h5A) begin
+      fail("tap", $sformatf("%s: IDCODE register is not 32 bits long (%h)", when, value[39:0]));
+    end else begin
+      board.count("IDCODE reads");
+    end
+  endfunction
+
+  // IDCODE through the TAP in mid-traffic: first DR scan after trst_n and
+  // after a TMS reset, both without an instruction scan, and after one
+  task automatic run_idcode();
+    logic [127:0] value;
+    logic [3:0]   captured;
+    streams_on(60, 60, 60);
+    alu_all(ALU_RANDOM, 50);
+    u_jtag.running = 1;
+    wait_cycles(100);
+
+    // trst_n pulses of one to four tck cycles
+    for (int length = 1; length <= 4; length++) begin
+      u_jtag.pulse_reset(length, 32'h6A1F_03C5);
+      u_jtag.idle(1);
+      u_jtag.scan_dr(40, 128'h5A, value);
+      judge_idcode(value, $sformatf("first DR scan after a trst_n pulse of %0d cycles", length));
+    end
+
+    // TMS reset from BYPASS
+    u_jtag.scan_ir(IR_BYPASS, captured);
+    u_jtag.scan_dr(9, 128'h1A5, value);
+    if (value[8:0] !== {8'hA5, 1'b0}) fail("tap", $sformatf("BYPASS shifted %h", value[8:0]));
+    u_jtag.walk(5, 8'b11111);
+    u_jtag.idle(1);
+    u_jtag.scan_dr(40, 128'h5A, value);
+    judge_idcode(value, "first DR scan after a TMS reset");
+
+    // Instruction scan
+    tap_instruction(IR_IDCODE);
+    u_jtag.scan_dr(40, 128'h5A, value);
+    judge_idcode(value, "DR scan after loading IDCODE");
+    wait_cycles(100);
+    quiet();
+
+    if (board.covered("IDCODE reads") < 6) fail("coverage", $sformatf("only %0d IDCODE reads passed", board.covered("IDCODE reads")));
+  endtask
+
+  // Knobs back to their start values, for a second run in one simulation
+  task automatic settle();
+    quiet();
+    board.no_alu = 0;
+    arbiter.enabled = 0;
+    arbiter.flush();
+    traffic.config_percent = 0;
+    traffic.config_marks = 0;
+    traffic.config_aging = 0;
+    for (int s = 0; s < STREAMS; s++) traffic.allowed_banks[s] = 8'hFF;
+  endtask
+
+  // Run by name, with a TAP reset first where the run uses the TAP
+  task automatic run_test(string name);
+    if (name inside {"tracker", "reset", "mbist", "mbist_fault"}) begin
+      u_jtag.running = 1;
+      u_jtag.pulse_reset(3, 32'h0);
+      u_jtag.idle(2);
+      check_idcode();
+    end
+
+    case (name)
+      "streams":     run_streams();
+      "aging":       run_aging();
+      "alu":         run_alu();
+      "config":      run_config();
+      "tracker":     run_tracker();
+      "reset":       run_reset();
+      "mbist":       run_mbist(0);
+      "mbist_fault": run_mbist(1);
+      "throughput":  run_throughput();
+      "workload":    run_workload();
+      "random":      run_random();
+      "aging_off":   run_aging_off();
+      "idcode":      run_idcode();
+      default:       fail("stimulus", {"unknown test ", name});
+    endcase
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1213,6 +1344,10 @@
     cover_line("contested arbitrations", arbiter.contested);
     cover_line("three-way arbitrations", arbiter.three_way);
     cover_line("aged wins", arbiter.aged_wins);
+    cover_line("aging-off decisions", arbiter.off_contested);
+    cover_line("aging-off reorders", arbiter.off_reordered);
+    cover_line("aging turned off over aged", arbiter.off_over_aged);
+    cover_line("packets beside other heads", arbiter.config_meets);
     cover_line("ALU against load slots", tracker.collisions);
     cover_line("hold rises tracked", tracker.rises.size());
     cover_line("MBIST hold windows", hold_windows.size());
@@ -1232,6 +1367,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then_test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("tracker_entries=%d", tracker_entries));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1258,38 +1394,26 @@
       last_gap[b] = 0;
     end
     board.reset_asserted(1);
-    $display("NOTE test %s, seed %0d, tracker entries %0d, clock %0.3f ns", test, seed, tracker_entries, period_ns);
+    $display("NOTE test %s%s, seed %0d, tracker entries %0d, clock %0.3f ns", test, (then_test != "") ? {" then ", then_test} : "",
+             seed, tracker_entries, period_ns);
 
     fork
       forever #(period_ns / 2.0) clk = ~clk;
     join_none
 
-    // Core reset and, where the TAP is used, a TAP reset with tck running
+    // Core reset
     wait_cycles(10);
     rst_n = 1'b1;
     board.reset_released(edges + 1);
     while (edges < board.reset_release + 6) @(cycle_done);
-    if (test inside {"tracker", "reset", "mbist", "mbist_fault"}) begin
-      u_jtag.running = 1;
-      u_jtag.pulse_reset(3, 32'h0);
-      u_jtag.idle(2);
-      check_idcode();
-    end
 
-    case (test)
-      "streams":     run_streams();
-      "aging":       run_aging();
-      "alu":         run_alu();
-      "config":      run_config();
-      "tracker":     run_tracker();
-      "reset":       run_reset();
-      "mbist":       run_mbist(0);
-      "mbist_fault": run_mbist(1);
-      "throughput":  run_throughput();
-      "workload":    run_workload();
-      "random":      run_random();
-      default:       fail("stimulus", {"unknown test ", test});
-    endcase
+    // Sign-off takes twelve runs at most, so one of its runs can name a
+    // second run with +then
+    run_test(test);
+    if (then_test != "") begin
+      settle();
+      run_test(then_test);
+    end
 
     quiet();
     for (int b = 0; b < BANKS; b++) begin
diff -ruN a/tb/wb_arbiter_checker.sv b/tb/wb_arbiter_checker.sv
--- a/tb/wb_arbiter_checker.sv
+++ b/tb/wb_arbiter_checker.sv
@@ -19,6 +19,11 @@
     int           contested = 0;
     int           aged_wins = 0;
     int           three_way = 0;
+    int           off_contested = 0;
+    int           off_reordered = 0;
+    int           off_over_aged = 0;
+    int           config_meets = 0;
+    int           last_limit = -1;
 
     function new(wb_scoreboard board);
       this.board = board;
@@ -30,6 +35,7 @@
         items[s].delete();
         last_resolved[s] = -1;
       end
+      last_limit = -1;
     endfunction
 
     function void accepted(wb_fragment f);
@@ -38,8 +44,8 @@
 
     // Aging rule: aged first, then the larger age, then fill, hit, scratchpad
     static function bit beats(int stream, int age, int other_stream, int other_age, int limit);
-      bit aged = age >= limit;
-      bit other_aged = other_age >= limit;
+      bit aged = wb_model::aged(age, limit);
+      bit other_aged = wb_model::aged(other_age, limit);
       if (aged != other_aged) return aged;
       if (aged && age != other_age) return age > other_age;
       return stream > other_stream;
@@ -68,6 +74,12 @@
         end
       end
 
+      // Configuration packet at the fill head beside other heads
+      if (items[STREAM_FILL].size() > 0 && items[STREAM_FILL][0].accept_edge <= c && items[STREAM_FILL][0].is_config() &&
+          (head[STREAM_SP] != null || head[STREAM_HIT] != null)) begin
+        config_meets++;
+      end
+
       // Every launch at c+1 comes from a head
       for (int b = 0; b < BANKS; b++) begin
         wb_fragment w = board.written[b];
@@ -79,22 +91,41 @@
       limit = board.aging_after(c);
       if (limit < 0) return;
 
+      // Limit turned to 0 while a head was aged under the one before
+      if (limit == 0 && last_limit > 0) begin
+        for (int s = 0; s < STREAMS; s++) begin
+          if (head[s] != null && wb_model::aged(age[s], last_limit)) begin
+            off_over_aged++;
+            break;
+          end
+        end
+      end
+      last_limit = limit;
+
       // Winner of each slice
       for (int b = 0; b < BANKS; b++) begin
         int count = 0;
         int winner = -1;
+        int winner_as_one = -1;
         string ages = "";
         for (int s = 0; s < STREAMS; s++) begin
           if (head[s] == null || head[s].bank() != b) continue;
           count++;
           ages = {ages, $sformatf(" s%0d age %0d", s, age[s])};
           if (winner < 0 || beats(s, age[s], winner, age[winner], limit)) winner = s;
+          if (winner_as_one < 0 || beats(s, age[s], winner_as_one, age[winner_as_one], 1)) winner_as_one = s;
         end
         if (count == 0) continue;
         decisions++;
         if (count > 1) contested++;
         if (count == 3) three_way++;
-        if (count > 1 && age[winner] >= limit) aged_wins++;
+        if (count > 1 && wb_model::aged(age[winner], limit)) aged_wins++;
+
+        // Decisions that release 1.4, where 0 acted as 1, made otherwise
+        if (count > 1 && limit == 0) begin
+          off_contested++;
+          if (winner_as_one != winner) off_reordered++;
+        end
         for (int s = 0; s < STREAMS; s++) begin
           if (head[s] == null || head[s].bank() != b) continue;
           if (s == winner && head[s].launch_edge != c + 1) begin
diff -ruN a/tb/wb_scoreboard.sv b/tb/wb_scoreboard.sv
--- a/tb/wb_scoreboard.sv
+++ b/tb/wb_scoreboard.sv
@@ -149,7 +149,7 @@
         if (consumed > edge_number) break;
         if (configs[i].mask[8]) value = configs[i].data[256 +: 4];
       end
-      return (value == 0) ? 1 : int'(value);
+      return int'(value);
     endfunction
 
     function void prune_configs(longint edge_number);
