Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. The status column says whether that test has been run on
the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next group's header, taken during a group's last row, overwrote a
       single group context, so row 15 was biased with the new shift and the
       trailing empty partials carried the new tag.
     - high
     - Two context slots. Every row and every skipped row carries its own tag,
       block id, row, start distance and shift.
     - bench run ``shift_change``: passes
   * - R2
     - A synchronous reset did not reach registers behind a shut clock gate, so
       a drain bank or the descriptor count survived and a partial or fetch
       was repeated.
     - high
     - Every clock gate is open while its domain's reset is active.
     - bench runs ``reset_core`` and ``gated_hold`` with the gated groups
       holding data: pass; four-state run after reset
   * - R3
     - A ready output could complete a handshake at the edge where the reset
       took effect, and a control reset alone dropped an accepted AXI write.
     - high
     - Resets are registered at entry, ready and valid outputs are low while
       the registered reset is active, the AXI interconnect is reset with
       ``ctl_rst_n``, and ``CTRL.enable`` gates new headers.
     - bench runs ``reset_core``, ``reset_ctl`` and ``reset_both``, with an
       access in the first cycle after each reset: pass
   * - R4
     - M8 straps parallel to the cell rails reached a rail only where a strap
       lay over it, leaving most rows unconnected.
     - high
     - Rails and SRAM supply stripes are joined by stacks where the M9 straps
       cross them. M8 is the horizontal half of the mesh.
     - sign-off grid and drop checks on the routed layout: pass, with 0.36%
       on VDD and 0.46% on VSS
   * - R5
     - A 17-beat empty partial made a skipped block cost 272 beats on
       ``part_``, which stalled the lanes behind runs of skipped blocks.
     - medium
     - An empty partial is its header beat alone, and the descriptor queue
       holds a run of skipped blocks without blocking the next fetch.
     - bench run ``workload``: 97.8
   * - R6
     - The next group loaded only during the last row, so its first fetch came
       too late and the lanes idled at each group boundary.
     - medium
     - A query row of the next group is written as soon as the current group
       has released it.
     - bench run ``workload``: 97.8
   * - R7
     - At 16 lanes p reached the PV lanes in cycle 25 or 26.
     - medium
     - The specification gives the 16-lane stage changes. The RTL is built at
       32 lanes only, where the latency is 23 cycles.
     - contract testbench, K read to p latency in every lane and bench run
   * - R8
     - The control phase register and its guard, if reset with the core,
       stopped ``clk_ctl`` or ran it at the core rate.
     - medium
     - Both are left out of the resets.
     - bench runs ``reset_core`` with AXI traffic during the reset and
       ``reset_both``: pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With group-wide context the shift of the next group applied to the last
       keys of the previous group that had not yet reached the bias stage.
     - high
     - The start distance and shift are loaded into softmax_unit with each
       row's first key.
     - bench run ``shift_change``: passes
   * - 2
     - A group whose blocks are all skipped never had a first K read, so its
       context and query rows were never released and ``q_`` hung.
     - high
     - A slot and its query rows are released when the group's last
       descriptor has been tested and no computed block is left.
     - bench run ``all_skipped``: passes
   * - 3
     - V arrives 256 beats after K, so a block started as soon as K was
       present could read stale V.
     - high
     - A block starts only when all 512 beats of its half are written. The
       gapless fetch latency is about 450 cycles, because the next group's
       rows load two row times ahead.
     - bench run ``fill_gaps`` with a 600-cycle latency and fill pauses:
       passes
   * - 4
     - The tile's parasitics leave the reserved M7 tracks empty, while in the
       chip the top's bus runs there and adds coupling to long M7 nets.
     - medium
     - An extra timing run with wires on every reserved track, and the
       Liberty models from the worse of the two. The routed repair works on
       an extraction with the bus, the clock stays off M7, and no signal
       runs on M7 over the KV macros.
     - ``make coupling``: quiet bus +11.9 ps, switching bus +5.4 ps once
       M7 was closed over the KV macros (runs/m7_coupling.rst, fourth run)

Review of release 1.1
---------------------

The change of release 1.1 (``PERF_SKIPS`` and ``ID`` version 1, made as an ECO
on release 1.0's layout) was reviewed from the requirements, the plan and the
change's own description, against the released RTL and documents. The logic of
the counter, its clear, its resets and its read were found sound, and the
findings concern what surrounds it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.0's bench expects ``ID`` version 0 and SLVERR at 0x020, so
       every run fails on release 1.1, and nothing tests the new counter.
     - medium
     - A bench patch applied with the RTL patch: version 1, word 8 mapped and
       read-only, the count bounded at every read and exact at the end of
       every run, a clear at the edge of a skip, each reset alone, a write to
       0x020.
     - ECO configuration, bench: 12 of 12 pass; mutants of the counter drawn
       with seeds 2 and 3 caught
   * - E2
     - The counter wraps at 2^32, which takes at least 2^32 cycles to reach,
       so the wrap and the upper bits are never exercised.
     - low
     - None in this release. The bench carries the count past 2^12 with 4,096
       fully masked blocks. Release 1.2 adds a proof of the counter.
     - ``make check-perf-skips``: reset, clear, count, wrap from 2^32 - 1 to
       0 and hold proved by induction on ``tile_sched``; the proof fails on a
       counter that saturates (``make check-perf-skips-faults``)
   * - E3
     - The register table, the ``PERF_CLEAR`` row and the scan chain table
       still described release 1.0.
     - low
     - The interface specification gives release 1.1's map and what 1.0
       answers at 0x020, and the integration notes give the chains of both
       releases.
     - the documents
   * - E4
     - Chain 0 grows from 895 to 927 flops, so a shift of all chains takes 31
       more cycles a pattern.
     - low
     - None. The new registers sit on the clock leaves of chain 0's strip,
       and moving them to other chains would lengthen their wires.
     - integration notes, scan chains
   * - E5
     - Equivalence of the ECO's cells with the patched RTL's synthesis leaves
       the step from the patched RTL to that synthesis unproved.
     - low
     - The whole ECO netlist is also proved against the patched RTL.
     - sign-off checks ``equiv`` and ``rtl`` on the ECO layout: pass; CI's
       equivalence of the ECO's routed netlist with the patched RTL

Review of release 1.2
---------------------

The power recovery of release 1.2 was reviewed from the requirements, the
job's description and the released repository before any change. Each
finding was fixed in the job before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The bench checks ``ID`` against version 1 in every run, so an RTL
       change that reads version 2 fails all twelve runs, the workload among
       them, and power can't be measured.
     - high
     - A bench patch after release 1.1's two sets ``ID_VALUE`` to version 2
       and changes nothing else.
     - ``lp/04-bench-version-2.patch``; release 1.2's bench: 12 of 12 pass
   * - P2
     - Under the release bars a listed goal still fails, so a missed power
       target and SIGNOFF PASS can't both hold.
     - high
     - A missed target after three attempts ends the release run failing on
       the power goal alone, and release 1.1 stays the signed-off hand-off.
     - the power goal in release 1.2's configuration
   * - P3
     - Downsizing by sign-off's slack spends margin that only the bus coupling
       case sees (``q_`` input +16.3 ps quiet, +5.4 ps switching), and
       threshold swaps gain about 0.3 mW at the typical corner.
     - medium
     - Slack for sizing is the worst of sign-off's and the coupling cases,
       with a floor, and threshold swaps are weighed by the leakage line.
     - runs/power.rst (no sizing measure was taken)
   * - P4
     - Judging ideas at placement misses the clock tree and the 3,672 hold
       buffers, which are the classes that the measures attack.
     - medium
     - Ideas are judged on the routed layout with the flow's own power
       estimate on the workload's activity.
     - ``make power``; runs/power.rst
   * - P5
     - The bench has the twelve runs that the design check allows, extra
       benches don't count at a release, and a clock gate's enable stuck open
       changes no output, so only the mutant check's proof removes it.
     - medium
     - New tests go into existing runs, and new gate enables are small.
     - mutants of release 1.2: 30 of 30 and 18 of 20 caught, none of the new
       gates among the survivors

Review of release 2.0
---------------------

The 1.3 GHz grade was reviewed from the requirements, the job's description,
its locked limits and the released repository before any change. The limits
were found to say what the grade means: each port budget is the 1.2 GHz one
times 0.769 / 0.833, rounded up, and ``clk_ctl`` at 1.538 ns matches the
divided clock's edges. Each finding was fixed in the job before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Spending the 24th cycle of K read to p moves the V reads to 22 cycles
       after the K reads and the partial header one cycle later. The locked
       bench keeps ``READ_TO_V_READ`` at 21 and ``FILL_TO_PART_MIN`` and
       ``_MAX`` at 545 and 548, so every contract run fails, and the
       ``fill_gaps`` block that lands on 549 fails the bench, gate-level and
       mutant checks.
     - high
     - The grade's bench patch may move the constants that a stated latency
       fixes by exactly that latency's change, with their lines in the bench
       notes, and the contract fault case that damages the V read delay
       moves with them.
     - release 2.0 moves no logic between stages, so the latency stays at 23
       cycles and no constant moves; contracts 12 of 12 in its release run
   * - F2
     - After three missed attempts the release run could not fail on the
       setup item alone, since a sign-off miss of X ps reads about X + 7 ps
       in the quiet coupling case and X + 11 ps with the bus switching, and a
       port path also fails the interface timing.
     - high
     - The fallback lists the setup miss and the own setup cases that follow
       from it, each with its figure, in ``signoff/pending``.
     - ``signoff/pending``; runs/release_2_0.rst
   * - F3
     - The energy bound, 64.975 mW scaled by 0.833 / 0.769, gives 70.38 mW
       and not the 77.42 mW stated, so a bound without the allowance could be
       derived.
     - low
     - The bound names both factors, 0.833 / 0.769 and 1.10.
     - the ``logic_power_mw`` goal of ``signoff/attn_tile-fast.toml``
   * - F4
     - M7 is closed to the tile's signals over the KV macro band, so long-net
       buffering on M7 is possible only south of it.
     - low
     - The job says so.
     - the floorplan's M7 obstructions over the KV macros; the M7 trial in
       runs/speed_grade.rst
   * - F5
     - The floorplan check fails above 75% placed utilization, and release
       1.2 is at 70.08% routed, so upsizing, buffers and skew buffers must
       fit in about 5 points.
     - low
     - The job names the headroom.
     - CI and release floorplan check of release 2.0: 70.78%

Review of release 2.1
---------------------

The job of release 2.1 was reviewed from the requirements, its description,
release 2.0's repository and the bench lock before it began. The review
confirmed that ``q_ready``, ``desc_ready`` and ``kv_ready`` were driven
through logic, that ``part_ready`` reached the 256-bit partial data register,
and that each PV accumulator is written once per key. Each finding was fixed
in the job before the work began. The release 2.0 record adds a finding of its
own (G6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A ready register loaded with what the pin shows today is a cycle late.
       ``q_ready`` is then high in the first cycle of the registered reset,
       which the stream monitor fails, a 17th descriptor is taken into a full
       queue and overwrites the head, and a row beat is taken in the cycle the
       read starts and lands at the read's address.
     - high
     - A ready register loads the value that release 2.0's pin would show in
       the next cycle, from the next state and from ``rst_n`` ahead of its
       register. A ready may fall a cycle early but never rise early, and the
       interface specification states any such case.
     - ``make port-trace``: every port equal to release 2.0's in every cycle
       of the 12 bench runs
   * - G2
     - The bus wires are added only after detailed routing. Release 2.0's
       priced sizing read +2.5 ps at global route but -29.4 ps routed with the
       bus switching, so a measure judged at placement or global route can
       look closed when it is not.
     - high
     - Each measure is judged on its routed layout in the coupling cases and
       in the interface timing with the bus switching.
     - *Speed grade*, Release 2.1
   * - G3
     - A goal on synthesized cells derived anew from release 2.0 plus 10%
       would give about 132,700 and relax the 125,699 already set.
     - high
     - The goal stays 125,699, release 1.2's count plus 10%.
     - the ``synth_cells`` goal of ``signoff/attn_tile-fast.toml``
   * - G4
     - Three measures on three other lines satisfy "three attempts" while the
       quiet case, made of two PV accumulator endpoints, is never attacked.
     - high
     - A miss stays listed only after three measures against its own lines.
       For the quiet case and the switching case's largest group the PV
       accumulate split is one of them.
     - the PV accumulate split of release 2.1; *Speed grade*, Release 2.1
   * - G5
     - The fill to partial latency (545 to 548 cycles) was taken by the bench
       from the RTL and not stated in the specification, so a moved latency
       had no stated figure. Spending the spare cycle of K read to p makes it
       546 to 549 and fails the locked ``fill_gaps`` check.
     - medium
     - The specification states the fill to partial latency. The spare cycle
       may be spent only inside the K read to p pipeline.
     - the specification's Descriptors and fetches; release 2.1 spends no
       cycle, and the bench's ``fill_gaps`` run passes
   * - G6
     - Release 2.0's three attempts were all in the layout, while the quiet
       case's misses and most of the switching case's sit in logic that the
       RTL decides (the PV accumulate loop, the query norm, ready outputs
       through logic).
     - high
     - Release 2.1's measures are in the RTL, each against a line of the
       table.
     - *Speed grade*, Release 2.1

Review of the release 2.1 RTL change
------------------------------------

The RTL change was reviewed from the requirements, the specification and
release 2.0's RTL, with the plan and then each patch as it was written. The
review worked back-to-back keys and rows, a row's last key and the drain, a
reset in each cycle of a transfer, a full descriptor queue, ``CTRL.enable``
around a header, ``part_ready`` stalls, a fill ending during a read and the
first cycle after each reset through the patches, and ran a side-by-side
comparison of release 2.0 and the changed RTL on random inputs with random
resets, every output compared in every cycle (four or more seeds of 100,000
to 300,000 cycles each, and a 4-cycle core reset at each of 2,401 cycles). It
found no port that differs from release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The four-state run holds the reset unknown for its first cycles. The
       accumulator split's assertions, plain expressions rather than
       implications, then fail at the first three edges, and the simulator
       exits with 224 errors although the run prints XPROP PASS.
     - medium
     - The assertions are disabled while the reset is not 0.
     - ``make fast-check-xprop``: XPROP PASS, exit 0
   * - H2
     - The activity monitor of the power tables binds registers that release
       2.1 removes (``update_shift``, ``half_sum``, ``stage5_sum``), counts
       ``part_data`` as a register although it is now a selector's output,
       and leaves out the new registers.
     - medium
     - The binds that differ between releases stand in a file for releases
       1.0 to 2.0 and one for release 2.1, which counts the new registers.
     - ``make fast-power-table``: every group of release 2.1's netlist
       counted, logic 73.97 mW; ``make fast-check-activity-faults``, 9 of 9
   * - H3
     - A ready register loaded from the next state and ``rst_n`` alone cannot
       follow ``CTRL.enable``, which AXI writes change: ``q_ready`` then rises
       a cycle late and a header is taken after ``CTRL`` clears ``enable``.
     - low
     - ``q_ready`` is the OR of two registers with the header one gated by
       ``CTRL.enable`` at the pin, as the interface specification states.
     - ``make port-trace``: 12 of 12 runs equal
   * - H4
     - Two damaged-copy cases no longer change release 2.1's sources: the
       port trace case and the contract case that swaps the halves of a fill
       beat.
     - low
     - The port trace case damages release 2.1's output register. The
       contract case runs on release 1.0's sources, as before, and has no
       release 2.1 form.
     - ``make check-port-trace-faults``
   * - H5
     - Two of the split's four assertions were never seen to fail, and one
       restates the other two.
     - low
     - The restating one is removed, and a damaged copy trips each of the
       others.
     - ``make check-grade-contracts-faults``
   * - H6
     - The partial unit's single-result assertion was loosened without a case
       that needs it.
     - low
     - The original assertion is kept. It holds in every contract run.
     - ``make fast-check-contracts``
   * - H7
     - ``ID`` reads version 4, so ``s_axi_rdata`` differs from release 2.0's
       on every read of ``ID``.
     - low
     - The port trace allows that one difference, and the interface
       specification gives the version.
     - ``make port-trace-2.1``

Review of the release 2.2 RTL change
------------------------------------

The change of the partial order queue was reviewed from the specification,
the units document and release 2.1's and 2.2's RTL, without a part in the
change. The review worked the entries held at the next computed block's first
row after runs of up to 14 skipped blocks at R = 1, 2 and 16, with
``part_ready`` low at several points, across a group boundary and with skipped
blocks before the first computed block, a header loaded but not taken, a core
reset in the middle of a skipped block's rows, ``STATUS.idle`` and the
performance counters, and ran thirteen damaged copies of the new logic
through the twelve contract runs. With ``part_ready`` taking every beat, 16
entries were found to be enough, and exactly so, with no off-by-one in the
count or in the row counter.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - R = 2, block A, 14 skipped blocks, block B, with ``part_ready`` held
       low for 1,500 cycles on the last beat of A's row 0 partial. A's row
       1, the 14 skipped entries and the held row 0 fill the count of 16,
       and B's first row waits about 1,160 cycles for room although its
       block is filled and a drain bank is free. Freeing an entry's place
       when ``partial_out`` takes it from the queue removes the wait.
     - medium
     - Release 2.3 frees the place when ``partial_out`` takes the entry's
       last header (``order_pop``) and keeps the entry in ``entry_sending``
       for ``STATUS.idle`` until its last beat leaves. Release 2.2 keeps the
       place until the last beat.
     - skip runs case 8 in ``all_skipped``: PERF_READS 9,212 at the
       release in release 2.3, and 8,704 in release 2.2
   * - I2
     - ``make port-trace`` passed release 2.0's ``ID`` to the release 2.2
       bench and stopped before any run.
     - medium
     - The trace compares release 2.2 with release 2.1, and
       ``make port-trace-2.1`` keeps release 2.1's trace.
     - ``make port-trace``: 12 of 12 runs pass
   * - I3
     - The activity monitor binds 8 order queue entries, so the power table
       of release 2.2's 16 stops, and the new registers are not counted.
     - medium
     - The 8-entry bind moves to the files of releases up to 2.1, and release
       2.2 has its own, with 16 entries and the new registers.
     - ``make fast-activity-counts`` and the power table on release 2.2's
       sign-off power: logic 75.92 mW, equal to sign-off's; the activity
       fault cases, 9 of 9
   * - I4
     - ``STATUS.idle`` is never read while a partial is in flight, so a copy
       whose count frees an entry one beat early, or whose idle ignores the
       count, passes every run.
     - medium
     - Skip runs case 8 reads ``STATUS`` while ``part_ready`` holds a beat
       and after its last partial.
     - ``all_skipped``: the read in the first hold finds the group's slot
       busy, and from release 2.3 a second read on the case's last beat
       catches a copy whose idle ignores the count (J1)
   * - I5
     - No run lands a core reset inside a skipped block's rows, so a copy
       whose row counter is not reset passes every run.
     - medium
     - None. It stays open.
     - not covered
   * - I6
     - The look-ahead checker reads the skipped entry's row from the same
       source as the RTL, and neither it nor the full-queue assertion sees
       the rows that ``partial_out`` sends or the count.
     - low
     - The bench's partial checks see every row sent, and the damaged copies
       of the count and the row counter in
       ``tests/cases/checks/grade_contracts`` are caught.
     - ``make check-grade-contracts-faults``

Review of the release 2.3 RTL change
------------------------------------

Patches 05 to 08 of release 2.3 were reviewed from the specification, the
units document, the interface specification and release 2.2's RTL, without a
part in the change. The review worked the credit bound with the one-cycle
offsets of ``order_push`` and ``order_pop``, a single-row skipped block whose
header is taken and sent in the same cycle, back-to-back entries with one
entry's last beat and the next entry's header in adjacent cycles,
``part_ready`` low on a header beat and on a data beat, ``STATUS.idle`` in
each cycle around the last beat, a core reset while an entry is sending, and
the two new assertions on legal traffic. The scheduler's count equals
``queue_count`` plus the push in flight in every cycle, so a push finds at
most 15 entries. The count plus ``entry_sending`` equals release 2.2's count,
so ``STATUS.idle`` follows release 2.2's rule in every cycle. A header is
taken only after the previous entry's last beat has left, so neither
assertion can fire on legal traffic. No fault of release 2.3 was found.

The twelve contract runs pass on release 2.3. They were also run on a copy of
the RTL that checks these relations in every cycle, and no check failed. In
``all_skipped`` that copy saw 4,293 entries leave the queue, 4,096 of them
single-row skipped blocks taken and sent in the same cycle, and 10 pushes
that found 15 entries. The ``random`` and ``stalls`` runs hold ``part_ready``
low on 24 headers as they leave the queue, and ``reset_core``,
``reset_both`` and ``gated_hold`` each reset the core with an entry sending.
Eleven damaged copies of the new logic went through the twelve runs. Five
were caught by the new assertions, the count stepping at the last beat (release
2.2's rule) by skip runs case 8 with ``PERF_READS`` 8,704, the count kept
through a core reset by the final ``STATUS`` check of the three reset runs,
and the count stepping at every header load by the full-queue assertion and
the final ``STATUS`` check. The three that pass every run are listed below.
The grade's contract fault cases, the port trace, gate-level runs and the
layout flow were not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A copy whose ``STATUS.idle`` ignores ``entry_sending`` passes all
       twelve runs, and so does one that ignores the count as well. Without
       the term, ``STATUS.idle`` reads 1 for 150 cycles while the last
       computed partial leaves in seven of the runs, and no run reads
       ``STATUS`` then. The read inside the hold of skip runs case 8 finds
       the second block's group in its slot (``STATUS`` 0x3), so it reads 0
       whatever the count. On release 2.2's sources the copy that ignores the
       count also passes all twelve runs, although the review of the release
       2.2 RTL change lists it as covered (I4). A copy whose
       ``entry_sending`` is never set is caught only by the new assertion on
       ``order_done``.
     - medium
     - Release 2.3's bench holds ``part_ready`` on the last beat of skip runs
       case 8 and reads ``STATUS`` there, with no group or descriptor left.
     - ``all_skipped``: ``STATUS`` 0x1 at that read; both copies fail with
       idle 1 (0x5)
   * - J2
     - A copy whose count steps down at the edge that takes the last header,
       one cycle before ``order_pop``, passes all twelve runs. The queue
       still never overflows, since a push reaches ``partial_out`` one cycle
       after the scheduler counts it, but ``STATUS.idle`` stands at 1 for a
       cycle with the last entry's partial in flight, once or more in each
       run. No check compares ``STATUS.idle`` with the partials in flight
       cycle by cycle.
     - low
     - None. It stays open.
     - not covered
