Bench timing of the extra runs
==============================

Release 1.0 listed 18 runs of the ``axil`` and ``gated_hold`` scenarios, outside
the design's plusargs, that failed on the bench's own timing. ECO 1 traces each
of them, fixes the two scenarios in the patch ``eco/03-bench-timing.patch``,
and adds the 18 runs to the extra bench list of the ECO's sign-off
configuration. Every failure was a bench fault. In none of them did the tile
break the interface specification.

Grid
----

The set of extra runs was not recorded, so it was rebuilt as a grid of 480
runs (``scripts/bench_grid.py list``). Each of the twelve scenarios of the
design's list was run over seeds 1 to 5, ``+stall=0`` and ``+stall=20``, fill
pauses off (``+pause=0 +pause_last=0``) and on (``+pause=3 +pause_last=700``,
the pauses of the ``fill_gaps`` run), and the scenario's own fetch latency (64,
600 for ``fill_gaps``, 256 for ``workload``) and 300. The other plusargs of the
listed runs were kept. The bench was the one that the sign-off command builds
(Verilator, ``--binary --timing``, from
``signoff run signoff/attn_tile.toml --only design,bench``), and the grid ran
as

.. code-block:: sh

   scripts/bench_grid.py run build/b10/bench/obj/bench --logs build/grid/base --jobs 3

With the 1.0 bench, 462 runs passed and 18 failed: 17 of the 30 ``axil`` runs
with ``+stall=20``, fill pauses or both, and the ``gated_hold`` run with seed 3,
``+stall=20``, fetch latency 300 and fill pauses. These are the figures and
the ``gated_hold`` run of the 1.0 limits, so the grid is taken as the set that
was run then. A first grid with ``+pause=3`` alone as its pauses gave 17
failures (16 ``axil``, and ``gated_hold`` with seed 2), with the same two
causes.

Tracing
-------

Each failing run was repeated under a probe top, outside the repository, that
instantiates ``attn_tile_tb`` and prints, for every NaN race beat, the cycle
of its release, the cycles in which the source did not offer it and why, the
cycles in which it was offered while the tile's ready was low, the cycle of
its acceptance and the ``clk_ctl`` edge at which the ``STATUS.nan`` write
committed. For ``gated_hold`` it printed every AXI handshake inside the core
reset.

In every ``axil`` run the write committed at the planned edge, two cycles
after it was offered, and the tile's ``q_ready`` or ``kv_ready`` was high in
every cycle in which the race beat was on offer. Every ``STATUS`` read after
a race agreed with the rule of the interface specification (Registers) for
the offset actually met, so a beat accepted two or more cycles before the
committing edge left the bit clear and every later one left it set. The
misses all came from the sources. The query source and the fetch engine draw
their random valid gaps (``+stall``) and fill pauses (``+pause``) for the race
beat like any other, so the beat went out one to three cycles after its
release and met a later offset, or a pause of 13 to 34 cycles kept it out past
the eight cycles that the race waits. The case holds only four NaN fill beats
(512 to 515), so a missed fill race cannot be tried again.

In the ``gated_hold`` run the slave accepted every request at the first
``clk_ctl`` edge and raised its response in the next ``clk_ctl`` cycle. Its six
reads and two writes took 80 cycles from the assertion of the core reset, and
so ended in the cycle in which the 80-cycle reset ended. The time was the bench's own: under
``+stall`` the master delays each ``bready`` and ``rready`` by up to two
``clk_ctl`` cycles, and a write with its address and data apart takes up to
three more. Without ``+stall`` the accesses take at most 62 cycles, and with it
at most 94.

.. list-table::
   :header-rows: 1

   * - run
     - first failing line
     - traced miss (cycle of release)
     - cause
   * - ``axil`` seed 1, stall 20, latency 64
     - no NaN beat on q was accepted 1 cycles from the clk_ctl edge
     - q beat for +1 accepted at +2 (3265)
     - one random valid gap
   * - ``axil`` seed 1, stall 20, latency 300
     - no NaN beat on q was accepted 0 cycles
     - q beat for 0 accepted at +1 (3482)
     - one random valid gap
   * - ``axil`` seed 2, stall 20, pauses, latency 64
     - no NaN beat on q was accepted -2 cycles
     - q beat for -2 accepted at -1 (4764)
     - one random valid gap
   * - ``axil`` seed 2, stall 20, pauses, latency 300
     - no NaN beat on kv was accepted -2 cycles
     - kv beat for -2 accepted at -1 (5446)
     - one random valid gap
   * - ``axil`` seed 3, stall 20, latency 64
     - no NaN beat on q was accepted -2 cycles
     - q beat for -2 accepted at -1 (3172)
     - one random valid gap
   * - ``axil`` seed 3, stall 20, latency 300
     - no NaN beat on kv was accepted 0 cycles
     - kv beat for 0 accepted at +1 (3910)
     - one random valid gap
   * - ``axil`` seed 3, stall 20, pauses, latency 64
     - NaN race on kv_ at offset -2 did not complete
     - kv beat for -2 not offered for 15 cycles (5190)
     - fill pause
   * - ``axil`` seed 3, stall 20, pauses, latency 300
     - NaN race on kv_ at offset -2 did not complete
     - kv beat for -2 not offered for 17 cycles (5662)
     - fill pause
   * - ``axil`` seed 4, stall 0, pauses, latency 64
     - NaN race on kv_ at offset 0 did not complete
     - kv beat for 0 not offered for 13 cycles (5038)
     - fill pause
   * - ``axil`` seed 4, stall 0, pauses, latency 300
     - NaN race on kv_ at offset 0 did not complete
     - kv beat for 0 not offered for 13 cycles (5510)
     - fill pause
   * - ``axil`` seed 4, stall 20, latency 64
     - no NaN beat on q was accepted 0 cycles
     - q beat for 0 accepted at +1 (3196)
     - one random valid gap
   * - ``axil`` seed 4, stall 20, pauses, latency 64
     - no NaN beat on q was accepted -1 cycles
     - q beat for -1 accepted at 0 (5359)
     - one random valid gap
   * - ``axil`` seed 4, stall 20, pauses, latency 300
     - no NaN beat on q was accepted 1 cycles
     - q beat for +1 accepted at +2 (5657)
     - one random valid gap
   * - ``axil`` seed 5, stall 20, latency 64
     - no NaN beat on kv was accepted -2 cycles
     - kv beat for -2 accepted at -1 (3374)
     - one random valid gap
   * - ``axil`` seed 5, stall 20, latency 300
     - no NaN beat on kv was accepted -2 cycles
     - kv beat for -2 accepted at -1 (3848)
     - one random valid gap
   * - ``axil`` seed 5, stall 20, pauses, latency 64
     - no NaN beat on q was accepted -1 cycles
     - q beat for -1 accepted at 0 (5051)
     - one random valid gap
   * - ``axil`` seed 5, stall 20, pauses, latency 300
     - no NaN beat on q was accepted -2 cycles
     - q beat for -2 accepted at -1 (5254)
     - one random valid gap
   * - ``gated_hold`` seed 3, stall 20, pauses, latency 300
     - accesses inside the core reset did not finish within its 80 cycles
     - eight accesses end 80 cycles after the reset is asserted (7347)
     - reset shorter than the bench's slowest accesses

The table gives the first miss of each run. Several runs missed more than one
race.

Fix
---

Both fixes stay inside the two scenarios. In ``axil``, each NaN race holds
``+stall`` and ``+pause`` at zero from the ``clk_ctl`` edge before the beat's
release until eight cycles after the write, so the beat goes out in its
release cycle, and restores them before the ``STATUS`` read. The rest of the
run keeps its gaps and pauses, and every race is still judged on the beat
actually accepted. In ``gated_hold``, the core reset lasts 18 cycles beyond the
slowest case of its accesses, 80 cycles as before without ``+stall`` and 112
with it. With the fix the accesses of the 20 ``gated_hold`` runs with
``+stall=20`` ended 62 to 80 cycles into the reset, and those of the 20 without
it 50 to 62 cycles in.

Results
-------

.. list-table::
   :header-rows: 1

   * - runs
     - 1.0 bench
     - bench with the patch
   * - grid, 480 runs
     - 462 passed, 18 failed
     - 480 passed
   * - grid with ``+pause=3`` alone, 480 runs
     - 463 passed, 17 failed
     - 480 passed
   * - the 18 runs
     - 18 failed
     - 18 passed, each ``axil`` run meeting all four offsets on both ports
   * - the design's twelve runs
     - 12 passed
     - 12 passed; the ``axil`` and ``gated_hold`` logs are unchanged

The patched bench was built on the 1.0 RTL. With eco/01 alone under it, as
``make THREADS=3 eco-tree`` builds the tree, every run fails its first read,
because the ECO's ``ID`` reads version 1 (0x41540120) and the bench still
expects version 0. A copy of that tree whose bench expected version 1 and took
0x020 as mapped, outside the repository, passed the 18 runs and the twelve.

The sign-off command's ``bench`` check runs only the design's list, and the
extra bench list counts for the coverage and mutant checks. The 18 runs were
therefore run by the sign-off command through its coverage check, on a
configuration outside the repository that differs from the ECO's only in
naming a tree of the 1.0 RTL with this patch and in leaving out the frozen
layout:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 53 s

All 18 extra runs printed ``BENCH PASS`` there. Together they take 3.6 s,
against 5.0 s for the twelve.

Seen to fail
~~~~~~~~~~~~

Two damaged copies of the RTL were run with the patched bench. With the
``STATUS.nan`` clear given priority over a NaN code in the same cycle, all 17
``axil`` runs and the listed ``axil`` run failed with ``STATUS.nan is 0 after a
q_ NaN beat accepted -1 cycles from the clk_ctl edge of its clear``. With the
AXI ready outputs held low while the core reset, registered on ``clk_ctl``, is
active, the ``gated_hold`` run of the 18 failed with ``accesses inside the core
reset did not finish within its 112 cycles``, and the listed run with ``within
its 80 cycles``.

Not run
-------

* Other seeds, stall percentages, pause settings and fetch latencies.
* The ECO's own configuration with the 18 runs passing, which waits for the
  bench's register changes for the ECO.
* The contract testbench, the four-state simulator, gate-level runs and
  mutant runs on the 18 runs.
* A race in which the tile's ready is low. The scenario still needs ready
  ports at the race beats, as in every run of the grid.
