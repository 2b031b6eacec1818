--- a/tb/ofa_bench_pkg.sv
+++ b/tb/ofa_bench_pkg.sv
@@ -23,6 +23,9 @@
   localparam int JC_PLUS_TWO = 5;
   localparam int JC_MINUS_TWO = 6;
 
+  // BIP counts driven at every partition's outputs without st_bip (module bip_count_driver)
+  bit bip_counts_driven = 1'b0;
+
   function automatic int unsigned hash32(int unsigned value);
     int unsigned x;
     x = value;
--- a/tb/ofa_top_runs.svh
+++ b/tb/ofa_top_runs.svh
@@ -201,7 +201,7 @@
   endtask
 
   // multiframe: Cm changes, JC CRC errors, BIP errors, PT and MSI mismatch, a table change
-  // mid-traffic and a tributary disabled and enabled again
+  // mid-traffic, a tributary disabled and enabled again, and BIP counts without st_bip at the end
 
   task automatic run_multiframe();
     int change_frame;
@@ -261,6 +261,26 @@
     ring_expect(port_register(0, 5), level, (1 << n_trib) - 1, " (JC_CRC_STICKY after writing 0 to its set bits)");
     ring_write(port_register(0, 5), level);
     ring_expect(port_register(0, 5), 32'h0, (1 << n_trib) - 1, " (JC_CRC_STICKY after clearing)");
+
+    check_counts_without_pulse();
+  endtask
+
+  // counts of 5 and 3 at every partition's outputs for eight CORE cycles without st_bip, with the
+  // traffic drained so that no compare is made, leave SM_BIP_ERRORS and PM_BIP_ERRORS as they were
+  task automatic check_counts_without_pulse();
+    logic [31:0] sm;
+    logic [31:0] pm;
+    @(posedge clk_core);
+    bip_counts_driven = 1;
+    repeat (8) @(posedge clk_core);
+    bip_counts_driven = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      ring_read(counter_register(p, 3), sm);
+      ring_read(counter_register(p, 4), pm);
+      if (sm != case_memory[port_base(p) + 'h1B1] || pm != case_memory[port_base(p) + 'h1B2])
+        fail($sformatf("port %0d: SM_BIP_ERRORS %0d and PM_BIP_ERRORS %0d after BIP counts without st_bip, the model gives %0d and %0d",
+                       p, sm, pm, case_word(port_base(p) + 'h1B1), case_word(port_base(p) + 'h1B2)));
+    end
   endtask
 
   // egress: ring overflow, random ready with single-cycle drops, rings wrapped many times
@@ -1282,7 +1302,8 @@
   endtask
 
   // resync: Cm lost when a table change moves a tributary's slots and while it is disabled, and
-  // found again on a plain value, with the registers read after every multiframe start and in between
+  // found again on a plain value, with the registers read after every multiframe start and in between,
+  // and every tributary disabled at the end
 
   function automatic string register_miss(string name, logic [31:0] data, int status, logic [31:0] expected,
                                           bit decimal = 0);
@@ -1433,6 +1454,32 @@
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
--- a/tb/ofa_top_tb.sv
+++ b/tb/ofa_top_tb.sv
@@ -1303,3 +1303,20 @@
   end
 
 endmodule
+
+// The partitions hold their BIP counts at 0 between st_bip pulses, so counts without a pulse reach
+// the top only when the testbench drives them. The driver is bound into ofa_port, whose instance
+// names differ between the RTL and the flattened netlists
+module bip_count_driver;
+  always @(ofa_bench_pkg::bip_counts_driven)
+    if (ofa_bench_pkg::bip_counts_driven) begin
+      force ofa_port.st_sm_bip_errors = 4'd5;
+      force ofa_port.st_pm_bip_errors = 4'd3;
+    end
+    else begin
+      release ofa_port.st_sm_bip_errors;
+      release ofa_port.st_pm_bip_errors;
+    end
+endmodule
+
+bind ofa_port bip_count_driver u_bip_count_driver();
