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
+    longint quiet_edge = QUIET_CYCLES + 1;
     longint last_event = 0;
 
     // counters for the figures
@@ -297,7 +298,12 @@
       now = t;
       release_edge = t;
       in_reset = 0;
-      quiet_edge = t + 512;
+      // The logic leaves reset at the second edge after the pin, so the
+      // quiet time is cycles t + 1 to t + QUIET_CYCLES, and quiet_edge
+      // names the first cycle after it. A response sampled at an edge is
+      // handled in the cycle that edge starts, and a snoop driven from an
+      // edge was issued in the cycle before.
+      quiet_edge = t + 1 + QUIET_CYCLES;
       reserve_time.delete();
       reserve_value.delete();
       reserve_time.push_back(t);
@@ -317,6 +323,16 @@
       return t < quiet_edge;
     endfunction
 
+    // STATUS[24] as a read shows it, given the first clk_core edge after
+    // the second clk_reg edge that samples reg_req. The register port's
+    // core reset rule puts the access one or two cycles after that edge, as
+    // the synchronizer leaves it, so the answer is -1 where the two differ.
+    function int quiet_read(longint accept);
+      bit early = in_quiet(accept + 1);
+      bit late = in_quiet(accept + 2);
+      return (early == late) ? int'(early) : -1;
+    endfunction
+
     // errors
 
     function void raise(longint t, int bit_no, bit [15:0] value);
@@ -829,7 +845,7 @@
       out_common(t, "snoop");
       check(ready_before, "snoop sent without snp_req_ready in the cycle before");
       check(data[79:71] == 0, $sformatf("snoop reserved bits %h", data[79:71]));
-      check(!in_quiet(t), "snoop issued during the quiet time");
+      check(!in_quiet(t - 1), "snoop issued during the quiet time");
       s = by_index[id];
       if (open_hit(s, addr)) begin
         check(s.acked >= 0 && t > s.acked, $sformatf("snoop of entry %0d before its BIConflictAck", id));
