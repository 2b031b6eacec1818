--- a/tb/ofa_top_runs.svh
+++ b/tb/ofa_top_runs.svh
@@ -546,18 +546,112 @@
 
   // each reset alone in mid-traffic, then an access in the first cycle after it
 
-  task automatic port_reset_alone(int p);
+  // the last eg_clk edge at which eg_valid was high before a port reset emptied the egress, with
+  // eg_ready there and at the edge before. An overhead block that the reset cuts is not judged
+  realtime take_time [PORTS];
+  bit take_ready [PORTS];
+  bit take_ready_before [PORTS];
+  bit take_seen [PORTS];
+  int take_moves;
+
+  task automatic watch_take(int p);
+    realtime last_time;
+    bit last_ready;
+    bit ready_before;
+    last_time = 0;
+    last_ready = 0;
+    ready_before = 0;
+    forever begin
+      @(posedge eg_clk);
+      if (eg_valid[p] !== 1'b1)
+        break;
+      ready_before = last_ready;
+      last_ready = eg_ready[p] === 1'b1;
+      last_time = $realtime;
+    end
+    take_time[p] = last_time;
+    take_ready[p] = last_ready;
+    take_ready_before[p] = ready_before;
+    take_seen[p] = 1;
+    overhead_reset(p);
+  endtask
+
+  // time from the CLK_RING edge before a PORT_RESET frame to the eg_clk edge that takes the reset, for
+  // each of the two phases of CLK_RING against CLK_D2
+  realtime take_delay [2];
+  int ring_phase;
+
+  task automatic port_reset_alone(int p, bit raise_at_reset, int phase);
     int restart;
     logic [31:0] data;
     int id;
+    realtime posted;
+    realtime delay;
+    int mapped;
+
+    // one CORE cycle more on CLK_RING moves the write to the other phase against CLK_D2
+    ring_idle(0);
+    if (phase != ring_phase) begin
+      ring_shift_ns = 1.0;
+      repeat (2) @(posedge clk_ring);
+      ring_phase = phase;
+    end
 
-    // words wait in the output stage and the rings when the reset comes, and are lost with it
+    // a backlog of 24 words keeps eg_valid high up to the edge that takes the reset
     ready_mode[p] = 1;
-    repeat (600) @(posedge clk_core);
+    mapped = words_mapped(p);
+    for (int i = 0; i < 6000 && words_mapped(p) < mapped + 24; i++)
+      @(posedge clk_core);
     if (eg_valid[p] !== 1'b1)
       fail($sformatf("port %0d: no word waiting at the egress before PORT_RESET", p));
     reset_release[p] = 1;
-    ring_write(16'h0002, 32'h1 << p);
+    @(posedge clk_ring);
+    posted = $realtime;
+    #1;
+    take_seen[p] = 0;
+    fork
+      watch_take(p);
+    join_none
+    id = ring_post(NODE, 8'h02, 16'h0002, 32'h1 << p);
+    ring_checked[id] = 1;
+
+    // eg_ready high from one ring cycle after the frame sent B7, before the write can act, or raised at
+    // the reset: low up to the edge before the one that took the earlier reset of this phase
+    if (!raise_at_reset) begin
+      #(posted + 90.0 - $realtime);
+      ready_mode[p] = 0;
+    end
+    else begin
+      if (take_delay[ring_phase] == 0)
+        fail($sformatf("port %0d: no earlier PORT_RESET of this ring phase to aim eg_ready at", p));
+      else begin
+        #(posted + take_delay[ring_phase] - 2.5 - $realtime);
+        ready_mode[p] = 0;
+      end
+    end
+    ring_wait(id);
+    if (ring_status[id] != STATUS_DONE)
+      fail($sformatf("ring write 0002 <= %08x: status %0d", 32'h1 << p, ring_status[id]));
+    while (!take_seen[p])
+      @(posedge clk_core);
+
+    // a word must have moved at the edge that took the reset
+    delay = take_time[p] - posted;
+    $display("port %0d: PORT_RESET taken at the eg_clk edge of %0.1f ns, %0.1f ns after the ring edge before its write, eg_ready %0d there and %0d at the edge before",
+             p, take_time[p], delay, take_ready[p], take_ready_before[p]);
+    if (!take_ready[p])
+      fail($sformatf("port %0d: no word moved at the eg_clk edge that took PORT_RESET", p));
+    else
+      take_moves++;
+    if (raise_at_reset && (take_ready_before[p] || delay < take_delay[ring_phase] - 0.1 ||
+                           delay > take_delay[ring_phase] + 0.1))
+      fail($sformatf("port %0d: eg_ready was not raised at the eg_clk edge that took PORT_RESET", p));
+    if (!raise_at_reset && take_delay[ring_phase] == 0)
+      take_delay[ring_phase] = delay;
+    else if (delay < take_delay[ring_phase] - 0.1 || delay > take_delay[ring_phase] + 0.1)
+      fail($sformatf("port %0d: PORT_RESET taken %0.1f ns after its ring edge, an earlier reset at this phase %0.1f ns",
+                     p, delay, take_delay[ring_phase]));
+
     repeat (12) @(posedge clk_core);
     in_reset[p] = 1;
     overhead_reset(p);
@@ -584,6 +678,33 @@
     configure_port(p, 1, 0);
   endtask
 
+  // data of tributary 0 again after the port's reset, or the given number of frames passed
+  task automatic wait_data(int p, int frames);
+    int limit;
+    limit = source[p].frame + frames;
+    while (resync_frame[p][0] != -2 && source[p].frame < limit)
+      @(posedge clk_core);
+  endtask
+
+  // WORDS_READ of every port against the words that left its pins since rst_n, the words that moved
+  // at the edges that took the port resets included
+  task automatic check_words_read();
+    logic [31:0] read;
+    int differ;
+    differ = 0;
+    for (int p = 0; p < PORTS; p++)
+      for (int t = 0; t < n_trib; t++) begin
+        ring_read(counter_register(p, 'h20 + t), read);
+        if (read != words_seen[p][t]) begin
+          fail($sformatf("port %0d tributary %0d: WORDS_READ %0d after PORT_RESET, %0d words left the egress", p, t,
+                         read, words_seen[p][t]));
+          differ++;
+        end
+      end
+    $display("WORDS_READ after PORT_RESET: %0d of %0d counters differ from the pins, %0d words moved at edges that took a reset",
+             differ, PORTS * n_trib, take_moves);
+  endtask
+
   task automatic run_resets();
     int restart;
     int release_edge;
@@ -595,15 +716,29 @@
     start_all();
     wait_frame(0, data_start + 2);
 
-    // each PORT_RESET bit alone
+    // each PORT_RESET bit alone with eg_ready high at the edge that takes it, at both phases of the
+    // write against CLK_D2, and port 0 once more with eg_ready raised at that edge. Port 3 gives the
+    // time of the edge for the raised one, and port 0 waits for its data to return before its second
+    // reset
+    port_reset_alone(3, 0, 0);
+    port_reset_alone(0, 1, 0);
+    port_reset_alone(1, 0, 1);
+    port_reset_alone(2, 0, 0);
+    wait_data(0, 21);
+    port_reset_alone(0, 0, 1);
     for (int p = 0; p < PORTS; p++)
-      port_reset_alone(p);
+      wait_data(p, 21);
     ring_settle();
-    wait_frame(3, source[3].frame + 21);
     for (int p = 0; p < PORTS; p++)
       if (words_seen[p][0] == 0 || resync_frame[p][0] != -2)
         fail($sformatf("port %0d: no data after PORT_RESET", p));
 
+    // the counters once the egress is drained
+    for (int p = 0; p < PORTS; p++)
+      feed[p] = 0;
+    wait_drained();
+    check_words_read();
+
     // rst_n alone. The ingress of a partition leaves reset at the fifth CORE edge after rst_n
     // rises (two synchronizer flops, the global reset flop and the port reset flop). A decoy FAS
     // sampled at the fourth edge must be ignored and frame 0, which starts in the word sampled at
@@ -656,6 +791,75 @@
     end
   endtask
 
+  // test_mode with scan_en low bypasses every divider, so eg_clk and each oh{p}_clk must carry
+  // clk_core, sampled a quarter period into each half cycle, and return to their old phase once it
+  // falls. test_mode rises at a CLK_D4 rise and falls in the low half of the cycle before one, where
+  // every divided clock is low, so that no clock glitches. The divided logic runs at the CORE rate
+  // meanwhile, so the monitors of clocks_known stay off to the end of the run
+  task automatic check_test_mode(int periods = 4);
+    int cycles;
+    int samples;
+    int misses [PORTS + 1];
+    int after [PORTS + 1];
+    logic level;
+    logic expected;
+
+    for (int p = 0; p < PORTS; p++)
+      feed[p] = 0;
+    repeat (8) @(posedge clk_core);
+    @(posedge oh_clk[0]);
+    clocks_known = 0;
+    bypass_window = 1;
+    test_mode <= 1'b1;
+
+    cycles = 4 * periods;
+    samples = 0;
+    for (int k = 0; k < cycles; k++)
+      for (int half = 0; half < 2; half++) begin
+        #(period_ns / 4.0);
+        if (k < cycles - 1 || half == 0) begin
+          samples++;
+          for (int c = 0; c <= PORTS; c++) begin
+            level = c == PORTS ? eg_clk : oh_clk[c];
+            if (level !== (half == 0))
+              misses[c]++;
+          end
+        end
+        if (half == 1)
+          @(posedge clk_core);
+        else begin
+          @(negedge clk_core);
+          if (k == cycles - 1)
+            test_mode <= 1'b0;
+        end
+      end
+
+    // divided again: CLK_D2 high in every other cycle, CLK_D4 in two of four
+    for (int k = 0; k < 8; k++) begin
+      #(period_ns / 4.0);
+      bypass_window = 0;
+      for (int c = 0; c <= PORTS; c++) begin
+        level = c == PORTS ? eg_clk : oh_clk[c];
+        expected = c == PORTS ? k % 2 == 0 : k % 4 < 2;
+        if (level !== expected)
+          after[c]++;
+      end
+      @(posedge clk_core);
+    end
+
+    for (int c = 0; c <= PORTS; c++) begin
+      string name;
+      name = c == PORTS ? "eg_clk" : $sformatf("oh%0d_clk", c);
+      if (misses[c] > 0)
+        fail($sformatf("test_mode: %s differs from clk_core at %0d of %0d half cycles", name, misses[c], samples));
+      if (after[c] > 0)
+        fail($sformatf("test_mode: %s is off its divided phase at %0d of 8 CORE cycles after the fall", name,
+                       after[c]));
+    end
+    $display("test_mode for %0d CORE cycles: eg_clk and oh0_clk to oh3_clk checked against clk_core at %0d half cycles",
+             cycles, samples);
+  endtask
+
   // resets at their minimum length, alone and together, at every phase of the ring transfer
 
   task automatic run_reset_min();
@@ -707,6 +911,9 @@
       if (oh_blocks[p] == 0)
         fail($sformatf("port %0d: no overhead block after the resets", p));
     end
+
+    // last, since test mode leaves the divided logic in no known state
+    check_test_mode();
   endtask
 
   // div_sync mid-traffic at all four CLK_D4 phases
--- a/tb/ofa_top_tb.sv
+++ b/tb/ofa_top_tb.sv
@@ -720,6 +720,29 @@
     oh_clk_last = oh_level;
   end
 
+  // eg_clk and the egress outputs move only at rising CORE edges. The monitor above samples at the
+  // falling edges and cannot see a divider that runs on them. eg_clk carries clk_core in test mode,
+  // so its check rests while a run holds bypass_window. Each check reports its first four misses
+  bit bypass_window;
+  int eg_clk_misses;
+  int egress_misses;
+
+  always @(eg_clk)
+    if (core_cycle > 0 && !bypass_window && clk_core !== 1'b1) begin
+      eg_clk_misses++;
+      if (eg_clk_misses <= 4)
+        fail($sformatf("eg_clk went to %b while clk_core is %b", eg_clk, clk_core));
+    end
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_egress_edge
+    always @(eg_valid[p], eg_trib[p], eg_data[p])
+      if (core_cycle > 0 && (clk_core !== 1'b1 || eg_clk !== 1'b1)) begin
+        egress_misses++;
+        if (egress_misses <= 4)
+          fail($sformatf("eg%0d outputs changed while clk_core is %b and eg_clk is %b", p, clk_core, eg_clk));
+      end
+  end
+
   task automatic pulse_div_sync(int cycles = 1);
     @(posedge clk_core);
     div_sync <= 1'b1;
