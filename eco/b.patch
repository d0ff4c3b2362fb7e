diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -487,7 +487,7 @@
      - content
    * - 0x040
      - ``LINE_STATUS``
-     - bit 0 receive in frame
+     - bit 0 receive in frame, bit 1 a receive frame error since the last read of ``LINE_STATUS`` (cleared by that read)
    * - 0x044
      - ``RX_FRAME_ERRORS``
      - counter
diff -ru a/rtl/status.sv b/rtl/status.sv
--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -44,6 +44,8 @@
   logic [15:0]                     line_low [LINE_COUNTERS];
   logic [15:0]                     line_high [LINE_COUNTERS];
   logic [LINE_COUNTERS-1:0]        line_carry;
+  logic                            frame_error_seen;
+  logic                            line_status_read;
   logic [PATH_COUNTERS-1:0]        path_event_in [PATHS];
   logic [PATH_COUNTERS-1:0]        path_event [PATHS];
   logic [15:0]                     path_low [PATHS][PATH_COUNTERS];
@@ -189,6 +191,21 @@
     end
   end
 
+  // Frame error seen, LINE_STATUS bit 1: set by each receive frame error and
+  // cleared by the read that returns it. It runs on the ungated clock like the
+  // line counters, because frame errors also come while no path is
+  // provisioned. The bit joins the response on the edge that clears it, so
+  // that an error between the two edges of a read is not lost.
+  assign line_status_read = read_second & line_hit[0];
+
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_error_seen <= 1'b0;
+    end else begin
+      frame_error_seen <= line_event[0] | (frame_error_seen & ~line_status_read);
+    end
+  end
+
   // Snapshot response: the whole word on the request's edge, and a counter's
   // high half, carry included, again on the next. Status words are taken
   // whole, so that their fields always belong to one cycle.
@@ -214,6 +231,7 @@
         end else begin
           read_data <= {value[31:16], read_first[15:0]};
         end
+        read_data[1] <= read_first[1] | line_status_read & frame_error_seen;
       end
     end
   end
diff -ru a/tb/odusar_tb.sv b/tb/odusar_tb.sv
--- a/tb/odusar_tb.sv
+++ b/tb/odusar_tb.sv
@@ -599,9 +599,24 @@
   endtask
 
   task automatic test_idle();
+    logic [31:0] value;
+    bit error;
+    longint frame;
     u_fabric.loopback = 1;
     start_source($realtime + 1000.0);
     expect_gates_off("with no path provisioned");
+
+    // A missing frame pulse sets LINE_STATUS bit 1 while every regional gate
+    // is off, and the read that returns it clears it
+    expect_register(LINE_STATUS, 0, 32'h2, "LINE_STATUS bit 1 with no frame error");
+    frame = u_source.frame + 1;
+    u_source.schedule(u_source.MISSING_FP, frame, -1, -1, -1);
+    wait (u_source.frame == frame + 1);
+    #4000.0;
+    u_apb.read(LINE_STATUS, value, error);
+    if (error || value[1] !== 1'b1) fail($sformatf("LINE_STATUS %08x after a missing frame pulse", value));
+    expect_register(LINE_STATUS, 0, 32'h2, "LINE_STATUS bit 1 after its read");
+    expect_gates_off("after a missing frame pulse");
     wait_tx_multiframes(2);
     for (int s = 0; s < SLOTS; s++) begin
       if (u_monitor.announced[s] != 0) fail($sformatf("slot %0d announces Cm %0d with no path provisioned", s + 1,
@@ -609,8 +624,8 @@
     end
     if (u_fabric.captured != 0) fail("fab_tx sent packets with no path provisioned");
     check_counters('1, 0, 0);
-    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS");
-    expect_register(RX_FRAME_ERRORS, 0, 32'hFFFFFFFF, "RX_FRAME_ERRORS");
+    expect_register(LINE_STATUS, 1, 32'h3, "LINE_STATUS");
+    expect_register(RX_FRAME_ERRORS, 1, 32'hFFFFFFFF, "RX_FRAME_ERRORS");
   endtask
 
   function automatic bit mapped(input logic [11:0] address);
