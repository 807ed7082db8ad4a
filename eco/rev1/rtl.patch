--- a/rtl/mcc_regs.v
+++ b/rtl/mcc_regs.v
@@ -76,7 +76,8 @@
 
     localparam [31:0] BLOCK_ID = 32'h4C4D4343;
     localparam [24:0] STEP_LIMIT = 25'hFC0000;
-    localparam [15:0] WINDOW_RESET = 16'h0040;
+    localparam [15:0] WINDOW_RESET = 16'h00C0;
+    localparam [3:0] REVISION = 4'd1;
 
     // EVENT BITS
     localparam EVENT_UNDERFLOW     = 0;
@@ -372,7 +373,7 @@
     always @(*) begin
         case (bus_read_address[7:2])
             ADDRESS_ID[7:2]:            global_value = BLOCK_ID;
-            ADDRESS_BUILD[7:2]:         global_value = N_CARRIERS;
+            ADDRESS_BUILD[7:2]:         global_value = {24'd0, REVISION, 4'd0} | N_CARRIERS;
             ADDRESS_ENABLE[7:2]:        global_value = {{(32-N_CARRIERS){1'b0}}, cfg_enable};
             ADDRESS_STATUS[7:2]:        global_value = {28'd0, mbist_busy & core_ready_q, time_valid & core_ready_q, pkt_ready_sync, core_ready_q};
             ADDRESS_EVENTS[7:2]:        global_value = events;
