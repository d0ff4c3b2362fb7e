diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -197,8 +197,8 @@
 
 On receive, a ``Cm`` whose CRC-8 fails, or that is above 15,232, is not taken:
 the slot keeps its previous ``Cm`` and the path's ``RX_JC_ERRORS`` counter
-counts one. A ``Cn`` whose CRC-5 fails is not taken either and is counted the
-same way, at most one count a frame.
+counts one. A ``Cn`` whose CRC-5 fails is not taken either, but it is not
+counted, since the slot's data bytes still follow the ``Cm`` in force.
 
 Data and stuff bytes
 ~~~~~~~~~~~~~~~~~~~~
@@ -511,7 +511,7 @@
      - packets dropped for a full packet buffer
    * - 0x10C + 0x20 ``p``
      - ``RX_JC_ERRORS``
-     - frames whose JC bytes for the slot failed a CRC or gave a ``Cm`` above 15,232, counted while the path is provisioned for receive or running
+     - frames whose JC bytes for the slot failed the ``Cm`` CRC-8 or gave a ``Cm`` above 15,232, counted while the path is provisioned for receive or running
    * - 0x110 + 0x20 ``p``
      - ``TX_PACKETS``
      - packets written to the buffer
diff -ru a/rtl/gmp_demapper.sv b/rtl/gmp_demapper.sv
--- a/rtl/gmp_demapper.sv
+++ b/rtl/gmp_demapper.sv
@@ -381,7 +381,7 @@
         path_request_q[p] <= 1'b0;
         tail_q <= '0;
       end else begin
-        jc_error_q[p] <= decode_here[p] && !(derive_cm_good_q && derive_cn_good_q) && (prov_rx[p] || running_q[p]);
+        jc_error_q[p] <= decode_here[p] && !derive_cm_good_q && (prov_rx[p] || running_q[p]);
 
         if (lose) begin
           watching_q[p] <= 1'b0;
diff -ru a/tb/odu2_source.sv b/tb/odu2_source.sv
--- a/tb/odu2_source.sv
+++ b/tb/odu2_source.sv
@@ -175,7 +175,6 @@
         source_log[slot][last].next_jc_good = 0;
       end else if (take_fault(CN_CRC, multiframe, -1, -1, slot)) begin
         jc[7:0] = jc[7:0] ^ 8'h08;
-        rx_jc_errors[slot]++;
       end else if (take_fault(BOTH_CRC, multiframe, -1, -1, slot)) begin
         jc[31:24] = jc[31:24] ^ 8'h40;
         jc[7:0] = jc[7:0] ^ 8'h80;
diff -ru a/tb/odusar_tb.sv b/tb/odusar_tb.sv
--- a/tb/odusar_tb.sv
+++ b/tb/odusar_tb.sv
@@ -1444,7 +1444,8 @@
     first = first_source_multiframe();
     u_source.gaps = 1;
 
-    // JC faults: in the multiframe that decides the start, then on running paths
+    // JC faults: in the multiframe that decides the start, then on running paths.
+    // The Cn faults of paths 3 and 7 must leave RX_JC_ERRORS unchanged
     u_source.schedule(u_source.CM_CRC, first, -1, -1, 2);
     u_source.schedule(u_source.CN_CRC, first, -1, -1, 3);
     u_source.schedule(u_source.CM_RANGE, first + 1, -1, -1, 4);
