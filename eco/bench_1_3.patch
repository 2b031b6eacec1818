--- a/tb/ofa_top_runs.svh
+++ b/tb/ofa_top_runs.svh
@@ -1282,7 +1282,8 @@
   endtask
 
   // resync: Cm lost when a table change moves a tributary's slots and while it is disabled, and
-  // found again on a plain value, with the registers read after every multiframe start and in between
+  // found again on a plain value, with the registers read after every multiframe start and in between,
+  // and every tributary disabled at the end
 
   function automatic string register_miss(string name, logic [31:0] data, int status, logic [31:0] expected,
                                           bit decimal = 0);
@@ -1433,6 +1434,32 @@
           fail($sformatf("port %0d tributary %0d: %0d of %0d egress words differ from the model", p, t,
                          word_misses[p][t], words_seen[p][t]));
     end
+
+    check_disabled_cm();
+  endtask
+
+  // TRIB_ENABLE of every port cleared with the traffic drained and OMFI still locked. CM[t] and its
+  // synchronized flag read 0 at once, so the case must leave every tributary with a Cm
+  task automatic check_disabled_cm();
+    int cm_read [PORTS][16];
+    logic [31:0] data;
+    for (int p = 0; p < PORTS; p++)
+      for (int t = 0; t < n_trib; t++)
+        if (case_word(port_base(p) + 'h1C0 + t) == 0)
+          fail($sformatf("port %0d tributary %0d ends the case without a Cm, so its disable shows nothing", p, t));
+    for (int p = 0; p < PORTS; p++)
+      void'(ring_post(NODE, 8'h02, buffer_register(p, 'h30), 32'h0));
+    for (int p = 0; p < PORTS; p++)
+      for (int t = 0; t < n_trib; t++)
+        cm_read[p][t] = ring_post(NODE, 8'h01, port_register(p, 'h20 + t), 32'h0);
+    ring_settle();
+    for (int p = 0; p < PORTS; p++)
+      for (int t = 0; t < n_trib; t++) begin
+        data = ring_data[cm_read[p][t]];
+        if (data[15] !== 1'b0 || data[13:0] !== 14'd0)
+          fail($sformatf("port %0d: CM[%0d] reads %04x with TRIB_ENABLE[%0d] clear, its Cm and synchronized flag must be 0",
+                         p, t, data[15:0], t));
+      end
   endtask
 
   task automatic run();
