--- a/rtl/bih_regs.sv
+++ b/rtl/bih_regs.sv
@@ -33,7 +33,7 @@
   output [3:0]   ctrl_reserve
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'hB1C0_0100;
+  localparam logic [31:0] BLOCK_ID = 32'hB1C0_0101;
 
   // Pin registers
   logic        pin_req;
--- a/rtl/bih_snoop.sv
+++ b/rtl/bih_snoop.sv
@@ -72,7 +72,7 @@
   output        m2s_birsp_valid, output [87:0] m2s_birsp_data, input m2s_birsp_crd,
 
   // status and errors
-  output        quiet,            // quiet time after the core reset (512 cycles)
+  output        quiet,            // quiet time after the core reset (1,024 cycles)
   output [7:0]  used,             // entries not free
   output        err_ack_unopen, output [6:0] err_ack_id,
   output        err_rsp_idle,   output [6:0] err_rsp_id,
@@ -80,7 +80,7 @@
   output        cnt_drop
 );
 
-  localparam int QUIET_CYCLES = 512;
+  localparam int QUIET_CYCLES = 1024;
   localparam int BIRSP_CREDITS = 32;
 
   // entry state, one bit per entry
@@ -137,7 +137,7 @@
   logic       credit_return;
 
   // quiet time, snoop output, conflict table read, BIRsp
-  logic [8:0]  quiet_count;
+  logic [9:0]  quiet_count;
   logic        quiet_time;
   logic        response_ready;
   logic        out_full;
@@ -716,7 +716,7 @@
       response_ready <= 1'b0;
     end else begin
       response_ready <= 1'b1;
-      if (quiet_time && quiet_count == 9'(QUIET_CYCLES - 1)) begin
+      if (quiet_time && quiet_count == 10'(QUIET_CYCLES - 1)) begin
         quiet_time <= 1'b0;
       end
     end
@@ -733,7 +733,7 @@
     if (rst) begin
       quiet_count <= '0;
     end else begin
-      quiet_count <= quiet_count + 9'd1;
+      quiet_count <= quiet_count + 10'd1;
     end
   end
 
