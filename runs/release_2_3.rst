Release 2.3
===========

Release 2.3 is the 1.3 GHz grade with patches 05 to 09 of ``skip-runs/`` on
release 2.2's sources, commit 063d072: an order entry's place is freed when
``partial_out`` takes its last header, ``ID`` version 6, and the testbench's
held skip runs case changed for the new rule (``skip-runs/README.rst``). It
was implemented again from synthesis under the grade's constraints on release
2.1's outline, pins, SRAM places and lane bands, with the route stage's move
of a late clock gate described below. A clean clone, with an empty build
folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 2.3 from synthesis to GDS and its hand-off views, built
release 2.1's layout for the frozen check, ran the sign-off command on
``signoff/attn_tile-fast.toml`` with the release bars, then the project's own
checks, the interface timing on the tile's wires and with the bus switching,
the drop, the design rule deck over every window, the manifest, the port
trace against release 2.1 and the fault cases of the grade's RTL.
The sign-off run ended in SIGNOFF PASS (30 passed, record compared, goals 5
of 5, frozen 0 changes against release 2.1), every own check passed, the
design rule run over all 703 windows found 503,702 markers, all in stock
rules (DRC FULL PASS), and make exited 0 after 11,100 s (3 h 5 min) for the
sign-off command and the own checks, the build stages of both layouts before
them taking 22 min. A sign-off run of the RTL checks with mutants (``-j 3``) and the project's
floorplan, cell, scan and four-state checks on the working build shared the
machine for about 30 minutes near the start.
The final DEF (SHA-256 bab01546) equals the working build's byte for byte.

``routed_2_3.png`` is release 2.3's routed layout as the final stage drew it
(``build/attn_tile-fast/final.png``), scaled to 900 pixels wide.

A partial held at the port
--------------------------

In release 2.2 the scheduler counted an order entry until the last beat of
its partial had left the port. With ``part_ready`` held on the last beat of a
block's last partial, that entry, a run of 14 skipped blocks and the next
block's row 0 filled the 16 places, and row 1 waited for room although its
block was filled and a drain bank was free (review finding I1). Release 2.3
counts an entry until ``partial_out`` takes its last header into the output
register (``order_pop``), which is when the entry leaves ``partial_out``'s
queue, and keeps it in ``entry_sending`` until its last beat leaves, so that
``STATUS.idle`` waits for it as before. The count plus ``entry_sending``
equals release 2.2's count in every cycle, so the scheduler's room test is
the only behaviour that changes.

.. list-table:: Skip runs case 8, ``part_ready`` held 1,024 cycles on the first block's last beat
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - ``PERF_READS`` at the release
     - 8,704 (17 rows, row 1 waits for room)
     - 9,212 (18 rows less one key, row 1 holds its last key for a drain bank)
   * - ``STATUS`` in the hold, on the last beat of the case
     - not read
     - 0x1 (neither busy nor idle)

The twelve contract runs pass, and the port trace against release 2.1 passes
12 of 12, 5 runs equal in every cycle and 7 with the same transfers. The
review of the change found no fault and two test gaps. The first, a copy
whose ``STATUS.idle`` ignores the entry being sent, is now caught by the
second read in case 8. The second, a count that steps down one cycle early,
stays open (rows J1 and J2 of the review table).

The same change had been laid out once before release 2.2 in another form,
with the room test comparing the count with 16 plus the sending flag, and
that layout missed setup by 8.0 ps on lane paths that it does not touch
(``runs/release_2_2.rst``). Release 2.3 keeps the room test as it was and
steps the count on ``order_pop``, a register output, instead of
``order_done``, which comes from the ``part_ready`` pin.

The descriptor queue's clock gate
---------------------------------

The first layout of release 2.3's RTL (commit bc0431d, THREADS=8, in a
folder of its own) met setup on the tile's wires, +9.6 ps after the route
stage, but missed with the chip's bus: +2.5 ps quiet, -2.2 ps switching and
-12.0 ps with early arrivals sped up, in each case worst at the enable of
the descriptor queue's clock gate.

.. code-block:: text

   Startpoint: desc_valid (input port clocked by clk)
   Endpoint: u_sched.u_queue_gate.u_cell (rising clock gating-check end-point clocked by clk)
                  333.1  333.1   clock network delay (propagated)
                  384.0  717.1 ^ input external delay
     16.6   76.3   25.5  742.6 ^ desc_valid (in)
      3.5   15.2   40.4  783.0 ^ port_buffer_27/Y (BUFx6f_ASAP7_75t_SL)
     10.3   60.5   42.2  825.2 ^ remap17200/Y (OA21x2_ASAP7_75t_SL)
            61.7    4.9  830.1 ^ u_sched.u_queue_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)
                  116.0  885.0   clock network delay (propagated)
                  -41.9  818.1   library setup time
                         -12.0   slack (VIOLATED)

The gate takes its clock about 200 ps ahead of the registers behind it, so an
enable from a port keeps about 100 ps for its wires and gates. Placement put
the gate beside the descriptor queue at (133.3, 77.0) um, 44 um from the
OR-AND that drives its enable beside the port buffer at (164.8, 89.1) um, and
that wire took 10.3 fF. The route stage's repair sizes and buffers but does
not move cells, the port buffer is held, and the OR-AND is already the
largest of its kind, so its two rounds with the bus left the end at -12.0 ps.

Two changes were timed on a copy of that routed database with the coupling
cases, without a repair afterwards. Moving the gate three quarters of the way
to its enable's driver gave +11.1 ps on the tile, +7.9 quiet, +4.5 switching
and +4.8 sped up, but hold at FF fell to +3.5 ps and to -0.1 ps with the bus
sped up, at ``desc_data[26]`` into ``queue_block[15][26]``, because the
gate's longer output wire made the queue registers' clock later (190.4 ps at
FF against the port's 160.2 ps). Feeding the gate from the next level of the tree instead left
-12.8 ps of setup and -18.7 ps of hold.

The move was then put into the route stage ahead of its last repair. The
``desc_`` inputs into the queue registers have a narrow window, since they
already carry hold buffers for the fast corner. With the gate as it was the
later clock made the last repair add more hold buffers, which cost setup at
SS, and a stronger gate made the clock earlier than before.

.. list-table:: Moves of the descriptor queue's gate in the route stage
   :header-rows: 1

   * - move
     - setup, tile (ps)
     - TNS (ps)
     - worst end
   * - none (first layout)
     - +9.6 (bus sped up: -12.0)
     - 0
     - ``u_queue_gate`` enable, with the bus
   * - before the last repair, ICGx1
     - -10.3
     - -374.1
     - ``desc_data[40]`` into ``queue_distance[14][8]``, through 5 hold buffers
   * - before the last repair, ICGx3
     - -5.4
     - -21.1
     - ``desc_valid`` into ``queue_distance[12][12]``
   * - before the last repair, ICGx2
     - -6.7
     - -23.0
     - ``desc_data[46]`` into ``queue_distance[4][14]``
   * - after the last repair, with the buffer behind the gate
     - +9.4
     - 0
     - lane paths

The route stage now notes, with the bus, every clock gate whose enable misses
setup, and after its last repair moves each such gate three quarters of the
way to its enable's driver together with the buffer that its output drives,
then routes the changed nets again (``MOVE_LATE_GATES``, set for the grade
from release 2.3). The gate's own output wire stays short, so its registers'
clock moves by a few ps. On the layout of commit 76fc4d2 the stage moved
``u_sched.u_queue_gate.u_cell`` and one buffer by (23.7, 9.1) um, and the
coupling check gave +9.4 ps on the tile, +8.3 quiet, +6.0 switching and +1.5
sped up, with hold at +8.0 ps and +8.1 ps. Releases 2.0 and 2.1 keep release
1.2's settings, and the route stage does nothing new for them or for release
1.2.

CI on the release commit
------------------------

``.ci/run`` on a clean clone of the record commit 213d0f2, which holds
release 2.3's sources unchanged, failed in the grade's half at the proof of
the ``PERF_SKIPS`` counter. The proof reads ``tile_sched`` alone, and its
reader stopped at the two new concurrent assertions (``encountered
unsupported SVA feature`` at the implication). Those assertions are for
simulation and name inputs that the proof leaves free, so the proof now
reads a copy of ``tile_sched`` without the unit's concurrent assertions and
prints how many it left out (2 in release 2.3, 0 in release 1.2). The proof's
seven properties then pass on both trees, and its damaged copy still fails
with ``wrap``. Everything before the proof in that CI run passed, both route
gates (ROUTE PASS) and their fault cases, the port trace (12 of 12) and the
equivalence of release 1.2's routed netlist included. In the same clone,
with the change, the proof and its damaged copy passed, and the equivalence
run that CI makes next proved the grade's routed netlist equal to its RTL
(EQUIVALENT). The release run does not run the proof, so its result stands.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-fast (block, asap7); logs in /var/cache/llanidloes/release17_build/signoff/attn_tile-fast
   PASS lock 3 of 3 items passed, 0 s
   PASS size 2 of 2 items passed, 73 s
   PASS placement 4 of 4 items passed, 238 s
   PASS bench 15 of 15 items passed, 309 s
   PASS equiv 6 of 6 items passed, 655 s
   PASS frozen 3 of 3 items passed, 760 s
   PASS lvs 7 of 7 items passed, 1021 s
   PASS slack 36 of 36 items passed, 1200 s
   PASS rtl 6 of 6 items passed, 1509 s
   PASS power 3 of 3 items passed, 2078 s
   PASS ir 2 of 2 items passed, 3498 s
   PASS constrained 19 of 19 items passed, 4565 s
   PASS routing 6 of 6 items passed, 4839 s
   PASS gatesim 24 of 24 items passed, 5084 s
   PASS mutants 2 of 2 items passed, 6398 s
   PASS drc 3 of 3 items passed, 6427 s
   PASS goals 5 of 5 items passed, 0 s
   PASS record 16 of 16 items passed, 0 s
   figures: bench_pair_rate_pct=100 synth_cells=1.1993e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=22264 wire_length_um=1.4223e+06 power_mw=208.52 period_ns=0.769 setup_slack_ns=0.012493 hold_slack_ns=0.012433 timed_endpoints=1.2755e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=76.553
   SIGNOFF PASS attn_tile-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are a selection of the 34 that the run printed; every other
check (structure, design, grid, crossings, coverage, electrical, parasitics,
corners, macros, exceptions, clocks, sdc) passed as well. In the mutant check
all 30 mutants were caught and 19 of 20 control mutants, and control mutant 99,
the condition of ``partial_out``'s ``settled`` flag that survived the draws of
releases 2.1 and 2.2, survives again. The frozen check found pins, pin order
and outline with 0 changes against release 2.1's final layout, and counts
13,000 cells added, 11,779 removed, 85,055 resized and 105,424 moved, which a
layout made again from synthesis is expected to show. Sign-off's drop was
0.496% on VDD and 0.445% on VSS. The record check compared the run's figures
with the grade's rows of ``runs/signoff.csv`` as release 2.2 left them, and
all 16 lay within its bounds (2%, or 2% of the period for a slack): the cell
area grew 1.4%, the wire length 1.0%, the logic power 0.8%, and setup slack
fell 7.1 ps. The rows stay release 2.2's, since no record run was made.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   floorplan: utilization: utilization 71.65% against the 63% start
   cells: SLVT share 16.17% against at most 25%
   XPROP PASS
   scan: 32 chains, 1205 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5501.1 ps at u_sched.queue_kexp[13][4]$_DFFE_PP_/SE
   scan_enable: fast hold: worst slack +34.8 ps at g_slice[15].u_pv.drain_data[27]$_DFF_P_/SE
   clock: clk registers: 30216 pins, insertion delay min 293.2 mean 321.1 max 337.2 ps, skew 44.0 ps
   contracts: 12 of 12 runs passed
   coupling: tile: setup at slow: worst slack +9.4 ps, 0 endpoints below zero: PASS
   coupling: tile: hold at fast: worst slack +8.0 ps, 0 endpoints below zero: PASS
   coupling: quiet: setup at slow: worst slack +8.3 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +6.0 ps, 0 endpoints below zero: PASS
   coupling: speedup: setup at slow: worst slack +1.5 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +8.1 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: setup at slow: worst slack +5451.5 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +9.6 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   VIEWS PASS
   desc_,north,in,384,func,6.2,18.1,u_sched.untested_count[4]$_SDFFE_PP0P_/D
   ir: VDD worst drop 4.521 mV, 0.646% of 0.700 V, at sram_clock_root_east (177.5520, 40.7700) of 501513 pins
   ir: VSS worst drop 3.715 mV, 0.531% of 0.700 V, at sram_clock_group_4 (34.2900, 83.7000) of 501513 pins
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   all                 503702  703  376271  127431
   run time 3439 s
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
switching. Every coupling figure equals the one that the working build of the
same layout gave before the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2, 0.769 ns
     - release 2.3, 0.769 ns (this run)
   * - setup WNS, func, SS and FF
     - +19.6 ps, +157.3 ps
     - +12.5 ps, +146.2 ps
   * - setup WNS, shift, SS and FF
     - +5,469 ps, +5,724 ps
     - +5,461 ps, +5,711 ps
   * - hold WNS at FF, func and shift
     - +12.2 ps, +8.7 ps
     - +12.4 ps, +12.4 ps
   * - hold WNS at SS, func
     - +30.6 ps
     - +29.6 ps
   * - bus coupling, setup quiet, switching, sped up
     - +12.1 ps, +2.8 ps, +3.6 ps
     - +8.3 ps, +6.0 ps, +1.5 ps
   * - bus coupling, hold func and shift
     - +12.7 ps, +9.4 ps
     - +8.1 ps, +9.6 ps
   * - worst port setup with the bus switching
     - +2.8 ps (``desc_valid`` into ``queue_distance``)
     - +6.2 ps (``desc_`` into ``untested_count``)
   * - cells synthesized and placed
     - 119,301, 137,000
     - 119,929, 139,957
   * - registers
     - 30,341
     - 30,342
   * - SLVT share
     - 11.78%
     - 16.17%
   * - placed utilization, routed
     - 71.17%
     - 71.65%
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,467.7 ps, +43.9 ps on 30,634 SE pins
     - +5,501.1 ps, +34.8 ps on 30,635 SE pins
   * - clock skew at the registers, own; mean insertion
     - 39.5 ps; 325.3 ps
     - 44.0 ps; 321.1 ps
   * - static drop, sign-off worst rail; own VDD, VSS
     - 0.61%; 0.765%, 0.562%
     - 0.50%; 0.646%, 0.531%
   * - power at TT, sustained workload
     - 207.89 mW
     - 208.52 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 75.92 mW
     - 76.55 mW
   * - pair_rate_pct; workload cycles
     - 100; 34,304
     - 100; 34,304

The logic draws 76.55 mW against the goal of 77.42 mW, 8.8% more energy a
cycle than release 1.2. The RTL change adds one register, so the rise comes
from the layout, which was placed again from synthesis with 2,957 more cells
and a larger SLVT share (16.17% against 11.78%).

Open
----

The README lists what stays open. Release 2.3's own items are a core reset
inside a skipped block's rows, which no run reaches (review finding I5), a
count that steps down one cycle early, which no check sees (J2), and the thin
setup margin with the bus and early arrivals sped up, +1.5 ps.
