--- a/tb/lavenham_mcc_tb.sv
+++ b/tb/lavenham_mcc_tb.sv
@@ -45,6 +45,8 @@
   localparam logic [31:0] STATUS_MBIST_BUSY = 32'h8;
 
   localparam logic [24:0] STEP_LIMIT = 25'hFC_0000;
+  localparam logic [31:0] BUILD_VALUE = 32'h16;       // REVISION 1, N_CARRIERS 6
+  localparam logic [31:0] WINDOW_RESET = 32'hC0;
 
   localparam int PATTERN_RAMP = 0;
   localparam int PATTERN_CONSTANT = 1;
@@ -1079,6 +1081,24 @@
     expect_composite(from, 400, what);
   endtask
 
+  // The packet is already lateness rotations late when it is sent, so it plays only while WINDOW
+  // holds a value above that, such as its reset value of 192 rotations.
+  task automatic play_late_packet(input int carrier, input int lateness, input string when);
+    logic [31:0] tau;
+    int from;
+    write_register(REG_EVENTS, late_event(carrier));
+    read_time(tau);
+    from = composite_count;
+    expected_clear();
+    model_append(16, PATTERN_RAMP, lateness);
+    model_play(0, carrier_step[carrier], carrier_freq[carrier], carrier_gain[carrier]);
+    send_packet(carrier, tau - lateness, 16, PATTERN_RAMP, lateness);
+    expect_composite(from, 60, $sformatf("packet %0d rotations late %s", lateness, when));
+    expect_register(REG_EVENTS, late_event(carrier), 0,
+                    $sformatf("LATE[%0d] for a packet %0d rotations late %s", carrier, lateness,
+                              when));
+  endtask
+
   // RESETS
   task automatic pulse_core_reset();
     @(posedge core_clk);
@@ -1343,6 +1363,8 @@
 
     bring_up();
     write_register(REG_TIME, 32'h0000_1000);
+    // The boundary cases below are timed for a window of 64 rotations, not the reset value.
+    write_register(REG_WINDOW, 32'h40);
     configure_carrier(0, 32'h0100_0000, 25'h80_0000, 16'h3000);
     configure_carrier(1, 32'h0, 25'hC0_0000, 16'h4000);
     configure_carrier(2, 32'h0, 25'hC0_0000, 16'h4000);
@@ -1547,7 +1569,8 @@
     // registers keep their values
     expect_register(REG_ENABLE, 32'hFFFF_FFFF, 32'h03, "ENABLE after a core reset");
     expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h1000_0001, "IRQ_MASK after a core reset");
-    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h40, "WINDOW after a core reset");
+    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a core reset");
+    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a core reset");
     expect_register(freq_address(0), 32'hFFFF_FFFF, 32'h0200_0000, "FREQ[0] after a core reset");
     expect_register(step_address(0), 32'hFFFF_FFFF, 32'hC0_0000, "STEP[0] after a core reset");
     expect_register(gain_address(1), 32'hFFFF_FFFF, 32'h2800, "GAIN[1] after a core reset");
@@ -1571,6 +1594,9 @@
     read_register(REG_DROPPED, data);
     if (data[15:0] != 1)
       error($sformatf("DROPPED is %0d at the end, expected 1", data[15:0]));
+
+    // late packet with WINDOW unwritten
+    play_late_packet(0, 128, "after a core reset");
   endtask
 
   // RUN: RESET_PKT
@@ -1626,6 +1652,8 @@
     expect_register(REG_ENABLE, 32'hFFFF_FFFF, 32'h07, "ENABLE after a packet-domain reset");
     expect_register(step_address(1), 32'hFFFF_FFFF, 32'hA0_0000,
                     "STEP[1] after a packet-domain reset");
+    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a packet-domain reset");
+    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a packet-domain reset");
     wait_rotations(30);
     expect_composite_zero(from, composite_count, "composite after a packet-domain reset");
 
@@ -1708,6 +1736,8 @@
     axil_read_timed(REG_ENABLE, 0, 1, data, response);
     if (response != 2'b00 || data != 0)
       error($sformatf("first read after a control reset gives %08h, response %b", data, response));
+    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a control reset");
+    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a control reset");
 
     // The address taken before the reset must be forgotten, so data offered alone for eight cycles
     // completes nothing and the write lands where the later address points.
@@ -1862,7 +1892,7 @@
       end
     join
     axil_read_timed(REG_WINDOW, 0, 1, data, response);
-    if (response != 2'b00 || data != 32'h40)
+    if (response != 2'b00 || data != WINDOW_RESET)
       error($sformatf("first read after all resets gives %08h, response %b", data, response));
     from = composite_count;
 
@@ -1874,6 +1904,7 @@
     expect_register(REG_STATUS, 32'hF, STATUS_CORE_READY | STATUS_PKT_READY,
                     "STATUS after all resets");
     expect_register(REG_ENABLE, 32'hFFFF_FFFF, 0, "ENABLE after all resets");
+    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after all resets");
     expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 0, "IRQ_MASK after all resets");
     expect_register(REG_EVENTS, ~EVENT_DROPPED, 0, "EVENTS after all resets");
     expect_register(REG_PACKETS, 32'hFFFF, 0, "PACKETS after all resets");
@@ -1894,6 +1925,7 @@
     write_register(REG_ENABLE, 32'h04);
     play_known_packet(2, 16, PATTERN_RAMP, 21, "packet after all resets");
     expect_register(REG_PACKETS, 32'hFFFF, 1, "PACKETS after the packet that follows all resets");
+    play_late_packet(2, 128, "after all resets");
 
     // slot hand-over sweep
     for (int offset = 0; offset < 16; offset++) begin
@@ -2099,13 +2131,13 @@
 
     // reset values
     expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C4D_4343, "ID");
-    expect_register(REG_BUILD, 32'hFFFF_FFFF, CARRIERS, "BUILD");
+    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD");
     expect_register(REG_ENABLE, 32'hFFFF_FFFF, 0, "ENABLE reset value");
     expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_CORE_READY | STATUS_PKT_READY,
                     "STATUS reset value");
     expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS reset value");
     expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 0, "IRQ_MASK reset value");
-    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h40, "WINDOW reset value");
+    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW reset value");
     expect_register(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 0, "MBIST_CONTROL reset value");
     expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 0, "MBIST_STATUS reset value");
     expect_register(REG_PACKETS, 32'hFFFF_FFFF, 0, "PACKETS reset value");
@@ -2406,6 +2438,7 @@
     wait_ready();
     clear_events();
     expect_register(REG_STATUS, STATUS_TIME_VALID, 0, "TIME_VALID after a core reset");
+    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h40, "WINDOW written before a core reset");
     send_packet(0, 32'h0000_0020, 8, PATTERN_CONSTANT, 8);
     wait_rotations(30);
     expect_register(REG_EVENTS, late_event(0), late_event(0), "LATE[0] before TIME is written");
