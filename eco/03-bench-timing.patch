--- a/tb/README.rst
+++ b/tb/README.rst
@@ -277,12 +277,13 @@
        with AXI accesses finishing inside the core reset, ``PERF_SKIPS``
        reading 0 among them after a nonzero count before the reset
    * - ``+test=gated_hold``
-     - a core reset of 80 cycles after ``part_ready`` has been held low for
-       700 cycles with a fill slowed in flight, so that the drain banks, the
-       fill staging and the full descriptor queue hold data behind shut
-       clock gates (the run fails if the queue is not full); AXI accesses
-       inside the reset; the replay must not repeat a partial or a fetch;
-       codes one bit away from NaN at every byte of row and fill beats
+     - a core reset of 80 cycles (112 with ``+stall``) after ``part_ready``
+       has been held low for 700 cycles with a fill slowed in flight, so that
+       the drain banks, the fill staging and the full descriptor queue hold
+       data behind shut clock gates (the run fails if the queue is not full);
+       AXI accesses inside the reset; the replay must not repeat a partial or
+       a fetch; codes one bit away from NaN at every byte of row and fill
+       beats
    * - ``+test=shift_change``
      - back-to-back groups that change ``SHIFT`` and end on skipped blocks
    * - ``+test=all_skipped``
@@ -562,10 +563,14 @@
   20 of 20, its ``PERF_SKIPS`` mutant (the clear pulse inverted) in
   ``reset_ctl``. It ran before the masked blocks were added and was not
   repeated.
-* The ``axil`` and ``gated_hold`` scenarios are timed for their listed
-  plusargs. Of 30 ``axil`` runs over five seeds with ``+stall=20``, fill
-  pauses or both, 17 failed because a NaN race offset was not met or its
-  beat was not accepted, and one ``gated_hold`` run (seed 3, ``+stall=20``,
-  fetch latency 300, fill pauses) failed because its AXI accesses did not
-  finish inside the 80-cycle core reset. These runs are not in the design's
-  list, and the causes were not traced further.
+* The NaN race beats of the ``axil`` run go out with the random valid gaps
+  of ``+stall`` and the fill pauses of ``+pause`` held off, because either
+  moves a beat off its cycle and the case holds only four NaN fill beats.
+  The rest of the run keeps both. Under ``+stall`` the ``gated_hold`` core
+  reset lasts 112 cycles instead of 80, because the bench's response delays
+  can stretch its eight AXI accesses from at most 62 to at most 94 cycles
+  after the reset is asserted. Before these changes 17 of 30 ``axil`` runs
+  with ``+stall=20``, fill pauses or both failed on a race offset, and one
+  ``gated_hold`` run failed on its reset. Those 18 runs are in the extra
+  bench list of the ECO's sign-off configuration. Other plusargs are covered
+  only as far as the grid in *Bench timing of the extra runs* reaches.
--- a/tb/attn_tile_tb.sv
+++ b/tb/attn_tile_tb.sv
@@ -1286,6 +1286,7 @@
   // gated_hold run
   task automatic run_gated_hold();
     int start;
+    int reset_cycles;
 
     // the third fetch comes once block 0 is done, so block 1 is computing
     // and a fill is in flight when part_ready falls
@@ -1301,13 +1302,19 @@
              cycle, desc_ready, desc_next, n_desc, kv_beats_sent, fetch_seen, part_received);
     if (!(desc_valid && desc_ready === 1'b0))
       fail("bench: the descriptor queue was not full when part_ready had been held low for 700 cycles");
+
+    // The six reads and two writes below start 2 cycles into the reset. Each
+    // takes at most 3 clk_ctl cycles, a write with its address and data apart
+    // up to 3 more, and +stall delays each response by up to 2 more. The reset
+    // is held 18 cycles beyond the slowest case, so 80 or 112 cycles.
+    reset_cycles = 2 + 2 * (8 * (stall > 0 ? 5 : 3) + 2 * 3) + 18;
     pause_registers();
     wait_phase(1'b1);
-    $display("cycle %0d: core reset of 80 cycles with AXI traffic inside it", cycle);
+    $display("cycle %0d: core reset of %0d cycles with AXI traffic inside it", cycle, reset_cycles);
     assert_core_reset();
     fork
       begin
-        repeat (80) @(negedge clk);
+        repeat (reset_cycles) @(negedge clk);
         part_hold = 1'b0;
         fetch_throttle = 1'b0;
         rst_n = 1'b1;
@@ -1323,7 +1330,9 @@
         regs_group = 0;
         check_reg(REG_SHIFT);
         check_reg(REG_MARGIN);
-        if (rst_n !== 1'b0) fail("s_axi: accesses inside the core reset did not finish within its 80 cycles");
+        if (rst_n !== 1'b0)
+          fail($sformatf("s_axi: accesses inside the core reset did not finish within its %0d cycles",
+                         reset_cycles));
       end
     join
     finish_core_reset();
@@ -1719,10 +1728,20 @@
     int          met;
     logic [31:0] status;
     string       port;
+    int          stall_kept;
+    int          pause_kept;
 
     port = on_kv ? "kv_" : "q_";
     lock_axi();
     wait_phase(1'b1);
+
+    // The random valid gaps of +stall and the fill pauses of +pause are held
+    // off until the race beat has been taken, because they would move it off
+    // its cycle, and the case has only four NaN fill beats to try.
+    stall_kept = stall;
+    pause_kept = pause;
+    stall = 0;
+    pause = 0;
     base = cycle + 2;
     q_fire_cycle = -1;
     kv_fire_cycle = -1;
@@ -1737,6 +1756,8 @@
     axi_access(1'b1, 1'b1, REG_STATUS, 32'h1, 4'h1, 0, 0, 1'b0, '0, 0,
                bresp, rresp, rdata, rexpect, wedge, redge, done);
     repeat (8) @(negedge clk);
+    stall = stall_kept;
+    pause = pause_kept;
     accepted = on_kv ? kv_fire_cycle : q_fire_cycle;
     if (!done || accepted < 0) begin
       fail($sformatf("bench: NaN race on %s at offset %0d did not complete", port, offset));
