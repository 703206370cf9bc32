diff -ruN a/rtl/packer.sv b/rtl/packer.sv
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -84,6 +84,7 @@
   logic [LINE_BITS-1:0] read_line;
   logic egress_idle;
   logic timeout_release;
+  logic credit_ignored;
   logic free_early;
   logic [WINDOW-1:0] done_window [BANKS];
   logic [READ_TO_WINDOW:0] head_window [BANKS];
@@ -235,7 +236,8 @@
     .read_valid(read_valid),
     .read_line(read_line),
     .egress_idle(egress_idle),
-    .timeout_release(timeout_release)
+    .timeout_release(timeout_release),
+    .credit_ignored(credit_ignored)
   );
 
   // Assemble the flits
@@ -290,6 +292,7 @@
     .flit(egress_valid),
     .timeout_release(timeout_release),
     .stall(|(ingress_valid & ~ingress_ready)),
+    .credit_ignored(credit_ignored),
     .status(status_core)
   );
 
diff -ruN a/rtl/packer_pkg.sv b/rtl/packer_pkg.sv
--- a/rtl/packer_pkg.sv
+++ b/rtl/packer_pkg.sv
@@ -78,7 +78,11 @@
   // Top status snapshot: error flags in [3:0], then the 32-bit counters in register order
   localparam int TOP_ERROR_FLAGS = 4;
   localparam int TOP_COUNTERS = 7;
-  localparam int TOP_STATUS_BITS = TOP_ERROR_FLAGS + 32 * TOP_COUNTERS;
+
+  // ERRORS[4] came as a metal-only change, so it sits above the counters and no
+  // earlier bit of the snapshot registers moves.
+  localparam int CREDIT_ERROR_BIT = TOP_ERROR_FLAGS + 32 * TOP_COUNTERS;
+  localparam int TOP_STATUS_BITS = CREDIT_ERROR_BIT + 1;
 
   // Top configuration sent to the core: enable, clear, lane and egress credit limits, timeout
   localparam int TOP_CONFIG_BITS = 2 + CREDIT_BITS + EGRESS_CREDIT_BITS + TIMEOUT_BITS;
diff -ruN a/rtl/release_control.sv b/rtl/release_control.sv
--- a/rtl/release_control.sv
+++ b/rtl/release_control.sv
@@ -14,7 +14,8 @@
   output logic                          read_valid,
   output logic [LINE_BITS-1:0]          read_line,
   output logic                          egress_idle,
-  output logic                          timeout_release
+  output logic                          timeout_release,
+  output logic                          credit_ignored
 );
 
   logic [READ_TO_WINDOW:0] window_pin [BANKS];
@@ -127,6 +128,7 @@
 
   // Count flit credits
   assign credit_accept = credit_pin && egress_count < egress_limit;
+  assign credit_ignored = credit_pin && !credit_accept;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -12,6 +12,7 @@
   input  logic                       flit,
   input  logic                       timeout_release,
   input  logic                       stall,
+  input  logic                       credit_ignored,
   output logic [TOP_STATUS_BITS-1:0] status
 );
 
@@ -33,6 +34,7 @@
   logic [31:0] open_drops;
   logic [31:0] timeouts;
   logic [31:0] stall_cycles;
+  logic credit_error;
 
   // Register the events
   always_ff @(posedge clk) begin
@@ -78,6 +80,7 @@
       open_drops <= '0;
       timeouts <= '0;
       stall_cycles <= '0;
+      credit_error <= 1'b0;
     end else begin
       errors <= errors | {timeout_seen, open_dropped_seen, |not_open_seen, |misaligned_seen};
       elements <= elements + 32'(passed_count);
@@ -87,10 +90,11 @@
       open_drops <= open_drops + 32'(open_dropped_seen);
       timeouts <= timeouts + 32'(timeout_seen);
       stall_cycles <= stall_cycles + 32'(stall_seen);
+      credit_error <= credit_error || credit_ignored;
     end
   end
 
-  // Publish in register order
-  assign status = {stall_cycles, timeouts, open_drops, ingress_drops, opens, flits, elements, errors};
+  // Publish in register order, ERRORS[4] last
+  assign status = {credit_error, stall_cycles, timeouts, open_drops, ingress_drops, opens, flits, elements, errors};
 
 endmodule
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -65,7 +65,7 @@
       REG_LANE_CREDITS: read_value[CREDIT_BITS-1:0] = lane_limit;
       REG_EGRESS_CREDITS: read_value[EGRESS_CREDIT_BITS-1:0] = egress_limit;
       REG_TIMEOUT: read_value[TIMEOUT_BITS-1:0] = timeout;
-      REG_ERRORS: read_value[TOP_ERROR_FLAGS-1:0] = status[TOP_ERROR_FLAGS-1:0];
+      REG_ERRORS: read_value[TOP_ERROR_FLAGS:0] = {status[CREDIT_ERROR_BIT], status[TOP_ERROR_FLAGS-1:0]};
       REG_ELEMENTS: read_value = status[TOP_ERROR_FLAGS + 0*32 +: 32];
       REG_FLITS: read_value = status[TOP_ERROR_FLAGS + 1*32 +: 32];
       REG_OPENS: read_value = status[TOP_ERROR_FLAGS + 2*32 +: 32];
