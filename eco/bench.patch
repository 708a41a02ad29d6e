--- a/tb/bih_ref.sv
+++ b/tb/bih_ref.sv
@@ -14,7 +14,8 @@
   localparam int ERR_BISNP_OVER = 6;
   localparam int ERR_NDR_OPCODE = 7;
 
-  localparam bit [31:0] ID_VALUE = 32'hB1C0_0100;
+  localparam bit [31:0] ID_VALUE = 32'hB1C0_0101;
+  localparam int QUIET_CYCLES = 1024;
 
   // tracker entries: 256 sets of 4 ways, then the write spare
   localparam int SPARE   = 1024;
@@ -208,7 +209,7 @@
     int     reset_span = 2;
     longint release_edge = 0;
     bit     in_reset = 1'b0;
-    longint quiet_edge = 512;
+    longint quiet_edge = QUIET_CYCLES;
     longint last_event = 0;
 
     // counters for the figures
@@ -297,7 +298,7 @@
       now = t;
       release_edge = t;
       in_reset = 0;
-      quiet_edge = t + 512;
+      quiet_edge = t + QUIET_CYCLES;
       reserve_time.delete();
       reserve_value.delete();
       reserve_time.push_back(t);
