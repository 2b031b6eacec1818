diff -ru a/rtl/port/ofa_gmp.v b/rtl/port/ofa_gmp.v
--- a/rtl/port/ofa_gmp.v
+++ b/rtl/port/ofa_gmp.v
@@ -24,7 +24,8 @@
   genvar lane;
   generate
     for (trib = 0; trib < N_TRIB; trib = trib + 1) begin : tributary
-      wire active = mf_locked & trib_enable_q[trib];
+      wire changed = mf_start & trib_changed[trib];
+      wire active = mf_locked & trib_enable_q[trib] & ~changed;
       wire [13:0] cm_received = cm_next[14 * trib +: 14];
       wire [13:0] cm_sampled = cm_received > SERVER_WORDS[13:0] ? SERVER_WORDS[13:0] : cm_received;
       reg [13:0] cm;
@@ -102,7 +103,7 @@
       always @(posedge clk_core)
         below_q <= {octet_count[0], below_four[1], below_four[0], below_two[3], below_two[2], below_two[1], below_two[0], below_odd};
 
-      assign cm_active[14 * trib +: 14] = cm;
+      assign cm_active[14 * trib +: 14] = changed ? 14'd0 : cm;
       assign trib_count[5 * trib +: 5] = count_q;
       assign trib_below[26 * trib +: 26] = below_q;
       assign trib_restart[trib] = restart_q;
diff -ru a/rtl/port/ofa_oh_proc.v b/rtl/port/ofa_oh_proc.v
--- a/rtl/port/ofa_oh_proc.v
+++ b/rtl/port/ofa_oh_proc.v
@@ -23,10 +23,14 @@
   input      [399:0]         slot_table_active,
   input      [15:0]          lof_time,
   input      [7:0]           expected_pt,
+  input      [N_TRIB-1:0]    trib_enable_q,
+  input                      mf_start,
+  input      [N_TRIB-1:0]    trib_changed,
 
   output reg                 mf_locked,
   output reg                 mf_next_start,
   output reg [N_TRIB*14-1:0] cm_next,
+  output reg [N_TRIB-1:0]    cm_synchronized,
   output reg                 lof,
   output reg                 mfas_locked,
   output reg [7:0]           pt_received,
@@ -297,8 +301,18 @@
   assign jc_trib = jc_entry[3:0];
   assign jc_take = jc_step[2] & jc_entry[4] & jc_highest;
 
+  // slot set changes held for the decoder until its synchronized flag reads
+  // clear, which serves either order of a shared core and clk_d2 edge
+  reg [N_TRIB-1:0] changed_hold;
+
+  always @(posedge clk_core) begin
+    if (rst_core)
+      changed_hold <= {N_TRIB{1'b0}};
+    else
+      changed_hold <= ({N_TRIB{mf_start}} & trib_changed) | (changed_hold & cm_synchronized);
+  end
+
   // expected cm of the tributary, registered ahead of the decode
-  reg  [N_TRIB-1:0] cm_synchronized;
   reg  [N_TRIB-1:0] decode_select;
   reg  [13:0]       decode_expected;
   reg               decode_synchronized;
@@ -363,8 +377,10 @@
     for (t = 0; t < N_TRIB; t = t + 1) begin : g_trib
       localparam [3:0] TRIB = t;
 
+      wire lost = ~trib_enable_q[t] | changed_hold[t];
+
       always @(posedge clk_d2) begin
-        if (rst_div | ~mf_locked) begin
+        if (rst_div | ~mf_locked | lost) begin
           cm_next[14*t +: 14] <= 14'd0;
           cm_synchronized[t] <= 1'b0;
         end else if (decode_select[t] & cm_plain) begin
@@ -383,7 +399,7 @@
         end else begin
           decode_select[t] <= jc_take & (jc_trib == TRIB);
           jc_crc_error_event[t] <= decode_select[t] & ~crc_good;
-          cm_reject_event[t] <= decode_select[t] & cm_rejected;
+          cm_reject_event[t] <= decode_select[t] & (cm_rejected | (lost & ~cm_plain));
         end
       end
     end
diff -ru a/rtl/port/ofa_port.v b/rtl/port/ofa_port.v
--- a/rtl/port/ofa_port.v
+++ b/rtl/port/ofa_port.v
@@ -203,6 +203,9 @@
 
   // registers
   wire [N_TRIB-1:0]    trib_enable_q;
+  wire                 mf_start;
+  wire [N_TRIB-1:0]    trib_changed;
+  wire [N_TRIB-1:0]    cm_synchronized;
   wire [399:0]         slot_table_shadow;
   wire [15:0]          lof_time;
   wire [7:0]           expected_pt;
@@ -251,6 +254,7 @@
     .jc_crc_error_pulse(jc_crc_error_pulse),
     .cm_reject_pulse(cm_reject_pulse),
     .cm_active(cm_active),
+    .cm_synchronized(cm_synchronized),
     .slot_table_shadow(slot_table_shadow),
     .lof_time(lof_time),
     .expected_pt(expected_pt)
@@ -280,9 +284,13 @@
     .slot_table_active(slot_table_active),
     .lof_time(lof_time),
     .expected_pt(expected_pt),
+    .trib_enable_q(trib_enable_q),
+    .mf_start(mf_start),
+    .trib_changed(trib_changed),
     .mf_locked(mf_locked),
     .mf_next_start(mf_next_start),
     .cm_next(cm_next),
+    .cm_synchronized(cm_synchronized),
     .lof(lof),
     .mfas_locked(mfas_locked),
     .pt_received(pt_received),
@@ -313,8 +321,6 @@
 
   // slot map
   wire                 multiframe_load;
-  wire                 mf_start;
-  wire [N_TRIB-1:0]    trib_changed;
   wire [N_TRIB*16-1:0] lane_match;
   wire [15:0]          lane_new_period;
   wire                 period_start;
diff -ru a/rtl/port/ofa_port_regs.v b/rtl/port/ofa_port_regs.v
--- a/rtl/port/ofa_port_regs.v
+++ b/rtl/port/ofa_port_regs.v
@@ -34,6 +34,7 @@
   input      [N_TRIB-1:0]    jc_crc_error_pulse,
   input      [N_TRIB-1:0]    cm_reject_pulse,
   input      [N_TRIB*14-1:0] cm_active,
+  input      [N_TRIB-1:0]    cm_synchronized,
 
   output reg [399:0]         slot_table_shadow,
   output reg [15:0]          lof_time,
@@ -154,6 +155,7 @@
   // read stage, table entries selected a cycle ahead
   wire [639:0] shadow_padded;
   wire [223:0] cm_padded;
+  wire [15:0]  synchronized_padded;
   wire [3:0]   request_trib;
   reg          ack_pending;
   reg          read_valid;
@@ -163,6 +165,7 @@
 
   assign shadow_padded = {240'd0, slot_table_shadow};
   assign cm_padded = {{(16-N_TRIB)*14{1'b0}}, cm_active};
+  assign synchronized_padded = {{16-N_TRIB{1'b0}}, cm_synchronized};
   assign request_trib = request_addr[3:0];
 
   always @(posedge clk_core) begin
@@ -220,6 +223,7 @@
     end
     if ((read_addr[7:4] == ADDR_CM[7:4]) & CM_PRESENT[read_trib]) begin
       read_data[13:0] = read_cm;
+      read_data[15] = synchronized_padded[read_trib];
     end
     if ((read_addr >= ADDR_SLOT_TABLE) & (read_addr < ADDR_SLOT_TABLE + 8'd80)) begin
       read_data[7] = read_entry[4];
