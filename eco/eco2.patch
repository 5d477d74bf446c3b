--- a/model/ufp_model.py
+++ b/model/ufp_model.py
@@ -37,9 +37,9 @@
 MEM_PERIOD_NS = 1.25
 RING_PERIOD_NS = 10.0
 ERROR_FIRST = 2
-ERROR_LAST = 24
+ERROR_LAST = 28
 ERROR_SURE_MISS = 60
-WINDOW_DEFAULT = 36
+WINDOW_DEFAULT = 42
 FRAMES_OPEN = 8
 
 # A flit becomes visible on the core side at most VISIBLE_MAX core cycles
@@ -296,7 +296,7 @@
 
 REGISTERS = [
     Register("IDENT", 0x00, "RO", 0x00554650, 0xFFFFFFFF),
-    Register("WINDOW", 0x04, "RW", 36, 0x3F),
+    Register("WINDOW", 0x04, "RW", 42, 0x3F),
     Register("IDLE_TIMEOUT", 0x08, "RW", 0x10101010, 0xFFFFFFFF),
     Register("GATE_FORCE", 0x0C, "RW", 0, 0xF),
     Register("FRAME_POLICY", 0x10, "RW", 0x8, 0xF),
--- a/rtl/ufp_pkg.sv
+++ b/rtl/ufp_pkg.sv
@@ -62,7 +62,7 @@
   localparam logic [7:0] REG_POISONED = 8'h2C;
   localparam logic [7:0] REG_FRAMING_ERRORS = 8'h30;
   localparam logic [31:0] IDENT_VALUE = 32'h0055_4650;
-  localparam logic [5:0] WINDOW_DEFAULT = 6'd36;
+  localparam logic [5:0] WINDOW_DEFAULT = 6'd42;
   localparam logic [31:0] IDLE_TIMEOUT_DEFAULT = 32'h1010_1010;
   localparam logic [3:0] RUN_LIMIT_DEFAULT = 4'd8;
 
--- a/tb/ufp_tb.sv
+++ b/tb/ufp_tb.sv
@@ -9,9 +9,9 @@
   localparam realtime DRIVE_DELAY = 0.1;
   localparam int READS = 4096;
   localparam int FLIT_LOG = 8192;
-  localparam int WINDOW_COVERS = 36;
+  localparam int WINDOW_COVERS = 42;
   localparam int ERROR_FIRST = 2;
-  localparam int ERROR_LAST = 24;
+  localparam int ERROR_LAST = 28;
   localparam int ERROR_SURE_MISS = 60;
   localparam int ERROR_DROPPED_AFTER = 6;
   localparam int MAX_FAILURES = 30;
@@ -2158,7 +2158,7 @@
     drain(1500);
     frame = find_frame();
     if (frame < 0) begin
-      fail("no frame of three data flits with the last verdict at 24 cycles");
+      fail($sformatf("no frame of three data flits with the last verdict at %0d cycles", ERROR_LAST));
       return;
     end
     note($sformatf("frame C%0d, D%0d to D%0d; error for D%0d at %0d mem_clk cycles", frame,
@@ -2295,6 +2295,8 @@
   // verdict reaches the tracker in the same cycle of the flit's window.
   localparam realtime PHASE_LOW = 0.35;
   localparam realtime PHASE_HIGH = 0.45;
+  localparam realtime PHASE_GUARD = 0.005;
+  localparam int PHASE_BANDS = 4;
 
   // from the edges as the simulator placed them, since each half period is rounded to the time precision
   function automatic realtime core_phase(realtime at);
@@ -2307,17 +2309,28 @@
     return core_phase(at) >= PHASE_LOW && core_phase(at) < PHASE_HIGH;
   endfunction
 
-  // returns at the mem_clk edge from which a read planned at once has its second beat taken in phase
-  task automatic wait_read_phase(int edges_ahead);
+  // Returns at the mem_clk edge from which a read planned at once has its
+  // second beat taken in a band as wide as the phase band, from the given
+  // phase. The edges fall on a 2 ps grid, so a phase predicted at the end of
+  // the band can come out just past it; the guard keeps the choice clear of
+  // both ends.
+  task automatic wait_read_band(int edges_ahead, realtime low);
     int waited;
+    realtime phase;
     waited = 0;
     @(posedge mem_clk);
-    while (!in_phase($realtime + edges_ahead * MEM_PERIOD) && waited < 300) begin
+    phase = core_phase($realtime + edges_ahead * MEM_PERIOD);
+    while (!(phase >= low + PHASE_GUARD && phase < low + PHASE_HIGH - PHASE_LOW - PHASE_GUARD) && waited < 300) begin
       @(posedge mem_clk);
       waited++;
+      phase = core_phase($realtime + edges_ahead * MEM_PERIOD);
     end
   endtask
 
+  task automatic wait_read_phase(int edges_ahead);
+    wait_read_band(edges_ahead, PHASE_LOW);
+  endtask
+
   task automatic await_read(int number, output bit taken);
     int waited;
     waited = 0;
@@ -2451,15 +2464,18 @@
       await_close(second, marking_window + 200);
       wait_core(60);
     end
-    ring_write(REG_WINDOW, 32'd36);
+    ring_write(REG_WINDOW, WINDOW_RESET);
     ring_write(REG_FRAME_POLICY, 32'h8);
     wait_core(100);
   endtask
 
   // M2 as the protocol model found it: one read, headers always queued, the
-  // verdict at each delay the interface allows
+  // verdict at each delay the interface allows. The last delay is tried again
+  // from every phase band, since whether it lands in the window's last cycle
+  // depends on the read's phase.
   task automatic verdict_delays();
     int number;
+    int reads;
     int poisoned_before;
     int poisoned_after;
     counter_now(REG_POISONED, poisoned_before);
@@ -2468,10 +2484,76 @@
       plan_read(delay, 8'h2A, 2'b00);
       await_close(number, 300);
     end
+    for (int band = 0; band < PHASE_BANDS; band++) begin
+      wait_read_band(2, band * core_period / PHASE_BANDS);
+      number = read_count;
+      plan_read(ERROR_LAST, 8'h2A, 2'b00);
+      await_close(number, 300);
+    end
+    reads = ERROR_LAST - ERROR_FIRST + 1 + PHASE_BANDS;
     counter_now(REG_POISONED, poisoned_after);
-    if (poisoned_after != poisoned_before + ERROR_LAST - ERROR_FIRST + 1) begin
+    if (poisoned_after != poisoned_before + reads) begin
       fail($sformatf("POISONED moved from %0d to %0d over %0d reads each with a verdict in time", poisoned_before,
-                     poisoned_after, ERROR_LAST - ERROR_FIRST + 1));
+                     poisoned_after, reads));
+    end
+  endtask
+
+  // M4-1: a tag reused at the shortest distance the interface allows, WINDOW
+  // core cycles plus 4 mem_clk cycles after the second beat of the read that
+  // last carried it, with the verdict for one read at either end of its
+  // delays. Only the read that failed may leave marked. The first read's
+  // second beat is taken in bands spread over the core_clk period, since
+  // whether a verdict lands in the last cycle of a window depends on that
+  // phase. Runs at the default window, which must not have been written since
+  // the reset.
+  task automatic tag_reuse();
+    localparam bit [7:0] TAG = 8'(TAG_REPEAT + 2);
+    int window;
+    int distance;
+    int first;
+    int second;
+    int failing;
+    int other;
+    int delay;
+    string names [2];
+    names = '{"first", "second"};
+    window = int'(WINDOW_RESET);
+    distance = int'($ceil(window * core_period / MEM_PERIOD)) + 4;
+    for (int trial = 0; trial < 4 * PHASE_BANDS; trial++) begin
+      failing = (trial / 2) % 2;
+      other = 1 - failing;
+      delay = (trial % 2 == 0) ? ERROR_FIRST : ERROR_LAST;
+
+      wait_read_band(2, (trial / 4) * core_period / PHASE_BANDS);
+      first = read_count;
+      plan_read((failing == 0) ? delay : -1, TAG, 2'b00);
+      while (read_count <= first) @(posedge mem_clk);
+      #(DRIVE_DELAY * 2);
+
+      // a read planned after the drive of edge n has its second beat taken at edge n + 3
+      while (mem_cycle < read_cycle[first % READS] + distance - 3) begin
+        @(posedge mem_clk);
+        #(DRIVE_DELAY * 2);
+      end
+      second = first + 1;
+      plan_read((failing == 1) ? delay : -1, TAG, 2'b00);
+      while (read_count <= second) @(posedge mem_clk);
+      #(DRIVE_DELAY * 2);
+      if (read_cycle[second % READS] - read_cycle[first % READS] != distance) begin
+        fail($sformatf("tag reuse: second read taken %0d mem_clk cycles after the first, planned %0d",
+                       read_cycle[second % READS] - read_cycle[first % READS], distance));
+      end
+      await_close(second, 400);
+
+      if (!read_closed_bad[(first + failing) % READS]) begin
+        fail($sformatf("tag %02h reused %0d mem_clk cycles later: verdict %0d cycles after the %s read not carried",
+                       TAG, distance, delay, names[failing]));
+      end
+      if (read_closed_bad[(first + other) % READS]) begin
+        fail($sformatf("tag %02h reused %0d mem_clk cycles later: verdict %0d cycles after the %s read marked the %s read",
+                       TAG, distance, delay, names[failing], names[other]));
+      end
+      wait_mem(80);
     end
   endtask
 
@@ -2487,7 +2569,7 @@
       case (i % 6)
         0: plan_read(ERROR_FIRST, -1, 2'b00);
         1: plan_read(ERROR_LAST, -1, 2'b00);
-        2: plan_read(random_range(3, 23), -1, 2'b00);
+        2: plan_read(random_range(ERROR_FIRST + 1, ERROR_LAST - 1), -1, 2'b00);
         3: plan_read(-1, -1, 2'b00);
         4: plan_read(chance(50) ? 70 : -1, -1, 2'b00);
         default: plan_read(chance(30) ? ERROR_FIRST + 1 : -1, -1, 2'b00);
@@ -2508,6 +2590,7 @@
     plan_read(-1, TAG_REPEAT + 1, 2'b00);
     plan_read(ERROR_LAST - 4, TAG_REPEAT + 1, 2'b00);
     wait_mem(100);
+    tag_reuse();
 
     // verdicts that match nothing
     for (int i = 0; i < 6; i++) begin
@@ -2540,7 +2623,7 @@
     window_edge(ERROR_LAST, "headers", 1'b0, marking_window);
     close_in_order(marking_window);
     window_edge(12, "headers", 1'b0, other_window);
-    ring_write(REG_WINDOW, 32'd36);
+    ring_write(REG_WINDOW, WINDOW_RESET);
     wait_core(100);
     verdict_delays();
     drain(2000);
@@ -2580,7 +2663,7 @@
       ready_mode = READY_HIGH;
       wait_core(60);
     end
-    ring_write(REG_WINDOW, 32'd36);
+    ring_write(REG_WINDOW, WINDOW_RESET);
     wait_ring(6);
 
     // later reads settle the flits that the last reset dropped
@@ -2783,6 +2866,59 @@
     check_counters();
   endtask
 
+  // The core's copy of WINDOW takes its reset value at a core reset, and the
+  // ring node sends its set again a few ring cycles later, often before
+  // rd_ready is back. A ring reset held across the core reset keeps that send
+  // back, so a read taken meanwhile runs with the core's own reset value. It
+  // must close at the time of a read at the same phase from the same rest with
+  // the reset value written over the ring. The ring's held copy is set to
+  // another value first, which the core must not take while the ring is in reset.
+  task automatic core_window_at_reset();
+    localparam int HELD_WINDOW = 20;
+    int number;
+    bit taken;
+    bit marked;
+    realtime reference;
+    realtime delay;
+    int seen;
+    edge_probe(int'(WINDOW_RESET), ERROR_LAST, marked, reference);
+    ring_write(REG_WINDOW, HELD_WINDOW);
+    wait_core(100);
+
+    @(posedge ring_clk);
+    #0.2;
+    ring_rst_n = 1'b0;
+    ring_low_edges = 0;
+    wait_ring(2);
+    assert_core_reset();
+    wait_core(8);
+    release_core_reset();
+    wait_core(200);
+    wait_read_phase(2);
+    number = read_count;
+    plan_read(ERROR_LAST, -1, 2'b00);
+    await_read(number, taken);
+    wait_core(20);
+    @(posedge ring_clk);
+    #0.4;
+    ring_rst_n = 1'b1;
+    await_close(number, 300);
+    if (!taken || read_state[number % READS] != CLOSED) return;
+
+    delay = (read_close_time[number % READS] - read_time[number % READS]) / core_period;
+    seen = int'(WINDOW_RESET) + int'(delay - reference);
+    note($sformatf("read after a core reset closed %0.2f cycles after it was taken, %0.2f with WINDOW %0d written",
+                   delay, reference, WINDOW_RESET));
+    if (seen != int'(WINDOW_RESET)) begin
+      fail($sformatf("core works with WINDOW %0d after a core reset, before the ring sends its set, expected the reset value %0d",
+                     seen, WINDOW_RESET));
+    end
+    if (!read_closed_bad[number % READS]) begin
+      fail($sformatf("verdict %0d mem_clk cycles after a read taken after a core reset, before the ring sends its set, not carried",
+                     ERROR_LAST));
+    end
+  endtask
+
   task automatic run_reset_core();
     int taken;
     int resets;
@@ -2843,6 +2979,8 @@
     note($sformatf("%0d core resets, %0d split a read", resets, flush_phase_seen[1]));
     if (flush_phase_seen[0] == 0 || flush_phase_seen[1] == 0) fail("core resets did not hit both beat phases");
     drain(3000);
+    core_window_at_reset();
+    drain(1000);
     check_counters();
   endtask
 
@@ -2956,8 +3094,9 @@
     wait_core(100);
     observe_limit(limit);
     observe_close_delay(delay);
-    if (limit != run_limit_of(FRAME_POLICY_RESET) || (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) * (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) > 36) begin
-      fail($sformatf("after the next write the core runs with run limit %0d and closes %0d cycles after a read", limit, delay));
+    if (limit != run_limit_of(FRAME_POLICY_RESET) || (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) * (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) > 4) begin
+      fail($sformatf("after the next write the core runs with run limit %0d and closes %0d cycles after a read, expected %0d and about %0d",
+                     limit, delay, run_limit_of(FRAME_POLICY_RESET), CLOSE_AFTER_WINDOW + int'(WINDOW_RESET)));
     end
   endtask
 
@@ -2968,7 +3107,7 @@
     ack_auto = 1'b1;
     ring_noise = 30;
     ring_write(REG_FRAME_POLICY, 32'h3);
-    ring_write(REG_WINDOW, 32'd40);
+    ring_write(REG_WINDOW, 32'd48);
     error_percent = 10;
     traffic(100, 50, 3);
     wait_core(1000);
@@ -2985,6 +3124,9 @@
     ring_read(REG_FRAME_POLICY, value);
     if (value != FRAME_POLICY_RESET) fail($sformatf("FRAME_POLICY %08h after a ring reset", value));
     ring_read(REG_WINDOW, value);
+    if (value != WINDOW_RESET) begin
+      fail($sformatf("WINDOW reads %0d after a ring reset, expected the reset value %0d", value, WINDOW_RESET));
+    end
     largest_run = 0;
     wait_core(1500);
     if (largest_run != 3) fail($sformatf("largest run %0d after a ring reset, expected the kept 3", largest_run));
@@ -3030,7 +3172,7 @@
       end
       wait_core(30);
     end
-    ring_write(REG_WINDOW, 32'd36);
+    ring_write(REG_WINDOW, WINDOW_RESET);
     wait_core(100);
   endtask
 
@@ -3113,7 +3255,7 @@
     ring_write(REG_WINDOW, 32'd0);
     error_percent = 0;
     wait_core(600);
-    ring_write(REG_WINDOW, 32'd36);
+    ring_write(REG_WINDOW, WINDOW_RESET);
     error_percent = 20;
 
     // run limits, out-of-range values included; a stopped port leaves more
--- a/tb/ufp_tb_pkg.sv
+++ b/tb/ufp_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam bit [7:0] REG_POISONED = 8'h2C;
   localparam bit [7:0] REG_FRAMING_ERRORS = 8'h30;
   localparam bit [31:0] IDENT_VALUE = 32'h0055_4650;
-  localparam bit [31:0] WINDOW_RESET = 32'd36;
+  localparam bit [31:0] WINDOW_RESET = 32'd42;
   localparam bit [31:0] IDLE_TIMEOUT_RESET = 32'h1010_1010;
   localparam bit [31:0] GATE_FORCE_RESET = 32'd0;
   localparam bit [31:0] FRAME_POLICY_RESET = 32'h8;
