Release 2.2
===========

Release 2.2 is the 1.3 GHz grade with the patches of ``skip-runs/``, commit
d3c6746: release 2.1's sources with one order entry per skipped block,
``ID`` version 5, the testbench's version 5 and the skip runs phase of the
``all_skipped`` run (``skip-runs/README.rst``), implemented again from
synthesis under the grade's constraints on release 2.1's outline, pins, SRAM
places and lane bands. A clean clone, with an empty build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 2.2 from synthesis to GDS and its hand-off views, built
release 2.1's layout for the frozen check, ran the sign-off command on
``signoff/attn_tile-fast.toml`` with the release bars, then the project's own
checks, the interface timing on the tile's wires and with the bus switching,
the drop, the design rule deck over every window, the manifest, the port
trace against release 2.1 and the fault cases of the grade's RTL.
The sign-off run ended in SIGNOFF PASS (30 passed, record compared, goals 5
of 5, frozen 0 changes against release 2.1), every own check passed, the
design rule run over all 703 windows found 501,439 markers, all in stock
rules (DRC FULL PASS), and make exited 0 after 13,400 s (3 h 43 min) for
the sign-off command and the own checks, the build stages of both layouts
before them taking 19 min. A CI run on a clean clone of commit d88486a shared
the machine for the last hour, and the design rule run over every window took
3,829 s against 1,997 s in release 2.1's run. The final DEF
(SHA-256 7f403676) equals the working build's byte for byte, on which a
record run renewed the grade's rows of ``runs/signoff.csv`` (commit
a2dc1d2).

``routed_2_2.png`` is release 2.2's routed layout as the final stage drew it
(``build/attn_tile-fast/final.png``), scaled to 900 pixels wide.

The stall
---------

In release 2.1 the scheduler pushed one entry into the 8-entry partial order
queue for each empty partial, that is one for each row of a skipped block, as
soon as it reached the block, and a computed row held its entry from its first
key until its partial had left, about 152 cycles after its last read. Behind
the last row of a computed block, the seventh empty partial found no entry,
the head of the descriptor queue stayed on the skipped block, and the next
computed block's first row, which needs the head on a computed block and a
free entry, waited for the earlier row's partial, about 190 cycles. The
sustained workload has runs of 3 to 5 skipped blocks of 16 rows, 48 to 80
empty partials, and lost 2.2% of its lane time there.

Release 2.2 pushes one entry for a skipped block, carrying its last row, and
moves the head past the block in the same cycle. ``partial_out`` sends an
empty partial for each row of that entry and frees it with the last, and the
queue and the scheduler's count hold 16 entries, enough for the running
block's last row, 14 skipped blocks and the next block's first row. The skip
runs phase of the bench gives each case alone after a ``PERF_CLEAR``, with the
fill one cycle behind each request and ``part_ready`` high.

.. list-table:: PERF_WINDOW after each case, with PERF_READS
   :header-rows: 1

   * - case
     - R, skipped blocks between the computed ones
     - PERF_READS
     - release 2.1
     - release 2.2
   * - 1
     - 2, 3
     - 2,048
     - 2,048
     - 2,048
   * - 2
     - 2, 4 fully masked
     - 2,048
     - 2,232
     - 2,048
   * - 3
     - 2, 14
     - 2,048
     - 2,252
     - 2,048
   * - 4
     - 7, 1
     - 7,168
     - 7,352
     - 7,168
   * - 5
     - 16, 1
     - 16,384
     - 16,576
     - 16,384
   * - 6
     - 16, 14
     - 16,384
     - 16,784
     - 16,384
   * - 7
     - 4 then 2, 4 across the group boundary
     - 3,072
     - 3,260
     - 3,072

The sustained workload's ``pair_rate_pct`` went from 97.8 to 100, and its
run from 35,022 to 34,304 cycles. Seven of the twelve bench runs end sooner
on release 2.2, and in each of them every stream port carries the same
transfers in the same order as on release 2.1 (``make port-trace``). The
other five are equal at every port in every cycle, ``ID`` apart.

A partial held at the port
--------------------------

A review of the change found that an entry keeps its place in the count until
its last beat has left the port. With ``part_ready`` held on the last beat of
a computed row's partial, that partial, a run of 14 skipped blocks and the
next block's first row fill the 16 entries, and the next row waits for room
although its block is filled and a drain bank is free. Freeing an entry's
place when ``partial_out`` takes it from the queue removes the wait: a copy of
the RTL with that change, one register beside the count and the order queue's
pop passed to the scheduler, passed the twelve contract runs, and in the
bench's eighth skip runs case its second block's row 1 ran to its last key
during the hold (``PERF_READS`` 9,212 at the release against 8,704).

That copy was implemented once from synthesis with the released flow
(THREADS=8, in a folder of its own). It missed setup at SS: after the clock
tree by 37.0 ps at ``desc_valid`` into the descriptor queue's clock gate, and
after the last repair by 8.0 ps on the tile's wires, at a QK lane's sum
(``g_slice[21].u_qk.lane_sum[38]``, a path that the change does not touch,
with 53 ps of clock skew against it), and by 17.3 ps with the bus switching.
The layout of the released RTL met the same paths with +13.4 ps and +3.6 ps.
Release 2.2 therefore keeps the place until the last beat, and the
specification states that rule and the case. The bench's eighth case checks
it (``PERF_READS`` 8,704, ``STATUS.idle`` 0 during the hold and 1 after), and
the item stays open in the README.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-fast (block, asap7); logs in /var/cache/llanidloes/release16_build/signoff/attn_tile-fast
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 3 of 3 items passed, 0 s
   PASS size 2 of 2 items passed, 101 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 185 s
   PASS structure 7 of 7 items passed, 193 s
   PASS design 14 of 14 items passed, 202 s
   PASS bench 15 of 15 items passed, 232 s
   PASS grid 7 of 7 items passed, 278 s
   PASS crossings 2 of 2 items passed, 526 s
   PASS equiv 6 of 6 items passed, 828 s
   PASS coverage 3 of 3 items passed, 901 s
   PASS frozen 3 of 3 items passed, 950 s
   PASS lvs 7 of 7 items passed, 1513 s
   PASS electrical 13 of 13 items passed, 1684 s
   PASS parasitics 3 of 3 items passed, 1693 s
   PASS slack 36 of 36 items passed, 1715 s
   PASS corners 11 of 11 items passed, 1719 s
   PASS macros 11 of 11 items passed, 1801 s
   PASS rtl 6 of 6 items passed, 2106 s
   PASS power 3 of 3 items passed, 2843 s
   PASS ir 2 of 2 items passed, 5034 s
   PASS gatesim 24 of 24 items passed, 5548 s
   PASS exceptions 3 of 3 items passed, 5584 s
   PASS clocks 13 of 13 items passed, 5586 s
   PASS constrained 19 of 19 items passed, 5586 s
   PASS sdc 20 of 20 items passed, 5588 s
   PASS routing 6 of 6 items passed, 6364 s
   PASS mutants 2 of 2 items passed, 7807 s
   PASS drc 3 of 3 items passed, 7833 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 5 of 5 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 16 of 16 items passed, 0 s
   figures: bench_pair_rate_pct=100 synth_cells=1.193e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=21958 wire_length_um=1.4077e+06 power_mw=207.89 period_ns=0.769 setup_slack_ns=0.019562 hold_slack_ns=0.008749 timed_endpoints=1.2754e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=75.924
   SIGNOFF PASS attn_tile-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mutants: all 30 of 30 caught (3 others proved equivalent); control 19 of 20 caught (1 other proved equivalent)
   ir: drop/VDD 0.61043 %, drop/VSS 0.51786 %
   frozen: pins 0 changes, pin_order 0 changes, outline 0 changes

The frozen check also counts, against release 2.1's final layout, 10,947
cells added, 12,683 removed, 86,518 resized and 104,524 moved, which a layout
made again from synthesis is expected to show. The ``rtl`` check passed with
the grade's list of recoded carry-save registers in ``q_buffer``. In the
mutant check control mutant 99, the condition of ``partial_out``'s
``settled`` flag that also survived release 2.1's draw, survives again.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 11.78% against at most 25%
   XPROP PASS
   scan: 32 chains, 1205 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5467.7 ps at u_partial.queue_entry[3][24]$_DFFE_PP_/SE
   scan_enable: fast hold: worst slack +43.9 ps at g_slice[17].u_pv.drain[2]$_DFF_P_/SE
   clock: clk registers: 30215 pins, insertion delay min 304.7 mean 325.3 max 344.2 ps, skew 39.5 ps
   contracts: 12 of 12 runs passed
   coupling: tile: setup at slow: worst slack +13.4 ps, 0 endpoints below zero: PASS
   coupling: tile: hold at fast: worst slack +12.7 ps, 0 endpoints below zero: PASS
   coupling: quiet: setup at slow: worst slack +12.1 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +2.8 ps, 0 endpoints below zero: PASS
   coupling: speedup: setup at slow: worst slack +3.6 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +12.7 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: setup at slow: worst slack +5458.1 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +9.4 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   VIEWS PASS
   desc_,north,in,384,func,2.8,17.1,u_sched.queue_distance[8][17]$_DFFE_PP_/D
   ir: VDD worst drop 5.358 mV, 0.765% of 0.700 V, at sram_clock_root_west (183.1140, 38.0700) of 508417 pins
   ir: VSS worst drop 3.935 mV, 0.562% of 0.700 V, at sram_clock_root_west (183.1140, 38.3400) of 508417 pins
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   all                 501439  703  374301  127138
   run time 3829 s
   DRC FULL PASS
   port_trace: 12 of 12 runs pass, 5 equal in every port and cycle and 7 of 7 timing-changed with equal transfers
   tests/cases/checks/port_trace/empty_partial_short.sed: port_trace: test=random,seed=1,stall=10: transfers, timing changed: FAIL stream transfers differ at part_, item 54
   tests/cases/checks/port_trace/part_data_reset.sed: port_trace: test=reset_core: every cycle: FAIL first difference at part_data in cycle 2190
   tests/cases/checks/grade_contracts/drain_early.sed: pv_lane: drain before the last update
   tests/cases/checks/grade_contracts/empty_rows_once.sed: CONTRACTS FAIL part_: beat 35, partial 3 (tag 0754 block d5d2e836 row 1 empty), header beat
   tests/cases/checks/grade_contracts/order_credit_over.sed: attn_tile: order entry pushed into a full queue
   tests/cases/checks/grade_contracts/rank_stuck.sed: pv_lane: accumulator read between read and update
   tests/cases/checks/grade_contracts/ready_reset_late.sed: contract: q_ready is 1 in cycle 4658, the slot and row state give 0
   tests/cases/checks/grade_contracts/update_select_late.sed: pv_lane: update not in the cycle after its read

The ``desc_`` line is the worst port of the interface timing with the bus
switching. The interface timing on the tile's own wires and with the bus, and
every figure of the own checks, equal those that the working build of the
same layout gave before the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, 0.769 ns
     - release 2.2, 0.769 ns (this run)
   * - setup WNS, func, SS and FF
     - +25.7 ps, +150.5 ps
     - +19.6 ps, +157.3 ps
   * - setup WNS, shift, SS and FF
     - +5,371 ps, +5,680 ps
     - +5,469 ps, +5,724 ps
   * - hold WNS at FF, func and shift
     - +12.9 ps, +9.1 ps
     - +12.2 ps, +8.7 ps
   * - hold WNS at SS, func
     - +34.8 ps
     - +30.6 ps
   * - bus coupling, setup quiet, switching, sped up
     - +11.1 ps, +6.6 ps, +3.8 ps
     - +12.1 ps, +2.8 ps, +3.6 ps
   * - bus coupling, hold func and shift
     - +10.5 ps, +7.7 ps
     - +12.7 ps, +9.4 ps
   * - worst port setup with the bus switching
     - +7.8 ps (``desc_valid``)
     - +2.8 ps (``desc_valid`` into ``queue_distance``)
   * - cells synthesized and placed
     - 118,419, 138,736
     - 119,301, 137,000
   * - registers
     - 30,161
     - 30,341
   * - SLVT share
     - 14.52%
     - 11.78%
   * - placed utilization, routed
     - 71.14%
     - 71.17%
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,370.9 ps, +42.0 ps on 30,204 SE pins
     - +5,467.7 ps, +43.9 ps on 30,634 SE pins
   * - clock skew at the registers, own; mean insertion
     - 48.3 ps; 308.9 ps
     - 39.5 ps; 325.3 ps
   * - static drop, sign-off worst rail; own VDD, VSS
     - 0.55%; 0.718%, 0.478%
     - 0.61%; 0.765%, 0.562%
   * - power at TT, sustained workload
     - 205.71 mW
     - 207.89 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 73.97 mW
     - 75.92 mW
   * - pair_rate_pct; workload cycles
     - 97.8; 35,022
     - 100; 34,304

The logic draws 75.92 mW against the goal of 77.42 mW, 7.9% more energy a
cycle than release 1.2. Over the whole workload it takes 0.5% more energy than
release 2.1, since the workload ends 718 cycles sooner with the lanes busy
where release 2.1 stalled. The power table of the activity monitor (``make
fast-power-table`` on this layout's sign-off power) puts 1.25 mW in the 848
registers of the 16-entry order queue.

Open
----

The README lists what stays open. Release 2.2's own items are the wait of a
row behind a partial held at the port and a full run of skipped blocks, a core
reset inside a skipped block's rows, which no run reaches, and the thin setup
margins with the bus switching (+2.8 ps) and at ``desc_valid`` (+2.8 ps in
the interface timing with the bus).
