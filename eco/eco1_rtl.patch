diff -ruN a/rtl/acl_ingress.sv b/rtl/acl_ingress.sv
--- a/rtl/acl_ingress.sv
+++ b/rtl/acl_ingress.sv
@@ -14,7 +14,8 @@
     input  logic        pop,
     output logic        head_valid,
     output logic [47:0] head_key,
-    output logic        key_accepted
+    output logic        key_accepted,
+    output logic        key_dropped
 );
 
     // The head of the queue sits in its own register, in front of the
@@ -121,6 +122,7 @@
     end
 
     assign key_accepted = port_valid & (bypass | take_port | push);
+    assign key_dropped  = port_valid & ~(bypass | take_port | push);
 
     // Credit return
     // The parser leaves reset with no credits. All 16 are returned from the
diff -ruN a/rtl/acl_pkg.sv b/rtl/acl_pkg.sv
--- a/rtl/acl_pkg.sv
+++ b/rtl/acl_pkg.sv
@@ -12,7 +12,7 @@
     localparam int RULE_WIDTH    = 11;
     localparam int ACTION_WIDTH  = 39;
     localparam int INGRESS_DEPTH = 16;
-    localparam int COUNTERS      = 6;
+    localparam int COUNTERS      = 7;
 
     // Must equal the default of CONTEXTS in acl_part. Each partition takes
     // its contexts plus its four-entry request queue in credits.
diff -ruN a/rtl/acl_status.sv b/rtl/acl_status.sv
--- a/rtl/acl_status.sv
+++ b/rtl/acl_status.sv
@@ -9,6 +9,7 @@
     input  logic                   rst_n,
     input  logic                   scan_en,
     input  logic                   key_accepted,
+    input  logic                   key_dropped,
     input  logic                   result_hit,
     input  logic                   result_miss,
     input  logic                   write_done,
@@ -26,7 +27,7 @@
     logic                      snapshot_clk;
 
     // Counted events, in counter order
-    assign event_now = {1'b1, dispatch_stall, write_done, result_miss, result_hit, key_accepted};
+    assign event_now = {key_dropped, 1'b1, dispatch_stall, write_done, result_miss, result_hit, key_accepted};
 
     always_ff @(posedge clk) begin
         if (!rst_n)
diff -ruN a/rtl/acl_top.sv b/rtl/acl_top.sv
--- a/rtl/acl_top.sv
+++ b/rtl/acl_top.sv
@@ -55,6 +55,7 @@
     logic        head_valid;
     logic [47:0] head_key;
     logic        key_accepted;
+    logic        key_dropped;
 
     acl_ingress u_ingress (
         .clk          (clk),
@@ -66,7 +67,8 @@
         .pop          (pop),
         .head_valid   (head_valid),
         .head_key     (head_key),
-        .key_accepted (key_accepted)
+        .key_accepted (key_accepted),
+        .key_dropped  (key_dropped)
     );
 
     // Descriptors
@@ -383,6 +385,7 @@
         .rst_n          (core_reset_n),
         .scan_en        (scan_en),
         .key_accepted   (key_accepted),
+        .key_dropped    (key_dropped),
         .result_hit     (result_hit),
         .result_miss    (result_miss),
         .write_done     (write_done),
