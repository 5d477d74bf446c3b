diff --git a/rtl/ufp.sv b/rtl/ufp.sv
index a9158d3..6753c1f 100644
--- a/rtl/ufp.sv
+++ b/rtl/ufp.sv
@@ -72,6 +72,7 @@ module ufp
   logic core_reset;
   logic mem_reset;
   logic ring_reset;
+  logic ring_reset_core;
 
   ufp_reset_sync u_core_reset_sync (
     .clk   (core_clk),
@@ -91,6 +92,13 @@ module ufp
     .reset (ring_reset)
   );
 
+  // the ring's reset on core_clk, for the core end of the status handshake
+  ufp_reset_sync u_ring_reset_core_sync (
+    .clk   (core_clk),
+    .rst_n (ring_rst_n),
+    .reset (ring_reset_core)
+  );
+
   // configuration copies
   logic [5:0]           cfg_window;
   logic [8*REGIONS-1:0] cfg_timeout;
@@ -550,6 +558,7 @@ module ufp
   ufp_config_sync u_config_sync (
     .clk                        (core_clk),
     .reset                      (core_reset),
+    .status_reset               (ring_reset_core),
     .cfg_held_window            (cfg_held_window),
     .cfg_held_idle_timeout      (cfg_held_idle_timeout),
     .cfg_held_gate_force        (cfg_held_gate_force),
diff --git a/rtl/ufp_config_sync.sv b/rtl/ufp_config_sync.sv
index 279c8dc..3ec642e 100644
--- a/rtl/ufp_config_sync.sv
+++ b/rtl/ufp_config_sync.sv
@@ -3,6 +3,7 @@ module ufp_config_sync
 (
   input  logic                 clk,
   input  logic                 reset,
+  input  logic                 status_reset,
 
   // configuration from the ring side
   input  logic [5:0]           cfg_held_window,
@@ -45,6 +46,7 @@ module ufp_config_sync
     return result;
   endfunction
 
+  logic       local_reset;
   logic       request_seen;
   logic       status_ack_seen;
   logic [2:0] settle;
@@ -58,18 +60,26 @@ module ufp_config_sync
   logic [15:0] poisoned;
   logic [15:0] framing_errors;
 
+  // The core reset is asserted asynchronously, so two flops that take it
+  // straight from its synchronizer can take it one edge apart. Every flop here
+  // takes a registered copy instead, all on the same edge, so that no status
+  // send can carry counters cleared in part or follow a cleared acknowledgment.
+  always_ff @(posedge clk) begin
+    local_reset <= reset;
+  end
+
   ufp_sync #(
     .WIDTH (2)
   ) u_sync (
     .clk   (clk),
-    .reset (reset),
+    .reset (local_reset),
     .d     ({cfg_request, status_ack}),
     .q     ({request_seen, status_ack_seen})
   );
 
   // synchronizer outputs are valid from settle[1]
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       settle <= '0;
     end else begin
       settle <= {settle[1:0], 1'b1};
@@ -84,7 +94,7 @@ module ufp_config_sync
   assign capture = settle[2] && request_seen != cfg_ack;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       cfg_ack <= 1'b0;
     end else if (settle[1]) begin
       cfg_ack <= request_seen;
@@ -92,7 +102,7 @@ module ufp_config_sync
   end
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       cfg_loaded <= 1'b0;
     end else if (capture) begin
       cfg_loaded <= 1'b1;
@@ -102,7 +112,7 @@ module ufp_config_sync
   // configuration copies
   // a window of 0 acts as 1, and a run limit of 0 or above 8 as 8
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       cfg_window <= WINDOW_DEFAULT;
       cfg_timeout <= IDLE_TIMEOUT_DEFAULT;
       cfg_force <= '0;
@@ -122,7 +132,7 @@ module ufp_config_sync
   // status counters
   // the event pulses come from across the die, so they are registered first
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       events <= '0;
     end else begin
       events <= {ev_framing, ev_poisoned, ev_late_error, ev_ignored, ev_replay};
@@ -130,7 +140,7 @@ module ufp_config_sync
   end
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (local_reset) begin
       replays <= '0;
       ignored <= '0;
       late_errors <= '0;
@@ -146,18 +156,22 @@ module ufp_config_sync
   end
 
   // status handshake, a new copy as soon as the last one is taken
-  assign status_send = settle[1] && status_request == status_ack_seen;
+  // The request toggle is cleared by the ring's reset and the held copy by
+  // none, so a core reset changes neither while the ring may be capturing.
+  // No copy is sent during a reset, and the first one after it carries the
+  // cleared counts.
+  assign status_send = settle[1] && !local_reset && !status_reset && status_request == status_ack_seen;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (status_reset) begin
       status_request <= 1'b0;
-      status_held_replays <= '0;
-      status_held_ignored <= '0;
-      status_held_late_errors <= '0;
-      status_held_poisoned <= '0;
-      status_held_framing_errors <= '0;
     end else if (status_send) begin
       status_request <= !status_request;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (status_send) begin
       status_held_replays <= replays;
       status_held_ignored <= ignored;
       status_held_late_errors <= late_errors;
