diff --git a/tb/README.rst b/tb/README.rst
index 04eef53..d82efb4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,20 +83,26 @@ Run              Case             What it adds to the checks below
                                   the lane reads ahead, and one ray is cut a set number of edges
                                   from the response's handshake, once exactly at the first list
                                   position that must use the cut and once one position before.
+                                  Then updates to idle slices are swept across a clear of
+                                  ``ERROR_STATUS[2]``, counted from two edges before it to two
+                                  after, and one is sent while disabled.
 ``csr``          small            Reset value of every register, writes to read-only and unmapped
                                   addresses, read and write patterns, ``ERROR_STATUS`` write-1-to-
                                   clear, responses with none outstanding (counted only while
-                                  enabled), counters after traffic, a register reset that keeps
-                                  them and a core reset that clears them.
+                                  enabled), ``ERROR_STATUS[2]`` set by an update dropped in each
+                                  slice and left by writes of 0 and of 1 to bits 0 and 1, a t-max
+                                  update while disabled, counters after traffic, a register reset
+                                  that keeps them and a core reset that clears them.
 ``reset_core``   small            Core reset of 16 cycles in mid-traffic with responses and t-max
                                   updates still owed. The next rays are offered in the first cycle
                                   after it, enable is set while the node cache still owes, and
                                   old responses and updates must be dropped and counted. Then
                                   resets before accesses, one long reset during an access, and a
-                                  sweep over every second core cycle of a register write.
+                                  sweep over every second core cycle of a register write. The
+                                  resets before accesses must clear ``ERROR_STATUS[2]``.
 ``reset_reg``    small            Register reset of 16 ``reg_clk`` cycles during an access while
                                   traffic runs on, then a sweep over every ``reg_clk`` cycle of a
-                                  write.
+                                  write. ``ERROR_STATUS[2]``, set before the sweep, must stay set.
 ``reset_both``   small            Both resets together in mid-traffic. Old responses and updates
                                   are taken while enable is 0 and must not be counted. Then the
                                   same sweep with both resets.
@@ -125,6 +131,8 @@ Checks in every run
 - The counters match the items seen. ``SLICE_BOX_TESTS`` and ``SLICE_SPANS`` summed match the
   model's counts when the whole case ran without updates that cut rays.
 - ``DROPPED_RESPONSES``, ``DROPPED_TMAX`` and ``ERROR_STATUS`` match what the bench sent.
+  ``ERROR_STATUS[2]`` must be 1 after an update that was surely dropped since its last clear, and
+  0 when no update since then can have been dropped.
 - ``NODE_LATENCY_MAX`` is at most 14 and is printed as ``FIGURE node_latency_max``.
 - Valid stays high with its data unchanged until ready, on the node request and leaf ports.
 - An offered t-max update is taken within 1,024 cycles, four times the longest span.
diff --git a/tb/rtu_tb.sv b/tb/rtu_tb.sv
index 3ab91f0..85ca8f6 100644
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -949,12 +949,18 @@ module rtu_tb;
   open_update_t open_updates [$];
   int updates_sure_dropped = 0;
   int updates_uncertain = 0;
+  int tmax_sure_at_clear = 0;
+  int tmax_uncertain_at_clear = 0;
+  bit tmax_clear_raced = 0;
   int updates_sent = 0;
   int old_updates_sent = 0;
 
   function automatic void tmax_reset_accounting();
     updates_sure_dropped = 0;
     updates_uncertain = 0;
+    tmax_sure_at_clear = 0;
+    tmax_uncertain_at_clear = 0;
+    tmax_clear_raced = 0;
     open_updates.delete();
   endfunction
 
@@ -1163,6 +1169,7 @@ module rtu_tb;
   task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
     logic [31:0] unused;
     int result;
+    int sent_before;
 
     // follow CONTROL.enable for the port checks and the dropped-response count
     if (address == REG_CONTROL) begin
@@ -1170,9 +1177,17 @@ module rtu_tb;
         dropped_accumulated += node_cache.responses - node_cache.requests;
       enable_changing = 1;
     end
+    sent_before = updates_sent;
     host.access(1'b1, address, value, unused, result);
     if (result != 0)
       fail($sformatf("write of 0x%03h did not complete", address));
+
+    // an update taken during a clear of the t-max bit may land on either side of it
+    if (address == REG_ERROR_STATUS && value[ERROR_TMAX_DROPPED]) begin
+      tmax_sure_at_clear = updates_sure_dropped;
+      tmax_uncertain_at_clear = updates_uncertain;
+      tmax_clear_raced = updates_sent != sent_before;
+    end
     if (address == REG_CONTROL) begin
       if (value[0] && !enabled)
         node_cache.clear_tallies();
@@ -1271,8 +1286,15 @@ module rtu_tb;
     if (value[ERROR_OVERFLOW] !== (overflow_since_clear > 0))
       fail($sformatf("%s: ERROR_STATUS 0x%08h, overflow bit should be %0d after %0d overflow items", label, value,
                      overflow_since_clear > 0, overflow_since_clear));
-    if (value[31:2] !== '0)
-      fail($sformatf("%s: ERROR_STATUS 0x%08h has bits above 1 set", label, value));
+    if (updates_sure_dropped > tmax_sure_at_clear && value[ERROR_TMAX_DROPPED] !== 1'b1)
+      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be 1 after %0d surely dropped updates", label, value,
+                     updates_sure_dropped - tmax_sure_at_clear));
+    if (updates_sure_dropped == tmax_sure_at_clear && updates_uncertain == tmax_uncertain_at_clear
+        && !tmax_clear_raced && value[ERROR_TMAX_DROPPED] !== 1'b0)
+      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be 0 with no dropped update since its clear", label,
+                     value));
+    if (value[31:3] !== '0)
+      fail($sformatf("%s: ERROR_STATUS 0x%08h has bits above 2 set", label, value));
     read_latency(label);
   endtask
 
@@ -1576,6 +1598,7 @@ module rtu_tb;
     int kill_slots [$];
     bit boundary_cut;
     bit boundary_kept;
+    logic [31:0] dropped_before;
     load_case(case_name);
     if (batch_size != FULL_BATCH || ray_count < FULL_BATCH || case_overflow_items > 0) begin
       fail("the t-max run needs a case of 256-ray batches without overflow items");
@@ -1681,6 +1704,16 @@ module rtu_tb;
     timed_cuts = 0;
     if (!boundary_cut || !boundary_kept)
       fail("the timed cuts missed the boundary of the timing rule, the run did not test what it should");
+
+    // place dropped updates against a clear of the t-max bit, then drop one while disabled
+    sweep_tmax_clear();
+    drop_tmax_update(5);
+    set_enable(0);
+    reg_read(REG_DROPPED_TMAX, dropped_before);
+    drop_tmax_update(6);
+    reg_expect(REG_DROPPED_TMAX, dropped_before, "DROPPED_TMAX after an update while disabled");
+    expect_tmax_bit(1, "after an update while disabled");
+    set_enable(1);
     check_registers("tmax");
     note($sformatf("%0d t-max updates sent, %0d surely dropped, %0d may have been dropped", updates_sent,
                    updates_sure_dropped, updates_uncertain));
@@ -1699,6 +1732,119 @@ module rtu_tb;
     return int'(update_edge - response_edge) + READ_AHEAD;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // ERROR_STATUS t-max bit
+
+  // An update that names no open batch is counted on edge A + 7 from its handshake A. A register write
+  // takes effect on the fourth clk edge after reg_clk edge K - 3, where csr_ack rises on edge K
+  // (interface document, Register timing).
+  localparam int TMAX_DROP_EDGES = 7;
+  localparam int WRITE_ACK_REG_EDGES = 3;
+  localparam int WRITE_CLK_EDGES = 4;
+
+  longint unsigned reg_edge_cycle [WRITE_ACK_REG_EDGES + 1];
+  longint unsigned write_edge = 0;
+  logic ack_sampled = 1'b0;
+
+  // note the clk edge of every acknowledged access
+  always @(posedge reg_clk) begin
+    if (csr_ack === 1'b1 && ack_sampled !== 1'b1)
+      write_edge = reg_edge_cycle[WRITE_ACK_REG_EDGES] + WRITE_CLK_EDGES - 1;
+    for (int i = WRITE_ACK_REG_EDGES; i > 0; i--)
+      reg_edge_cycle[i] = reg_edge_cycle[i - 1];
+    reg_edge_cycle[0] = cycle;
+    ack_sampled = csr_ack;
+  end
+
+  // send an update to an idle slice, which surely drops it, and wait until it is counted
+  task automatic drop_tmax_update(input int slice);
+    int sent;
+    sent = updates_sent;
+    queue_update(UPDATE_STALE, -1, make_handle(slice, 15, 255), 16'hFFFF, FP32_MINUS_ONE, 0);
+    while (updates_sent == sent)
+      @(posedge clk);
+    repeat (TMAX_DROP_EDGES + 2) @(posedge clk);
+  endtask
+
+  task automatic expect_tmax_bit(input bit expected, input string what);
+    logic [31:0] value;
+    reg_read(REG_ERROR_STATUS, value);
+    if (value[ERROR_TMAX_DROPPED] !== expected)
+      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be %0d", what, value, expected));
+  endtask
+
+  // set the bit from every slice, then write each pattern that must leave it
+  task automatic check_tmax_bit_writes();
+    logic [31:0] keep [4] = '{32'h0, 32'h1, 32'h2, 32'h3};
+    for (int s = 0; s < 8; s++) begin
+      reg_write(REG_ERROR_STATUS, 32'h4);
+      drop_tmax_update(s);
+      expect_tmax_bit(1, $sformatf("after a dropped update to slice %0d", s));
+    end
+    foreach (keep[i])
+      reg_write(REG_ERROR_STATUS, keep[i]);
+    expect_tmax_bit(1, "after writing 0, 1, 2 and 3");
+    reg_write(REG_ERROR_STATUS, 32'h4);
+    expect_tmax_bit(0, "after writing 1 to the t-max bit");
+    note("t-max bit set by a dropped update from every slice, cleared by writing 1 to it alone");
+  endtask
+
+  // Sweep a dropped update across a clear of the t-max bit. An update counted on the clear's edge
+  // leaves the bit set, and one counted an edge earlier is cleared.
+  task automatic sweep_tmax_clear();
+    bit boundary_set;
+    bit boundary_cleared;
+    longint offset;
+    longint request_cycle;
+    longint latency;
+    logic [31:0] value;
+    boundary_set = 0;
+    boundary_cleared = 0;
+
+    // Time a plain clear from csr_req to its edge first. Simulators differ by a reg_clk cycle in
+    // when the port register first sees a request raised on a reg_clk edge.
+    fork
+      reg_write(REG_ERROR_STATUS, 32'h4);
+      begin
+        @(posedge csr_req);
+        request_cycle = longint'(cycle);
+      end
+    join
+    latency = longint'(write_edge) - request_cycle;
+
+    for (int step = -2; step <= 2; step++) begin
+      int delay;
+      delay = int'(latency) - TMAX_DROP_EDGES + step;
+      drop_tmax_update(step + 2);
+      fork
+        reg_write(REG_ERROR_STATUS, 32'h4);
+        begin
+          @(posedge csr_req);
+          repeat (delay) @(posedge clk);
+          queue_update(UPDATE_STALE, -1, make_handle(step + 2, 15, 255), 16'hFFFF, FP32_MINUS_ONE, 0);
+        end
+      join
+      while (update_queue.size() > 0)
+        @(posedge clk);
+      repeat (TMAX_DROP_EDGES + 2) @(posedge clk);
+      offset = longint'(tmax_accepted_cycle + TMAX_DROP_EDGES) - longint'(write_edge);
+      reg_read(REG_ERROR_STATUS, value);
+      note($sformatf("update counted %0d edges from the clear, t-max bit %b", offset, value[ERROR_TMAX_DROPPED]));
+      if (value[ERROR_TMAX_DROPPED] !== (offset >= 0))
+        fail($sformatf("update counted %0d edges from the clear: ERROR_STATUS 0x%08h, t-max bit should be %0d",
+                       offset, value, offset >= 0));
+      if (offset == 0)
+        boundary_set = 1;
+      if (offset == -1)
+        boundary_cleared = 1;
+      if (value[ERROR_TMAX_DROPPED] !== 1'b0)
+        reg_write(REG_ERROR_STATUS, 32'h4);
+    end
+    if (!boundary_set || !boundary_cleared)
+      fail("the sweep of an update against a clear missed the boundary, the run did not test what it should");
+    note("dropped updates swept across a clear of the t-max bit");
+  endtask
+
   // Hold the root response of a batch in slice 0, cut one ray a set number of edges from the
   // response's handshake, and require exactly the result that the timing rule gives.
   task automatic timed_cut(input int position, input int offset, inout bit boundary_cut,
@@ -1842,6 +1988,7 @@ module rtu_tb;
     dropped_at_clear = 1;
     node_cache.clear_tallies();
     note("dropped response counted, sticky bit cleared by writing 1");
+    check_tmax_bit_writes();
 
     // send responses while disabled, to be taken and not counted
     set_enable(0);
@@ -1851,7 +1998,10 @@ module rtu_tb;
       @(posedge clk);
     reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after responses while disabled");
     reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after responses while disabled");
-    note("responses while disabled taken and not counted");
+    drop_tmax_update(2);
+    reg_expect(REG_DROPPED_TMAX, 32'(updates_sure_dropped), "DROPPED_TMAX after an update while disabled");
+    expect_tmax_bit(0, "after an update while disabled");
+    note("responses and a t-max update while disabled taken and not counted");
 
     // compare the counters with a run
     program_case();
@@ -1860,7 +2010,9 @@ module rtu_tb;
     check_registers("counters");
 
     // check that a register reset alone keeps the core's registers and counters
+    drop_tmax_update(7);
     reg_reset_pulse(RESET_CYCLES);
+    expect_tmax_bit(1, "after the register reset");
     reg_expect(REG_ROOT_NODE, 32'(root_node), "ROOT_NODE after the register reset");
     reg_expect(REG_CONTROL, 32'h1, "CONTROL after the register reset");
     reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after the register reset");
@@ -2088,7 +2240,10 @@ module rtu_tb;
     // sweep the core reset across a register write
     leaf_ready_percent = 100;
     node_cache.extra_percent = 0;
+    drop_tmax_update(4);
+    expect_tmax_bit(1, "before the core resets");
     first_cycle_access(0, "core reset");
+    expect_tmax_bit(0, "after the core resets");
     sweep_resets(0, "core reset sweep");
 
     // check results afterwards
@@ -2140,8 +2295,10 @@ module rtu_tb;
 
     // sweep the register reset across a register write
     leaf_ready_percent = 100;
+    drop_tmax_update(1);
     first_cycle_access(1, "register reset");
     sweep_resets(1, "register reset sweep");
+    expect_tmax_bit(1, "after the register resets");
     reg_write(REG_NODE_LEAD, 32'(node_lead));
 
     // check results afterwards
diff --git a/tb/rtu_tb_pkg.sv b/tb/rtu_tb_pkg.sv
index a9f5a99..c3cc0d1 100644
--- a/tb/rtu_tb_pkg.sv
+++ b/tb/rtu_tb_pkg.sv
@@ -55,6 +55,7 @@ package rtu_tb_pkg;
   // error status bits
   localparam int ERROR_OVERFLOW = 0;
   localparam int ERROR_DROPPED_RESPONSE = 1;
+  localparam int ERROR_TMAX_DROPPED = 2;
 
   // limits of the specification
   localparam int NODE_LATENCY_LIMIT = 14;
