--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,7 +95,8 @@
        register table defines; reset values; SLVERR and no effect at
        unmapped addresses; byte strobes; address bits 1:0 ignored; read-only
        registers unchanged by writes; a read at the edge of a write to the
-       same register returns the old value
+       same register returns the old value; every read of ``PERF_SKIPS``
+       within the bounds given under Skip counter
    * - enable
      - no header is taken while ``CTRL.enable`` is 0
    * - context slots
@@ -114,7 +115,10 @@
        ``PERF_READS`` for one computed block with ``part_ready`` never low,
        and lies between ``PERF_READS`` and the cycles since the last core
        reset otherwise; a ``PERF_CLEAR`` write with no strobes clears both,
-       as a read of ``PERF_READS`` at the next ``clk_ctl`` edge shows
+       as a read of ``PERF_READS`` at the next ``clk_ctl`` edge shows;
+       ``PERF_SKIPS``, after a write to it, equals the model's skipped
+       blocks (``config.hex``) less those counted before the last clear,
+       and reads 0 after the final clear
    * - fill to partial
      - a computed block whose last fill beat is accepted after every earlier
        partial has been sent, and three or more cycles after the fill beat
@@ -137,6 +141,97 @@
 read with the lanes idle, wrote such a last beat up to two cycles late and
 failed that run with a latency of 549 cycles.
 
+Skip counter
+------------
+
+``PERF_SKIPS`` counts a skipped block at the ``clk`` edge at which the
+scheduler registers its skip test. The bench cannot see that edge, so it
+bounds every read of the register. At the ``clk_ctl`` edge that takes the
+read, the count lies between the skipped blocks whose first partial beat
+has been taken and the skipped blocks whose descriptor and group rows have
+all been taken, less the skips that the last ``PERF_CLEAR`` removed. Those
+are bounded the same way at the edge that commits the clear. After a core
+reset both start from 0. A read taken while the core reset is active, or
+the control reset, is left unbounded. At the end of a run the tile is idle,
+so the count is exact wherever the last clear was. It was exact in all
+twelve runs of the sign-off bench run on the ECO configuration.
+
+A descriptor taken at edge ``A`` by an empty descriptor queue, whose group's
+rows have all been taken, is tested at once and counted at edge ``A + 7``.
+The specification gives no figure for this latency, so the bench takes it
+from the RTL, and a change to the scheduler's test pipeline must be carried
+into the bench.
+
+The ``all_skipped`` run uses it to place a skip at the clear's edge. The
+bench lets the two descriptors of group 0 through and holds the rest. Once
+group 0 has sent its partials and group 1 its rows, it takes each of the
+first three descriptors of group 1 (all skipped) alone. Standing after a
+``clk_ctl`` edge ``base``, it writes ``PERF_CLEAR`` at edge ``base + 8``,
+which commits at ``base + 10``, so the clear takes effect at ``base + 11``.
+The descriptor is released in cycle ``base + 2 + offset`` and taken at
+``base + 4 + offset``, so that its skip is counted at ``base + 11 + offset``
+for an offset of -1, 0 and +1. The offset is then measured from the edges
+at which the descriptor and the write were actually taken, and a read 20
+cycles later must give 0 for a skip counted at or before the clear's edge
+and 1 for one after it. The run fails if one of the three offsets is not
+met. It printed::
+
+   cycle 2027: skip of descriptor 2 counted -1 edges from the clk edge of a PERF_CLEAR, PERF_SKIPS 0
+   cycle 2067: skip of descriptor 3 counted 0 edges from the clk edge of a PERF_CLEAR, PERF_SKIPS 0
+   cycle 2107: skip of descriptor 4 counted 1 edges from the clk edge of a PERF_CLEAR, PERF_SKIPS 1
+
+The reset runs read the count after each reset. ``reset_ctl`` reads it
+before and after each control reset, and it must not fall (4 and 4 at the
+second). ``reset_both`` reads it before its 60-cycle core reset, where it
+must not be 0, and inside that reset, where it must be 0. ``reset_core``
+and the first two events of ``reset_both`` read it after the reset, inside
+the bounds. ``register_tests`` writes all ones to ``PERF_SKIPS`` with the
+tile idle and must read 0, and the end of every run writes it before the
+exact read.
+
+The ``all_skipped`` run also carries the count past 2^12. The bench appends
+to the case a group of one zero row with 4,096 descriptors at distance -1,
+which are fully masked whatever the bound, so their empty partials need no
+model. They run at about one a cycle, and the run ends with a count of
+4,101. The sign-off bench reads its cases from ``tests/cases`` at the
+project's root, which holds release 1.0's cases, so new case data in the
+ECO's patches would not reach it. The bench makes these blocks itself for
+that reason.
+
+Four damaged copies of the release 1.1 RTL were each run through the twelve
+entries, built by hand as under Running. Each failed, with these first
+errors.
+
+.. list-table::
+   :header-rows: 1
+
+   * - damage
+     - failed runs
+     - first error
+   * - ``PERF_SKIPS`` not cleared by ``rst_n``
+     - ``reset_both``, ``gated_hold``
+     - ``s_axi: register 020 reads 00000001, expected 00000000 under mask
+       ffffffff`` (inside the 60-cycle core reset), and ``PERF_SKIPS reads
+       28, outside 23 to 23 skipped blocks since the last core reset or
+       clear``
+   * - a skip at the clear's edge counted (the count reads 1 after it)
+     - ``all_skipped``
+     - ``PERF_SKIPS reads 1, outside 0 to 0 skipped blocks since the last
+       core reset or clear``
+   * - a write to ``PERF_SKIPS`` taken as a ``PERF_CLEAR`` write
+     - all twelve
+     - ``PERF_SKIPS reads 0, outside 14 to 14 skipped blocks since the last
+       core reset or clear`` (``workload``)
+   * - ``ID`` version 0
+     - all twelve
+     - ``s_axi: read of 000 returned 41540020, expected 41540120 (mask
+       ffffffff)``
+   * - bit 9 of ``PERF_SKIPS`` read as 0 by its increment (survivor 105 of
+       the mutant draw with seed 3 before the masked blocks were added)
+     - ``all_skipped`` (the only run tried)
+     - ``PERF_SKIPS reads 5, outside 4101 to 4101 skipped blocks since the
+       last core reset or clear``
+
 Runs
 ----
 
@@ -159,24 +254,28 @@
    * - ``+test=axil``
      - the register tests above, then traffic with frequent register reads;
        after the first group the counters are read exactly and cleared with
-       the tile idle, and four row beats and four fill beats with NaN codes
+       the tile idle (``PERF_SKIPS`` exactly at the end, from that clear),
+       and four row beats and four fill beats with NaN codes
        are accepted two and one cycles before, at and one cycle after the
        commit of a ``STATUS.nan`` clear
    * - ``+test=reset_core``
      - two minimum-length core resets (4 cycles) in mid-traffic, one from each
        ``clk_ctl`` phase, each landing on a ``PERF_CLEAR`` write and a
        ``STATUS`` read; registers keep their values; every stream port is
-       offered in the first cycle after the reset
+       offered in the first cycle after the reset; ``PERF_SKIPS`` read
+       after each reset
    * - ``+test=reset_ctl``
      - two minimum-length control resets (6 cycles) alone, one with a write
        address accepted and its data outstanding, one with a write response
        waiting; registers return to reset values; no header for 1,500 cycles
        while the enable is clear; the run then completes without a replay;
-       an AXI access in the first ``clk_ctl`` cycle after each reset
+       an AXI access in the first ``clk_ctl`` cycle after each reset;
+       ``PERF_SKIPS`` kept through each reset
    * - ``+test=reset_both``
      - both resets together at their minimum lengths from either phase, each
        on an AXI crossing, then a control reset inside a 60-cycle core reset
-       with AXI accesses finishing inside the core reset
+       with AXI accesses finishing inside the core reset, ``PERF_SKIPS``
+       reading 0 among them after a nonzero count before the reset
    * - ``+test=gated_hold``
      - a core reset of 80 cycles after ``part_ready`` has been held low for
        700 cycles with a fill slowed in flight, so that the drain banks, the
@@ -188,7 +287,9 @@
      - back-to-back groups that change ``SHIFT`` and end on skipped blocks
    * - ``+test=all_skipped``
      - a group whose blocks are all skipped, which must release the next
-       group (watchdog)
+       group (watchdog); three of its skips counted one edge before, at and
+       one edge after the edge at which a ``PERF_CLEAR`` takes effect; 4,096
+       fully masked blocks added by the bench
    * - ``+test=fill_gaps +latency=600 +pause=3 +pause_last=700 +q_gap=8``
      - a 600-cycle fetch latency with pauses in the fill, 700 cycles before
        the last beat of each block, and 8 cycles before the last query beat
@@ -374,6 +475,17 @@
   acceptance. The ``axil`` run tries four offsets and prints how many met, and
   every outcome is checked against the register model.
 * Register bits that the register table leaves out are not checked.
+* The wrap of ``PERF_SKIPS`` from 2^32 - 1 to 0 is not reached by any run,
+  nor is that of the other counters. Bits 13 to 31 of ``PERF_SKIPS`` are
+  never set, so a fault that shows only in them is not caught.
+* Reads of ``PERF_SKIPS`` in mid-traffic are few: the background reads
+  reach it once in about 190 reads, so most runs read it only at the start
+  and at the end. Its bounds between those reads are checked where the
+  scenarios read it.
+* In ``reset_core`` each core reset lands on a ``PERF_CLEAR`` write, which
+  clears the counters as well, so that run does not show that ``rst_n``
+  clears ``PERF_SKIPS``. The third event of ``reset_both`` and the end of
+  ``gated_hold`` show it.
 * The order of buffer halves in fetch requests is not checked beyond the rule
   that two outstanding requests name different halves.
 * Two mutants of the sign-off mutant run (default draw) survive, because
@@ -438,6 +550,18 @@
     when both can be written and slot 1 is the older, and so it differs from
     the design only when the two beats aim at different rank pairs, which
     by the argument above cannot arise.
+* The sign-off mutant run of the ECO configuration (default draw) caught
+  30 of 30 mutants and 17 of 20 in control logic. Its survivors, 102, 104
+  and 105, are release 1.0's three of that draw discussed above, 105 being
+  the fill staging mutant. The draw with ``--seed 3`` caught 27 of 30 and
+  18 of 20, and left release 1.0's five survivors of that draw, 4, 13, 32,
+  99 and 109 (108 above, the enable of QK lane 22's pipeline gate held at
+  1). Its mutant 105, bit 9 of ``PERF_SKIPS`` read as 0 by the increment,
+  survived until the bench added the masked blocks of ``all_skipped``, and
+  that run catches it since. A draw with ``--seed 2`` caught 30 of 30 and
+  20 of 20, its ``PERF_SKIPS`` mutant (the clear pulse inverted) in
+  ``reset_ctl``. It ran before the masked blocks were added and was not
+  repeated.
 * The ``axil`` and ``gated_hold`` scenarios are timed for their listed
   plusargs. Of 30 ``axil`` runs over five seeds with ``+stall=20``, fill
   pauses or both, 17 failed because a NaN race offset was not met or its
--- a/tb/attn_tile_tb.sv
+++ b/tb/attn_tile_tb.sv
@@ -127,6 +127,9 @@
   int           group_computed [0:MAX_GROUPS-1];
   int           group_rows_through [0:MAX_GROUPS-1];
   int           computed_first_beat [0:MAX_DESCRIPTORS-1];
+  int           descriptor_group [0:MAX_DESCRIPTORS-1];
+  int           descriptor_first_beat [0:MAX_DESCRIPTORS-1];
+  logic         descriptor_skipped [0:MAX_DESCRIPTORS-1];
   int n_groups = 0;
   int n_q = 0;
   int n_desc = 0;
@@ -171,6 +174,16 @@
   int   pairs_cleared = 0;
   int   computed_cleared = 0;
   logic part_hold_used = 1'b0;
+
+  // PERF_SKIPS bounds: skips removed by the last clear, and the last read
+  int   skips_cleared_low = 0;
+  int   skips_cleared_high = 0;
+  int   skips_added = 0;
+  logic skips_read_bounded = 1'b0;
+  int   skips_read_low = 0;
+  int   skips_read_high = 0;
+  int   skips_read_resets = 0;
+  int   skips_reads_checked = 0;
   int   header_check_group = -1;
   logic check_busy = 1'b0;
 
@@ -479,7 +492,29 @@
   end
 
   function automatic logic mapped(logic [11:0] address);
-    return address[11:5] == 7'd0;
+    return address[11:2] <= REG_PERF_SKIPS[11:2];
+  endfunction
+
+  // skipped blocks whose first partial beat has been taken, so tested
+  function automatic int skips_done();
+    int count;
+    count = 0;
+    for (int d = 0; d < n_desc; d++)
+      if (descriptor_skipped[d] && descriptor_first_beat[d] < part_received) count++;
+    return count;
+  endfunction
+
+  // skipped blocks taken whose group's rows have all been taken, so that
+  // they may have been tested
+  function automatic int skips_possible();
+    int count;
+    int group;
+    count = 0;
+    for (int d = 0; d < desc_next && d < n_desc; d++) begin
+      group = descriptor_group[d];
+      if (descriptor_skipped[d] && q_next > group_first_beat[group] + 4 * group_rows[group]) count++;
+    end
+    return count;
   endfunction
 
   function automatic logic [31:0] model_value(logic [11:0] address);
@@ -511,11 +546,34 @@
       REG_MARGIN:
         for (int b = 0; b < 4; b++)
           if (strb[b]) model_margin[8 * b +: 8] = data[8 * b +: 8];
-      REG_PERF_CLEAR: perf_since_reset = 1'b0;
+      REG_PERF_CLEAR: begin
+        perf_since_reset = 1'b0;
+        skips_cleared_low = skips_done();
+        skips_cleared_high = skips_possible();
+      end
       default: ;
     endcase
   endtask
 
+  always @(negedge clk) begin
+    if (partner_reset) begin
+      skips_cleared_low = 0;
+      skips_cleared_high = 0;
+    end
+  end
+
+  // A read of PERF_SKIPS returns the count of the clk edge before the
+  // clk_ctl edge that takes it, which lies between the skipped blocks
+  // surely and possibly tested by then, less those of the last clear.
+  always @(posedge ctl_strobe) begin
+    if (s_axi_arvalid && s_axi_arready === 1'b1 && {s_axi_araddr[11:2], 2'b00} == REG_PERF_SKIPS) begin
+      skips_read_bounded = !partner_reset && ctl_rst_n && !rst_ctl_model;
+      skips_read_low = skips_done() - skips_cleared_high;
+      skips_read_high = skips_possible() - skips_cleared_low;
+      skips_read_resets = core_resets;
+    end
+  end
+
   // AXI sample before each clk_ctl edge
   logic        s_aw_fire = 1'b0;
   logic        s_w_fire = 1'b0;
@@ -761,6 +819,12 @@
       fail($sformatf("s_axi: read of %h answered %b, expected %b", address, resp, expected_resp(address)));
     if ((data & mask) !== (expect_data & mask))
       fail($sformatf("s_axi: read of %h returned %h, expected %h (mask %h)", address, data, expect_data, mask));
+    if ({address[11:2], 2'b00} == REG_PERF_SKIPS && skips_read_bounded && skips_read_resets == core_resets) begin
+      skips_reads_checked++;
+      if ($isunknown(data) || longint'(data) < longint'(skips_read_low) || longint'(data) > longint'(skips_read_high))
+        fail($sformatf("PERF_SKIPS reads %0d, outside %0d to %0d skipped blocks since the last core reset or clear",
+                       data, skips_read_low, skips_read_high));
+    end
   endtask
 
   task automatic axi_read(input logic now, input logic [11:0] address,
@@ -1026,6 +1090,8 @@
       if (group >= n_groups) break;
       block_empty = 1'b0;
       computed_first_beat[n_fetch_expected] = part;
+      descriptor_group[d] = group;
+      descriptor_first_beat[d] = part;
       for (int r = 0; r < group_rows[group] && errors == 0; r++) begin
         logic [256:0] header;
         if (part >= n_part) begin
@@ -1049,6 +1115,7 @@
           part += 17;
         end
       end
+      descriptor_skipped[d] = block_empty;
       if (block_empty) begin
         n_skipped++;
       end else begin
@@ -1265,7 +1332,8 @@
 
   // reset_core run
   task automatic run_reset_core();
-    int start;
+    int          start;
+    logic [31:0] count;
     for (int event_index = 0; event_index < 2; event_index++) begin
       if (event_index == 0) wait_fill(256, 6000);
       else wait_traffic(18, 6000);
@@ -1273,6 +1341,7 @@
       while (q_next_group < 1 && cycle - start < 20000) @(negedge clk);
       prepare_replay();
       reset_on_crossing(event_index, 1'b1, 1'b0, 4, 0);
+      read_skips("after the core reset", count);
       expect_reg(REG_CTRL, 32'h1, 32'h1);
       check_reg(REG_SHIFT);
       check_reg(REG_MARGIN);
@@ -1290,12 +1359,15 @@
     int          redge;
     logic        done;
     int          offered;
+    logic [31:0] skips_before;
+    logic [31:0] skips_after;
 
     // The query source pauses after group 0's header, so that the next
     // header meets the clear enable bit.
     while (q_next_group < 1) @(negedge clk);
     q_hold = 1'b1;
     pause_registers();
+    read_skips("before the control reset", skips_before);
     lock_axi();
     wait_phase(1'b1);
     $display("cycle %0d: control reset with a write half accepted", cycle);
@@ -1315,6 +1387,9 @@
     finish_ctl_reset();
     unlock_axi();
     expect_reg(REG_ID, ID_VALUE, '1);
+    read_skips("after the control reset", skips_after);
+    if (skips_after < skips_before)
+      fail($sformatf("PERF_SKIPS fell from %0d to %0d over a control reset", skips_before, skips_after));
 
     // no header while the enable is clear
     q_hold = 1'b0;
@@ -1332,6 +1407,8 @@
     // write response waiting
     wait_traffic(n_part / 2, 40000);
     pause_registers();
+    read_skips("before the control reset", skips_before);
+    if (skips_before == 0) fail("bench: no skip counted before the second control reset");
     lock_axi();
     wait_phase(1'b1);
     $display("cycle %0d: control reset with a write response waiting", cycle);
@@ -1351,23 +1428,32 @@
     if (done) fail("bench: the write meant to be cut by the control reset finished");
     finish_ctl_reset();
     unlock_axi();
+    read_skips("after the control reset", skips_after);
+    if (skips_after < skips_before)
+      fail($sformatf("PERF_SKIPS fell from %0d to %0d over a control reset", skips_before, skips_after));
     resume_registers();
   endtask
 
   // reset_both run
   task automatic run_reset_both();
+    logic [31:0] count;
+
     wait_fill(100, 6000);
     pause_registers();
     reset_on_crossing(0, 1'b1, 1'b1, 4, 6);
+    read_skips("after both resets", count);
     resume_registers();
 
     wait_traffic(18, 6000);
     pause_registers();
     reset_on_crossing(3, 1'b1, 1'b1, 4, 6);
+    read_skips("after both resets", count);
     resume_registers();
 
     wait_fill(300, 6000);
     pause_registers();
+    read_skips("before the core reset", count);
+    if (count == 0) fail("bench: no skip counted before the 60-cycle core reset");
     wait_phase(1'b1);
     $display("cycle %0d: core reset of 60 cycles with a control reset inside it", cycle);
     assert_core_reset();
@@ -1385,6 +1471,7 @@
         finish_ctl_reset();
         unlock_axi();
         expect_reg(REG_ID, ID_VALUE, '1);
+        expect_reg(REG_PERF_SKIPS, 32'h0, '1);
         if (rst_n !== 1'b0) fail("s_axi: accesses after the control reset did not finish inside the core reset");
       end
     join
@@ -1392,6 +1479,194 @@
     resume_registers();
   endtask
 
+  task automatic read_skips(input string when, output logic [31:0] count);
+    logic done;
+    read_reg(REG_PERF_SKIPS, count, done);
+    if (!done) fail($sformatf("s_axi: read of PERF_SKIPS %s did not finish", when));
+    $display("cycle %0d: PERF_SKIPS %0d %s", cycle, count, when);
+  endtask
+
+  // final count, after a write to PERF_SKIPS that must change nothing
+  task automatic check_skips_end();
+    logic [31:0] count;
+    logic        done;
+    int          low;
+    int          high;
+
+    set_reg(REG_PERF_SKIPS, 32'hFFFF_FFFF, 4'hF);
+    read_reg(REG_PERF_SKIPS, count, done);
+    low = int'(config_mem[8]) + skips_added - skips_cleared_high;
+    high = int'(config_mem[8]) + skips_added - skips_cleared_low;
+    $display("PERF_SKIPS %0d at the end, %0d to %0d expected (%0d skipped blocks in the case, %0d added), %0d reads bounded",
+             count, low, high, config_mem[8], skips_added, skips_reads_checked);
+    if (!done)
+      fail("s_axi: read of PERF_SKIPS at the end did not finish");
+    else if ($isunknown(count) || longint'(count) < longint'(low) || longint'(count) > longint'(high))
+      fail($sformatf("PERF_SKIPS %0d at the end, expected %0d to %0d of the %0d skipped blocks", count, low, high,
+                     config_mem[8] + skips_added));
+  endtask
+
+  // A last group of one zero row whose blocks all start at distance -1, so
+  // fully masked, carries the count past 2^12. Its empty partials need no
+  // model.
+  task automatic add_masked_blocks(input int count);
+    int group;
+    int beat;
+    logic [15:0] tag;
+
+    if (n_desc + count > MAX_DESCRIPTORS || n_part + count > MAX_PART_BEATS || n_q + 5 > MAX_Q_BEATS
+        || n_groups >= MAX_GROUPS) begin
+      fail("bench: no room for the added masked blocks");
+      return;
+    end
+    group = n_groups;
+    tag = group_tag[group - 1] ^ 16'h5A5A;
+    group_rows[group] = 1;
+    group_tag[group] = tag;
+    group_first_beat[group] = n_q;
+    group_pairs[group] = 0;
+    group_computed[group] = 0;
+    group_rows_through[group] = group_rows_through[group - 1];
+    groups_mem[2 * group] = '0;
+    groups_mem[2 * group + 1] = '0;
+    q_mem[n_q] = {224'h0, tag, 16'h0};
+    q_is_header[n_q] = 1'b1;
+    for (beat = 1; beat <= 4; beat++) begin
+      q_mem[n_q + beat] = '0;
+      q_is_header[n_q + beat] = 1'b0;
+    end
+    for (int i = 0; i < count; i++) begin
+      desc_mem[n_desc + i] = {2'b00, i == count - 1, 5'h0, 24'hFF_FFFF, 32'h5C00_0000 + 32'(i)};
+      descriptor_group[n_desc + i] = group;
+      descriptor_first_beat[n_desc + i] = n_part + i;
+      descriptor_skipped[n_desc + i] = 1'b1;
+      u_part.expected[n_part + i] = {1'b1, 128'h0, 32'h0, 32'h8000_0000, 11'h0, 1'b1, 4'h0,
+                                     32'h5C00_0000 + 32'(i), tag};
+    end
+    n_groups++;
+    n_q += 5;
+    n_desc += count;
+    n_part += count;
+    n_skipped += count;
+    group_part_end[group] = n_part;
+    skips_added = count;
+    $display("bench: %0d fully masked blocks added in group %0d", count, group);
+  endtask
+
+  // Descriptor gate of the all_skipped run. Descriptors below desc_gate
+  // flow and the next one waits until cycle desc_gate_release. The gate
+  // acts after the sample point, so the source sees it at the next falling
+  // edge without a race.
+  localparam int DESC_TO_SKIP_COUNT = 7;
+
+  int desc_gate = -1;
+  int desc_gate_release = -1;
+  int desc_gate_taken = -1;
+  int skip_race_met [3];
+
+  initial begin : descriptor_gate_setup
+    @(posedge streams_on);
+    if (test_name == "all_skipped") begin
+      desc_gate = 0;
+      while (desc_gate < n_desc && !desc_mem[desc_gate][61]) desc_gate++;
+      desc_gate++;
+    end
+  end
+
+  always @(negedge strobe) begin
+    if (desc_gate >= 0) begin
+      if (desc_fire) begin
+        desc_gate_taken = cycle + 1;
+        if (desc_next + 1 >= desc_gate) desc_hold = 1'b1;
+      end
+      if (cycle == desc_gate_release) desc_hold = 1'b0;
+    end
+  end
+
+  // all_skipped run: group 0 runs alone, then the first three descriptors
+  // of group 1, all skipped, are each taken alone so that the skip is
+  // counted one edge before, at and one edge after a PERF_CLEAR takes effect
+  task automatic run_all_skipped();
+    int start;
+
+    for (int i = 0; i < 3; i++) skip_race_met[i] = 0;
+    start = cycle;
+    while ((part_received < group_part_end[0] || desc_next < desc_gate
+            || q_next <= group_first_beat[1] + 4 * group_rows[1]) && cycle - start < 20000)
+      @(negedge clk);
+    repeat (50) @(negedge clk);
+    pause_registers();
+    for (int step = 0; step < 3; step++) skip_clear_race(step - 1);
+    pairs_cleared = group_pairs[0];
+    computed_cleared = group_computed[0];
+    desc_gate = -1;
+    desc_hold = 1'b0;
+    resume_registers();
+
+    for (int i = 0; i < 3; i++)
+      if (skip_race_met[i] == 0)
+        fail($sformatf("bench: no skip was counted %0d edges from the clk edge of a PERF_CLEAR", i - 1));
+  endtask
+
+  // The clear is written at the clk_ctl edge base + 8, commits at base + 10
+  // and takes effect at base + 11. The descriptor, released in cycle
+  // base + 2 + offset, is taken at base + 4 + offset, and its skip is
+  // counted seven edges later. Only a skip counted after the clear's edge
+  // remains.
+  task automatic skip_clear_race(input int offset);
+    logic [1:0]  bresp;
+    logic [1:0]  rresp;
+    logic [31:0] rdata;
+    logic [31:0] rexpect;
+    int          wedge;
+    int          redge;
+    logic        done;
+    int          index;
+    int          earlier;
+    int          base;
+    int          met;
+    logic [31:0] count;
+
+    index = desc_next;
+    earlier = 0;
+    for (int d = 0; d < index; d++) earlier += descriptor_skipped[d];
+    if (index >= n_desc || !descriptor_skipped[index] || desc_valid || !desc_hold) begin
+      fail($sformatf("bench: descriptor %0d is not a skipped block waiting at the gate", index));
+      return;
+    end
+    lock_axi();
+    wait_phase(1'b1);
+    base = cycle;
+    desc_gate = index + 1;
+    desc_gate_taken = -1;
+    desc_gate_release = base + 2 + offset;
+    repeat (8) @(negedge clk);
+    axi_access(1'b1, 1'b1, REG_PERF_CLEAR, 32'h0, 4'hF, 0, 0, 1'b0, '0, 0,
+               bresp, rresp, rdata, rexpect, wedge, redge, done);
+    unlock_axi();
+    repeat (20) @(negedge clk);
+    if (!done || bresp !== RESP_OKAY || desc_gate_taken < 0 || desc_next != index + 1) begin
+      fail($sformatf("bench: PERF_CLEAR race with descriptor %0d at offset %0d did not complete", index, offset));
+      return;
+    end
+
+    met = desc_gate_taken + DESC_TO_SKIP_COUNT - (write_commit_cycle + 1);
+    if (met >= -1 && met <= 1) skip_race_met[met + 1]++;
+    if (earlier + (met <= 0) < skips_cleared_low || earlier + (met <= 0) > skips_cleared_high)
+      fail($sformatf("bench: PERF_CLEAR bounds %0d to %0d miss the %0d skips counted before it",
+                     skips_cleared_low, skips_cleared_high, earlier + (met <= 0)));
+    skips_cleared_low = earlier + (met <= 0);
+    skips_cleared_high = skips_cleared_low;
+    read_reg(REG_PERF_SKIPS, count, done);
+    $display("cycle %0d: skip of descriptor %0d counted %0d edges from the clk edge of a PERF_CLEAR, PERF_SKIPS %0d",
+             cycle, index, met, count);
+    if (!done)
+      fail("s_axi: read of PERF_SKIPS after a PERF_CLEAR race did not finish");
+    else if (count !== 32'(met >= 1))
+      fail($sformatf("PERF_SKIPS reads %0d after a skip counted %0d edges from the clk edge of a PERF_CLEAR, expected %0d",
+                     count, met, met >= 1));
+  endtask
+
   // axil run: group 0 alone, a counter clear with the tile idle, then the
   // row and fill beats of group 1 one at a time against STATUS.nan clears
   int nan_race_met [2][4];
@@ -1539,7 +1814,8 @@
     expect_reg(REG_STATUS, 32'h4, 32'h7);
     expect_reg(REG_PERF_READS, 32'h0, '1);
     expect_reg(REG_PERF_WINDOW, 32'h0, '1);
-    check_reg(12'h020);
+    expect_reg(REG_PERF_SKIPS, 32'h0, '1);
+    check_reg(12'h024);
   endtask
 
   task automatic register_tests();
@@ -1605,9 +1881,11 @@
     expect_reg(REG_STATUS, 32'h4, 32'h7);
     set_reg(REG_PERF_CLEAR, 32'h0, 4'hF);
     check_reg(REG_PERF_CLEAR);
+    set_reg(REG_PERF_SKIPS, 32'hFFFF_FFFF, 4'hF);
+    expect_reg(REG_PERF_SKIPS, 32'h0, '1);
 
     // unmapped addresses answer SLVERR and change nothing
-    unmapped[0] = 12'h020;
+    unmapped[0] = 12'h028;
     unmapped[1] = 12'h024;
     unmapped[2] = 12'h03C;
     unmapped[3] = 12'h040;
@@ -1691,7 +1969,9 @@
       fail($sformatf("STATUS reads %h at the end, expected idle 1, busy 0, nan %0d", status, nan_expected));
     expected_reads = (n_pairs - pairs_cleared) * 128 / lanes;
     exact_window = stall == 0 && !part_hold_used && n_computed - computed_cleared == 1;
+    check_skips_end();
     clear_counters(expected_reads, exact_window, window);
+    expect_reg(REG_PERF_SKIPS, 32'h0, '1);
     if (test_name == "workload") begin
       rate = window > 0 ? 100.0 * n_pairs * 128.0 / (lanes * window) : 0.0;
       $display("FIGURE pair_rate_pct %0.1f", rate);
@@ -1732,6 +2012,7 @@
              test_name, seed, stall, latency, pause, pause_max, pause_last, q_gap);
 
     load_case();
+    if (test_name == "all_skipped") add_masked_blocks(4096);
     cycle_limit = 200000 + 16 * (4 * n_pairs + 2 * (n_part + n_q + n_desc) + (latency + 600) * (n_computed + n_groups))
                   * (1 + stall / 20);
 
@@ -1776,6 +2057,7 @@
     else if (test_name == "reset_core") run_reset_core();
     else if (test_name == "reset_ctl") run_reset_ctl();
     else if (test_name == "reset_both") run_reset_both();
+    else if (test_name == "all_skipped") run_all_skipped();
 
     while (part_received < n_part) @(negedge clk);
     end_checks();
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -3,7 +3,7 @@
   // case size limits
   localparam int MAX_GROUPS = 1024;
   localparam int MAX_Q_BEATS = 16384;
-  localparam int MAX_DESCRIPTORS = 4096;
+  localparam int MAX_DESCRIPTORS = 8192;
   localparam int MAX_BLOCKS = 64;
   localparam int MAX_PART_BEATS = 131072;
 
@@ -16,7 +16,8 @@
   localparam logic [11:0] REG_PERF_READS = 12'h014;
   localparam logic [11:0] REG_PERF_WINDOW = 12'h018;
   localparam logic [11:0] REG_PERF_CLEAR = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4154_0020;
+  localparam logic [11:0] REG_PERF_SKIPS = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h4154_0120;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
