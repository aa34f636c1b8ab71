Release 1.2
===========

Release 1.2 of the tile is commit 65c8183: release 1.1's sources with the
power patches of ``lp/`` (``lp/README.rst``), implemented again from synthesis
on release 1.1's outline, pins, SRAM places and lane bands. A clean clone of
it, with an empty build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 1.2 from synthesis to GDS and its hand-off views, built
release 1.0's layout and ECO 1 on it for the frozen check, ran the sign-off
command on ``signoff/attn_tile-lp.toml`` with the release bars, then the
project's own checks, the interface timing, the drop, the design rule deck
over every window of the layout and the manifest. The sign-off run ended in
SIGNOFF PASS (30 passed, record compared), every own check passed, and the
design rule run found markers of the stock rules alone. make exited 0 after
8,470 s (2 h 21 min), of which the sign-off run took 1 h 26 min and the design
rule run 38 min.

The first release candidate, commit e6caf3d, passed the same sign-off but
failed the design rule run over every window with 6 markers of
GATE.ACTIVE.S.4. Their cause, a kit cell, and the changes that followed are
below.

``routed_1_2.png`` is release 1.2's routed layout as the final stage drew it
(``build/attn_tile-lp/final.png``), scaled to 900 pixels wide.

Layout
------

The first layout of the patched sources missed setup at SS by 48.5 ps on one
path, from ``desc_valid`` to the enable of the descriptor queue's clock gate.
Placement had rebuilt the gate's enable logic as four cells behind the port,
and the clock tree stage then put a port buffer of the slowest flavour
(``BUFx4_ASAP7_75t_R``, 67 ps) in front of them and held it. The gate's clock
pin is 211 ps ahead of the mean register arrival that the port budget counts
from, and the gate needs 60 ps of setup. Neither the held buffer nor the gate
is within the repair's reach, so the release's own settings let both take a
faster cell after the tree where their path misses setup
(``PORT_BUFFER_FAST``, ``CLOCK_GATE_FAST``). With the port buffers alone the
path missed by 9.9 ps after routing. With the gates in SLVT too, the
layout of commit e6caf3d had four port buffers, the queue's gate and both
fill staging gates swapped, and it met setup by 27.4 ps and hold by 11.4 ps
on the flow's extraction. In the released layout the same settings swapped
four cells.

The CI floorplan check then found the 32 ``output_load`` registers of the
drain output gate without a scripted place. The slice placement put a
register that its column table does not name into a column that does not
exist, so it was left unplaced. The table now names ``output_load`` beside
the drain index, and an unnamed register goes to its unit's last column.

A whole sign-off run of that layout, with the release bars, passed every check
but the record, which had no rows for release 1.2 (29 passed, 1 h 17 min,
22 GB). The checks that give the recorded figures were then run again with
``--record``, and commit e6caf3d held those rows. Its release run is
described below.

Design rules over every window
------------------------------

The release run of commit e6caf3d found 6 markers of GATE.ACTIVE.S.4 in the
design rule run over every window, one in each of six logic windows. Each lies
inside one of the layout's six instances of ``AO211x2_ASAP7_75t_SL``, 0.09 um
from the cell's west or east edge, as the instances' orientation puts it, and
no other cell type carries one. The deck was then run on the kit's cells alone,
all 212 of each flavour placed apart in one layout. It gives GATE.ACTIVE.S.4
inside ``AO211x2`` in all three flavours and in no other cell. The other rules
that it reports for a lone cell are stock rules, or widths at the edge of a
cell with no neighbour (FIN.W.2, NSELECT.W.1, PSELECT.W.1, WELL.W.1), or lie
in cells that the flow never places (V1.S.4 in ``DFFHQN`` and ``DFFHQx4``,
LIG.SDT.S.8 in ``DFFASRHQNx1``). Releases 1.0 and 1.1 hold no ``AO211x2``.
Synthesis of the release 1.2 sources chose seven, all LVT, and the
layout's repair took six of them to SLVT.

Release 1.2 therefore keeps ``AO211x2`` out of synthesis and of every layout
stage (``LP_DONT_USE`` in ``mk/lp.mk``). Releases 1.0 and 1.1 keep their
lists, so their layouts stay as released.

The new layout met setup and hold on the flow's extraction (+16.4 ps at SS,
+11.5 ps at FF, functional mode), but the coupling check's speedup case failed.
That case takes early arrivals with the chip's bus switching with each net,
its couplings at zero. Setup missed by 9.9 ps on seven endpoints, all in the
PV accumulators of lane 19, whose capture clock arrived 50 ps before the
launch clock's late arrival on the switching bus. Hold missed by 2.4 ps from
``kv_data[88]`` into the fill staging. The previous layout had passed that
case by 2.3 ps of setup and 9.3 ps of hold, so its margin there was luck of
placement. The routed repair of release 1.2 now reads the speedup case's
parasitics for early arrivals and the switching case's for late ones
(``REPAIR_BUS_SPEEDUP``), in both rounds of setup repair and in the last
repair of setup and hold. Every case then passed.

.. code-block:: text

   coupling: switching: setup at slow: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: speedup: setup at slow: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +11.4 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +1.9 ps, 0 endpoints below zero: PASS

The checks that give the recorded figures were run again with ``--record`` on
the released layout (``signoff run signoff/attn_tile-lp.toml --only
size,bench,placement,routing,power,slack,constrained,exceptions,goals,record
--record -j 4``, 1 h 12 min), and commit 65c8183 holds those rows. That run
ends in SIGNOFF FAIL only because its goals include the drop, which it did not
measure. The layout is repeatable: the release run's clean clone wrote the
same final DEF as the working build, byte for byte.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-lp (block, asap7)
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   PASS size 2 of 2 items passed, 68 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 127 s
   PASS structure 7 of 7 items passed, 139 s
   PASS grid 7 of 7 items passed, 196 s
   PASS design 14 of 14 items passed, 210 s
   PASS bench 15 of 15 items passed, 225 s
   PASS crossings 2 of 2 items passed, 328 s
   PASS coverage 3 of 3 items passed, 367 s
   PASS equiv 6 of 6 items passed, 551 s
   PASS frozen 3 of 3 items passed, 572 s
   PASS lvs 7 of 7 items passed, 784 s
   PASS electrical 13 of 13 items passed, 993 s
   PASS parasitics 3 of 3 items passed, 997 s
   PASS slack 36 of 36 items passed, 1006 s
   PASS corners 11 of 11 items passed, 1006 s
   PASS rtl 6 of 6 items passed, 1247 s
   PASS power 3 of 3 items passed, 1433 s
   PASS macros 11 of 11 items passed, 1603 s
   PASS ir 2 of 2 items passed, 1850 s
   PASS gatesim 24 of 24 items passed, 3081 s
   PASS routing 6 of 6 items passed, 3923 s
   PASS exceptions 3 of 3 items passed, 4611 s
   PASS constrained 19 of 19 items passed, 4613 s
   PASS clocks 13 of 13 items passed, 4613 s
   PASS sdc 20 of 20 items passed, 4614 s
   PASS drc 3 of 3 items passed, 5008 s
   PASS mutants 2 of 2 items passed, 5157 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 6 of 6 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 16 of 16 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.1427e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=21249 wire_length_um=1.3e+06 power_mw=191.97 period_ns=0.833 setup_slack_ns=0.021948 hold_slack_ns=0.004981 timed_endpoints=1.2129e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=64.975
   SIGNOFF PASS attn_tile-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   goals: bench_pair_rate_pct: 97.8 (at least 96)
   goals: die_area_um2: 65980 (at most 65980)
   goals: logic_power_mw: 64.975 (at most 71.37)
   goals: power_mw: 191.97 (at most 206.3)
   goals: synth_cells: 1.1427e+05 (at most 1.1867e+05)
   goals: ir_drop_pct: 0.58743 (at most 1)
   frozen: pins: 0 changes
   frozen: pin_order: 0 changes
   frozen: outline: 0 changes

The frozen check also counts, against release 1.1's final layout, 24,166
cells added, 16,616 removed, 72,456 resized and 100,248 moved, and 146,685
nets rerouted. These are expected of a layout made again from synthesis, and
the configuration holds only the outline, the pins and their order.

In the mutant check 30 of 30 mutants were caught and 18 of 20 control
mutants. Control mutants 105 and 106 survive, the same two changes that
survive release 1.1's draw (``tb/README.rst``). The sign-off drc check ran its
default draw of 141 windows with no violation and 146,737 markers in stock
rules. The record check compared the run's main figures with the release 1.2
rows of ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 16.02% against at most 25%
   scan: 32 chains, 1156 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5497.4 ps at u_partial.queue_entry[2][49]$_DFFE_PP_/SE
   scan_enable: fast hold: worst slack +51.2 ps at u_reduce.group_sum[1][35]$_DFF_P_/SE
   clock: clk registers: 28662 pins, insertion delay min 295.4 mean 319.5 max 340.0 ps, skew 44.7 ps
   coupling: quiet: setup at slow: worst slack +14.8 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +10.5 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +11.4 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +1.9 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   VIEWS PASS
   ir: VDD worst drop 4.448 mV, 0.635% of 0.700 V, at sram_clock_root_west (183.1140, 45.0900) of 528082 pins
   ir: VSS worst drop 3.554 mV, 0.508% of 0.700 V, at sram_clock_root_west (183.1140, 45.3600) of 528082 pins
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   all                 508811  703  382488  126323
   run time 2290 s
   DRC FULL PASS

The XPROP, SCAN, SCAN ENABLE and CLOCK checks and the 12 contract runs of
the patched bench passed as well. The interface timing is in the README's
target table and the integration notes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (its release run)
     - release 1.2 (this run)
   * - setup WNS, func, SS and FF
     - +19.4 ps, +185.7 ps
     - +21.9 ps, +187.6 ps
   * - setup WNS, shift, SS and FF
     - +5,230 ps, +5,614 ps
     - +5,443 ps, +5,706 ps
   * - hold WNS at FF, func and shift
     - +11.4 ps, +11.4 ps
     - +13.0 ps, +5.0 ps
   * - hold WNS at SS, func
     - +34.1 ps
     - +35.9 ps
   * - cells synthesized and placed (sign-off size and placement)
     - 107,883, 125,326
     - 114,272, 132,876
   * - SLVT share
     - 11.22%
     - 16.02%
   * - scan chains
     - 32, chain 0 with 927 flops
     - 32, 899 or 900 flops
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,476.7 ps, +46.4 ps on 28,856 SE pins
     - +5,497.4 ps, +51.2 ps on 29,080 SE pins
   * - clock skew at the registers, own and sign-off
     - 39.5 ps, 41.5 ps
     - 44.7 ps, 41.6 ps
   * - static drop, sign-off worst rail; own VDD, VSS
     - 0.46%; 0.406%, 0.547%
     - 0.59%; 0.635%, 0.508%
   * - power at TT, sustained workload
     - 206.31 mW
     - 191.97 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 79.31 mW
     - 64.97 mW
   * - bus coupling, setup quiet and switching, hold
     - +11.9 ps, +5.4 ps, +11.7 ps
     - +14.8 ps, +10.5 ps, +11.4 ps (shift +1.9 ps)
   * - mutants, control mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - pair_rate_pct
     - 97.8
     - 97.8

The worst setup path at SS runs from ``q_valid`` to the query buffer's write
data register, and the worst hold path at FF, in shift mode, from
``s_axi_awaddr[8]`` to the AXI address register. The SLVT share rose from
11.22% to 16.02% in the new synthesis and repair, within the limit of 25%;
the causes were not traced further. The worst drop on both rails lies beside
the west SRAM clock root and stays within the tile's 1.0%.

Power
-----

The power goal of the configuration is the logic power, ``power_mw -
macro_power_mw``, at most 71.37 mW, 10% under release 1.1's 79.31 mW in its
release run (206.31 mW less 127.00 mW of SRAMs). Total power may not exceed
206.30 mW.

.. list-table:: Power by class, sign-off power check (mW)
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - change
   * - clock tree buffers and clock gates
     - 12.93
     - 10.45
     - -2.48
   * - register clock pins
     - 24.71
     - 18.37
     - -6.34
   * - register data
     - 14.43
     - 8.93
     - -5.50
   * - combinational logic
     - 24.26
     - 23.27
     - -0.99
   * - hold and repair buffers
     - 2.78
     - 3.69
     - +0.91
   * - leakage
     - 2.40
     - 2.45
     - +0.05
   * - SRAM clock pins, access and allowance (estimate)
     - 124.81
     - 124.81
     - 0.00
   * - total
     - 206.31
     - 191.97
     - -14.34

.. list-table:: Power by unit, sign-off power check (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
     - change
   * - PV lanes (32)
     - 37.19
     - 25.26
     - -11.93
   * - QK lanes (32)
     - 16.18
     - 16.17
     - -0.01
   * - score reduction
     - 3.22
     - 3.21
     - -0.01
   * - softmax unit
     - 2.39
     - 2.37
     - -0.02
   * - scheduler
     - 2.46
     - 2.49
     - +0.03
   * - partial output
     - 1.79
     - 1.78
     - -0.01
   * - query buffer
     - 1.59
     - 1.59
     - 0.00
   * - KV buffer logic
     - 1.45
     - 1.43
     - -0.02
   * - registers (AXI) and top
     - 0.11
     - 0.11
     - 0.00
   * - clock tree
     - 12.94
     - 10.57
     - -2.37
   * - SRAMs (estimate)
     - 127.00
     - 127.00
     - 0.00

The tables split sign-off's instance power of the layout (the record run of
the same layout, whose final DEF is the release run's) with ``make
power-table``. The leakage rows of the class table include the SRAMs'
2.19 mW, which the SRAM row of the unit table holds. The measures, their
predicted and measured gains and the activity behind them are in
``power.rst``.

Hand-off views of release 1.2
-----------------------------

``make manifest`` wrote ``build/attn_tile-lp/handoff/manifest.rst`` in the
release run:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``7_final.gds``
     - 247221418
     - ``e2b0f2a5a58931e843b4ce3e81fc81b49c287fbc98334b3d05e5425f4de93447``
   * - ``7_final.def``
     - 230744204
     - ``9fabd3c3813ecf106dc96156a646c6871bce137069b5b74d7d4c26c8b845af7d``
   * - ``attn_tile.lef``
     - 5199497
     - ``9ccbf753b22184fa6cd47b0becb7de5c92511d462ff3d6667dfa3976e7e1af7f``
   * - ``attn_tile_ss.lib``
     - 3756414
     - ``d72bbb40c1bba191ac4f5993ba7edc63c28f586d4d442e5ec9527972469cfcee``
   * - ``attn_tile_ff.lib``
     - 3648940
     - ``80edcb2f7deb0780187a4da5df992c2faae76189b311621d6cdeefc5322f9597``
   * - ``attn_tile.v``
     - 32944439
     - ``b778f9f246410a9717d897fcf27584ac32a1a3e7b3f39b48123af0bb3be2135b``
   * - ``attn_tile.spef``
     - 215543012
     - ``77c6ab19138c16083a900be724b2b5e853bb016fe37ea47dac911a973fcaecc1``
   * - ``attn_tile.sdc``
     - 471988
     - ``b804ad18ba0cf14d4e4f337b428395ca9866bb65d9e923c74fdad0ad2b1da62d``
   * - ``attn_tile_shift.sdc``
     - 597520
     - ``cee1ab502004bca74d975efdf308a76a8653e7c0a673e3e18c19c0ef3267d925``
   * - ``attn_tile_views.sdc``
     - 2936
     - ``81b3a1c2324210a4a5dc0343632bf6c85a6d991a735c90f37c39cf7a7c6b15ce``
   * - ``runs/signoff.csv``
     - 1367
     - ``2f7d7e9e99b715a051e0d1b9ec9a503e3b214d6a55f2ecd88b32a6335f99c4be``
   * - ``build/signoff/attn_tile-lp/report.json``
     - 58256
     - ``7ff75af8fe3023b0b3fcb251aa49bdebc831d830f8386a348334a2c3359bae86``

Not checked
-----------

* The 18 extra bench runs of ECO 1's configuration are not in release 1.2's
  configuration and were not run on release 1.2.
* The scan capture cycle is not timed, because no capture clock is specified.
* The SRAMs have typical-only Liberty views, so their paths, their power and
  the static drop are estimates.
* The kit has no LVS deck. Sign-off traced the metal to the cells' pins and
  extracted no device.
* Timing with the chip's bus is the project's own run, with every coupling
  counted as ground at zero, one or two times.
* The kit's cells were run through the design rule deck alone and in the
  layout, not in every neighbourhood that a layout can give them.
* The ``PERF_SKIPS`` proof (``make check-perf-skips``) runs in CI on release
  1.2's sources and is not part of ``make signoff``.
