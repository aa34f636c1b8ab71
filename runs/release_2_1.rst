Release 2.1
===========

Release 2.1 is the tile's 1.3 GHz grade with the RTL changes of
``fast-rtl/``, commit 73859d4: release 2.0's sources with the PV accumulate
split, the ready registers at the pins, the shallow port inputs, the query
norm, bound test, bias distance, interpolation and V write select measures,
``ID`` version 4 and the testbench's version 4 (``fast-rtl/README.rst``),
implemented again from synthesis under the grade's constraints on release
1.2's outline, pins, SRAM places and lane bands. A clean clone, with an empty
build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 2.1 from synthesis to GDS and its hand-off views, built
release 1.2's layout for the frozen check, ran the sign-off command on
``signoff/attn_tile-fast.toml`` with the release bars, then the project's own
checks, the interface timing on the tile's wires and with the bus switching,
the drop, the design rule deck over every window, the manifest, the port
trace against release 2.0 and the fault cases of the grade's RTL. The sign-off run ended in SIGNOFF PASS (30 passed, record
compared, goals 5 of 5, frozen 0 changes), every own check passed, the design
rule run over all 703 windows found 512,833 markers, all in stock rules (DRC
FULL PASS), and make exited 0 after 6,030 s (1 h 40 min) for make signoff, the
build stages before it taking 18 min.

The clone built its stages at commit 60e3e61, which added release 2.1's rows
to ``runs/signoff.csv``. Its final DEF equals the working build's and CI's
routed DEF equals the working build's, byte for byte (final DEF SHA-256
56adb09c). Its first sign-off run failed one check, ``rtl``: 111 of 30,161
registers of the final netlist had no RTL register with the same next state,
all of them the query norm's carry-save quad and beat sums in ``q_buffer``
(``quad_carry``, ``beat_carry``, ``beat_partial``), and four of them had no
partner at all. The equivalence check of the same run passed, and the
project's own equivalence run of CI proves the routed netlist equal to the RTL
with registers free, so synthesis recoded those registers rather than changing
the function. Commit 73859d4 lists them as recoded (``[[retimed]]``, with the
reason), which leaves what they feed to the sign-off command's random runs,
and the clone pulled that commit and ran ``make signoff`` again. Only the
hand-off views were written again, and the final DEF stayed the same.

``routed_2_1.png`` is release 2.1's routed layout as the final stage drew it
(``build/attn_tile-fast/final.png``), scaled to 900 pixels wide.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-fast (block, asap7); logs in /var/cache/llanidloes/release15_build/signoff/attn_tile-fast
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 3 of 3 items passed, 0 s
   PASS size 2 of 2 items passed, 51 s
   N/A antenna the kit has no antenna rules
   PASS structure 7 of 7 items passed, 82 s
   PASS placement 4 of 4 items passed, 164 s
   PASS grid 7 of 7 items passed, 183 s
   PASS crossings 2 of 2 items passed, 190 s
   PASS design 14 of 14 items passed, 230 s
   PASS equiv 6 of 6 items passed, 305 s
   PASS frozen 3 of 3 items passed, 440 s
   PASS macros 11 of 11 items passed, 615 s
   PASS lvs 7 of 7 items passed, 626 s
   PASS rtl 6 of 6 items passed, 809 s
   PASS coverage 3 of 3 items passed, 811 s
   PASS parasitics 3 of 3 items passed, 908 s
   PASS bench 15 of 15 items passed, 908 s
   PASS electrical 13 of 13 items passed, 908 s
   PASS slack 36 of 36 items passed, 915 s
   PASS corners 11 of 11 items passed, 915 s
   PASS power 3 of 3 items passed, 1357 s
   PASS ir 2 of 2 items passed, 1902 s
   PASS exceptions 3 of 3 items passed, 2595 s
   PASS constrained 19 of 19 items passed, 2596 s
   PASS clocks 13 of 13 items passed, 2597 s
   PASS sdc 20 of 20 items passed, 2597 s
   PASS routing 6 of 6 items passed, 2668 s
   PASS gatesim 24 of 24 items passed, 2674 s
   PASS drc 3 of 3 items passed, 3431 s
   PASS mutants 2 of 2 items passed, 3510 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 5 of 5 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 16 of 16 items passed, 0 s
   SIGNOFF PASS attn_tile-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_pair_rate_pct=97.8 synth_cells=1.1842e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=21934 wire_length_um=1.3877e+06 power_mw=205.71 period_ns=0.769 setup_slack_ns=0.025704 hold_slack_ns=0.009057 timed_endpoints=1.2582e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=73.974
   mutants: all 30 of 30 caught (3 others proved equivalent); control 19 of 20 caught (1 other proved equivalent)
   ir: drop/VDD 0.55043 %, drop/VSS 0.42671 %
   frozen: pins 0 changes, pin_order 0 changes, outline 0 changes

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 14.52% against at most 25%
   XPROP PASS
   scan: 32 chains, 1191 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5370.9 ps at u_sched.queue_tag[15][0]$_DFFE_PP_/SE
   scan_enable: fast hold: worst slack +42.0 ps at u_q_buffer.q_load_data[168]$_DFFE_PP_/SE
   clock: clk registers: 29785 pins, insertion delay min 283.5 mean 308.9 max 331.9 ps, skew 48.3 ps
   contracts: 12 of 12 runs passed
   coupling: tile: setup at slow: worst slack +14.3 ps, 0 endpoints below zero: PASS
   coupling: tile: hold at fast: worst slack +10.7 ps, 0 endpoints below zero: PASS
   coupling: quiet: setup at slow: worst slack +11.1 ps, 0 endpoints below zero: PASS
   coupling: quiet: hold at fast: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +6.6 ps, 0 endpoints below zero: PASS
   coupling: switching: hold at fast: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: speedup: setup at slow: worst slack +3.8 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: setup at slow: worst slack +5355.3 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +7.7 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   VIEWS PASS
   ir: VDD worst drop 5.024 mV, 0.718% of 0.700 V, at sram_clock_root_west (180.5760, 44.5500) of 511435 pins
   ir: VSS worst drop 3.345 mV, 0.478% of 0.700 V, at sram_clock_root_east (180.5760, 44.2800) of 511435 pins
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   all                 512833  703  385412  127421
   run time 1997 s
   DRC FULL PASS
   port_trace: 12 of 12 runs equal in every port and cycle
   tests/cases/checks/port_trace/part_data_reset.sed: port_trace: test=reset_core: FAIL first difference at part_data in cycle 2190
   tests/cases/checks/grade_contracts/drain_early.sed: pv_lane: drain before the last update
   tests/cases/checks/grade_contracts/rank_stuck.sed: pv_lane: accumulator read between read and update
   tests/cases/checks/grade_contracts/ready_reset_late.sed: contract: q_ready is 1 in cycle 4846, the slot and row state give 0
   tests/cases/checks/grade_contracts/update_select_late.sed: pv_lane: update not in the cycle after its read

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 0.833 ns
     - release 2.0, 0.769 ns
     - release 2.1, 0.769 ns (this run)
   * - setup WNS, func, SS and FF
     - +21.9 ps, +187.6 ps
     - +10.8 ps, +143.1 ps
     - +25.7 ps, +150.5 ps
   * - setup WNS, shift, SS and FF
     - +5,443 ps, +5,706 ps
     - +5,430 ps, +5,707 ps
     - +5,371 ps, +5,680 ps
   * - hold WNS at FF, func and shift
     - +13.0 ps, +5.0 ps
     - +9.8 ps, +9.8 ps
     - +12.9 ps, +9.1 ps
   * - hold WNS at SS, func
     - +35.9 ps
     - +31.0 ps
     - +34.8 ps
   * - bus coupling, setup quiet, switching, sped up
     - +14.8 ps, +10.5 ps, +10.5 ps
     - -9.2 ps, -29.5 ps, -28.5 ps
     - +11.1 ps, +6.6 ps, +3.8 ps
   * - bus coupling, hold func and shift
     - +11.4 ps, +1.9 ps
     - +10.7 ps, +10.7 ps
     - +10.5 ps, +7.7 ps
   * - worst port setup with the bus switching
     - +13.9 ps (``q_`` in)
     - -29.5 ps (``desc_ready``)
     - +7.8 ps (``desc_valid``)
   * - cells synthesized and placed
     - 114,272, 132,876
     - 120,622, 137,505
     - 118,419, 138,736
   * - SLVT share
     - 16.02%
     - 24.09%
     - 14.52%
   * - placed utilization, routed
     - 70.08%
     - 70.78%
     - 71.14%
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,497.4 ps, +51.2 ps
     - +5,476.6 ps, +44.5 ps
     - +5,370.9 ps, +42.0 ps on 30,204 SE pins
   * - clock skew at the registers, own; mean insertion
     - 44.7 ps; 319.5 ps
     - 36.7 ps; 321.0 ps
     - 48.3 ps; 308.9 ps
   * - static drop, sign-off worst rail; own VDD, VSS
     - 0.59%; 0.635%, 0.508%
     - 0.60%; 0.788%, 0.579%
     - 0.55%; 0.718%, 0.478%
   * - power at TT, sustained workload
     - 191.97 mW
     - 203.71 mW
     - 205.71 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 64.97 mW
     - 71.88 mW
     - 73.97 mW
   * - pair_rate_pct
     - 97.8
     - 97.8
     - 97.8

The logic draws 73.97 mW against the goal of 77.42 mW (release 1.2's energy
per cycle at the faster clock plus 10%), 5.1% more energy a cycle than release
1.2 and 2.9% more than release 2.0. The power tables of the activity monitor
(``make fast-power-table``) put 3.56 mW in the PV lanes' rescaled
accumulators, 40 registers in each of the 32 lanes that are clocked in every
cycle of a key. For 64 tiles the grade draws 13.17 W, of which 8.43 W in the
SRAMs (estimate). The SLVT share fell from 24.09% to 14.52%, since the repair
no longer swapped the deep paths that the measures shortened.

The frozen check also counts, against release 1.2's final layout, 22,129
cells added, 16,269 removed, 81,059 resized and 108,213 moved, which a layout
made again from synthesis is expected to show. In the mutant check control
mutant 99, a condition of ``partial_out``'s ``settled`` flag, survives. The
README gives the argument that it changes no output.

Port behaviour and latencies
----------------------------

No port rule changed. Every port showed in every cycle of the 12 bench runs
what release 2.0 shows, ``ID`` apart (``make port-trace`` in this run). The
ready outputs ``q_ready``, ``desc_ready`` and ``kv_ready`` come from
registers at their pins, and ``q_valid``, ``kv_valid`` and ``part_ready``
reach one register or a shallow cone. No latency moved: K read to p stays at
23 cycles, the V reads at 21 cycles after the K reads, and the fill to
partial latency at 545 to 548 cycles, which the contract and fill checks of
the bench confirm in every run. The testbench's only change is ``ID``
version 4.

Measures
--------

Each measure attacked lines of release 2.0's table with the bus switching and
was judged on its routed layout in the coupling cases and the interface
timing with the bus (*Speed grade*, Release 2.1).

.. list-table::
   :header-rows: 1

   * - measure
     - lines attacked (release 2.0, bus switching)
     - predicted
     - measured, release 2.1
   * - PV accumulate over two cycles
     - PV accumulate -24.1 ps, the quiet case's misses
     - the line above +20 ps
     - +19.7 ps; alone, every coupling case passed (sped up +8.4 ps)
   * - ready registers at the pins, shallow port inputs
     - ``desc_ready`` -29.5, ``q_ready`` -19.7, ``kv_ready`` -19.4,
       ``part_ready`` -18.9, ``q_valid`` -10.9, ``kv_valid`` -5.7 ps
     - 20 to 60 ps at each port
     - +89.7, +81.8, +62.2, +38.5, +56.1, +20.5 ps
   * - query norm, bound test and row distance restructured
     - query norm -25.0, scheduler -28.4 ps
     - 3 to 9 fewer levels
     - +28.7, +6.6 ps
   * - bias distance registered at the bias add, radix-4 interpolation
     - bias add -25.0, running max -7.7 ps
     - 6 fewer levels each
     - +34.1, +25.5 ps
   * - V write select copied per quarter beat
     - V write data -24.4 ps
     - fan-out 512 over 243 um to 128 over 90 um
     - +58.4 ps

Open
----

The README lists what stays open. Release 2.1's own items are the recoded
carry-save registers (proved equal by the project's equivalence run, and left
to the sign-off command's random runs), the surviving control mutant 99, two
corners of the fill and partial logic that the bench does not reach, and the
thin margins with the bus sped up (+3.8 ps) and at ``desc_valid`` (+7.8 ps
with the bus switching).

