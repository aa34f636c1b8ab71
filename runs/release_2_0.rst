Release 2.0
===========

Release 2.0 is the tile's 1.3 GHz grade, commit 10ce81e: release 1.2's
sources with the patches of ``fast/`` (``ID`` version 3 and the grade's
clock in the design description, ``fast/README.rst``), implemented again from
synthesis under the grade's constraints on release 1.2's outline, pins, SRAM
places and lane bands. A clean clone of it, with an empty build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 2.0 from synthesis to GDS and its hand-off views, built
release 1.2's layout for the frozen check, ran the sign-off command on
``signoff/attn_tile-fast.toml`` with the release bars, then the project's own
checks, the interface timing, the drop, the design rule deck over every
window of the layout and the manifest. The sign-off run ended in SIGNOFF PASS (30
passed, record compared, goals 5 of 5, frozen 0 changes), and among the own
checks the coupling check failed on its three setup cases, which
``signoff/pending`` lists. The design rule run over all 703 windows found 505,939 markers, all in stock rules (DRC FULL PASS), and make exited 2, on the coupling check alone, after 7,903 s (2 h 12 min) for make signoff, the build stages before it taking 18 min more.

The clone built its stages at commit fd789db, while the record rows were
still being written, and commit 10ce81e, which adds those rows to
``runs/signoff.csv`` and nothing else, was pulled in before ``make signoff``.
Every stage is redone only when its inputs' content changes, so make rebuilt
nothing, and the final DEF equals the working build's byte for byte (SHA-256
b883f614). Release 1.2's layout, rebuilt in the same clone, equals its
release run's (9fabd3c3).

The grade is not signed off. Its layout meets 0.769 ns on the tile's own
wires at sign-off, but misses setup in the project's bus coupling cases and at
four port interfaces with the bus switching. Three layout measures, each
against a cause that the timing tables name, missed those cases
(``runs/speed_grade.rst``), and each miss stands in ``signoff/pending`` with
its figure. Release 1.2 stays the signed-off hand-off.

``routed_2_0.png`` is release 2.0's routed layout as the final stage drew it
(``build/attn_tile-fast/final.png``), scaled to 900 pixels wide.

Where the time went and the measures
------------------------------------

Release 1.2's layout timed at 0.769 ns missed setup by 41.0 ps at 753
endpoints and met 810 ps, every failing path short and deep: the bound test,
the lane sum, the query norm, the multiply by log2(e), the PV accumulate, the
significand and PV products, the ``q_`` input and the ceiling
(``runs/speed_grade.rst``). The measures, each judged on the routed layout:

.. list-table::
   :header-rows: 1

   * - measure
     - lines attacked
     - predicted
     - measured
   * - synthesis and repair to 0.769 ns (released)
     - every failing line, -41.0 to -4.0 ps
     - each line to 0 to +7 ps (synthesis's estimate)
     - every line met on the tile's wires, worst +3.4 ps (sign-off
       +10.8 ps); the bus cases -9.2 (quiet), -29.5 (switching) and
       -28.5 ps (sped up)
   * - sizing priced higher, more repair rounds
     - the switching case's scheduler and port rows, weak drivers of nets
       that the bus loads
     - the switching case within about 10 ps of the tile
     - switching TNS -1,532 to -328 ps, worst -29.4 ps; the tile -4.3 ps;
       not adopted
   * - long nets off M7
     - the coupling of 7,171 nets beside a bus track
     - the switching case within about 10 ps of the tile
     - switching -46.0 ps, or -33.5 ps with more repair rounds; not adopted

The grade's layout is the first measure's. It meets 0.769 ns on the tile's
own wires and misses with the chip's bus beside it, where the quiet case
meets 786 ps and the switching and sped-up cases 799 ps.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-fast (block, asap7); logs in /var/cache/llanidloes/release14_build/signoff/attn_tile-fast
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 3 of 3 items passed, 0 s
   PASS size 2 of 2 items passed, 65 s
   N/A antenna the kit has no antenna rules
   PASS structure 7 of 7 items passed, 142 s
   PASS placement 4 of 4 items passed, 144 s
   PASS grid 7 of 7 items passed, 194 s
   PASS design 14 of 14 items passed, 198 s
   PASS crossings 2 of 2 items passed, 275 s
   PASS coverage 3 of 3 items passed, 302 s
   PASS frozen 3 of 3 items passed, 476 s
   PASS equiv 6 of 6 items passed, 548 s
   PASS lvs 7 of 7 items passed, 694 s
   PASS bench 15 of 15 items passed, 831 s
   PASS macros 11 of 11 items passed, 1034 s
   PASS electrical 13 of 13 items passed, 1145 s
   PASS parasitics 3 of 3 items passed, 1147 s
   PASS slack 36 of 36 items passed, 1156 s
   PASS corners 11 of 11 items passed, 1156 s
   PASS rtl 6 of 6 items passed, 1314 s
   PASS power 3 of 3 items passed, 1906 s
   PASS ir 2 of 2 items passed, 2695 s
   PASS gatesim 24 of 24 items passed, 3395 s
   PASS routing 6 of 6 items passed, 3661 s
   PASS exceptions 3 of 3 items passed, 5158 s
   PASS constrained 19 of 19 items passed, 5159 s
   PASS clocks 13 of 13 items passed, 5160 s
   PASS sdc 20 of 20 items passed, 5162 s
   PASS drc 3 of 3 items passed, 5197 s
   PASS mutants 2 of 2 items passed, 5350 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 5 of 5 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 16 of 16 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.2062e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=21707 wire_length_um=1.3194e+06 power_mw=203.71 period_ns=0.769 setup_slack_ns=0.010818 hold_slack_ns=0.009825 timed_endpoints=1.2129e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=71.881
   SIGNOFF PASS attn_tile-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   goals: bench_pair_rate_pct: 97.8 (at least 96)
   goals: die_area_um2: 65980 (at most 65980)
   goals: logic_power_mw: 71.881 (at most 77.42)
   goals: synth_cells: 1.2062e+05 (at most 1.257e+05)
   goals: ir_drop_pct: 0.60386 (at most 1)
   frozen: pins: 0 changes
   frozen: pin_order: 0 changes
   frozen: outline: 0 changes

The frozen check also counts, against release 1.2's final layout, 22,842
cells added, 18,213 removed, 76,674 resized and 94,072 moved, which a layout
made again from synthesis is expected to show; the configuration holds only
the outline, the pins and their order. In the mutant check 30 of 30 mutants
were caught and 18 of 20 control mutants, the same two survivors as in
release 1.2's draw. The record check compared the run's figures with the
release 2.0 rows of ``runs/signoff.csv``, which a run of the figure-giving
checks with ``--record`` on the same layout wrote. That run's constraint
audit first timed out after 60 minutes on a shared machine, so the grade's
configuration gives every tool twice the default time. In this run the
constraint checks ended 5,158 s into the sign-off run.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 24.09% against at most 25%
   scan: 32 chains, 1156 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5476.6 ps at u_sched.queue_block[15][8]$_DFFE_PP_/SE
   scan_enable: fast hold: worst slack +44.5 ps at g_slice[19].u_qk.product[9]$_DFF_P_/SE
   clock: clk registers: 28662 pins, insertion delay min 298.5 mean 321.0 max 335.2 ps, skew 36.7 ps
   contracts: 12 of 12 runs passed
   coupling: tile: setup at slow: worst slack +3.2 ps, 0 endpoints below zero: PASS
   coupling: tile: hold at fast: worst slack +11.9 ps, 0 endpoints below zero: PASS
   coupling: quiet: setup at slow: worst slack -9.2 ps, 2 endpoints below zero: FAIL
   coupling: quiet: hold at fast: worst slack +11.9 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack -29.5 ps, 184 endpoints below zero: FAIL
   coupling: switching: hold at fast: worst slack +11.6 ps, 0 endpoints below zero: PASS
   coupling: speedup: setup at slow: worst slack -28.5 ps, 260 endpoints below zero: FAIL
   coupling: speedup: hold at fast: worst slack +10.7 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: setup at slow: worst slack +5416.0 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +10.7 ps, 0 endpoints below zero: PASS
   COUPLING FAIL
   VIEWS PASS
   ir: VDD worst drop 5.514 mV, 0.788% of 0.700 V, at sram_clock_root_west (180.5760, 29.9700) of 518114 pins
   ir: VSS worst drop 4.052 mV, 0.579% of 0.700 V, at sram_clock_leaf_16 (33.4800, 83.7000) of 518114 pins
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   all                 505939  703  380173  125766
   run time 2219 s
   DRC FULL PASS

The XPROP, SCAN, SCAN ENABLE, CLOCK and CELLS checks passed as well. The coupling
check fails on its three setup cases, which ``signoff/pending`` lists with
the interface timing on the switching bus, and every hold case passes. The
interface timing is in the README's target table and the integration notes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 0.833 ns (its release run)
     - release 2.0, 0.769 ns (this run)
   * - setup WNS, func, SS and FF
     - +21.9 ps, +187.6 ps
     - +10.8 ps, +143.1 ps
   * - setup WNS, shift, SS and FF
     - +5,443 ps, +5,706 ps
     - +5,430 ps, +5,707 ps
   * - hold WNS at FF, func and shift
     - +13.0 ps, +5.0 ps
     - +9.8 ps, +9.8 ps
   * - hold WNS at SS, func
     - +35.9 ps
     - +31.0 ps
   * - shortest period met, port budgets scaled
     - 810 ps, its layout under the grade's port shares
     - 769 ps on the tile's wires, 786 ps with the bus quiet, 799 ps with it
       switching
   * - cells synthesized and placed (sign-off size and placement)
     - 114,272, 132,876
     - 120,622, 137,505
   * - SLVT share
     - 16.02%
     - 24.09%
   * - placed utilization, routed
     - 70.08%
     - 70.78%
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,497.4 ps, +51.2 ps on 29,080 SE pins
     - +5,476.6 ps, +44.5 ps on 29,080 SE pins
   * - clock skew at the registers, own; mean insertion
     - 44.7 ps; 319.5 ps
     - 36.7 ps; 321.0 ps
   * - static drop, own VDD, VSS
     - 0.635%, 0.508%
     - 0.788%, 0.579%
   * - power at TT, sustained workload
     - 191.97 mW
     - 203.71 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 64.97 mW
     - 71.88 mW
   * - flow's own power estimate, total and logic
     - 193.11 mW, 66.02 mW
     - 204.96 mW, 73.04 mW
   * - bus coupling, setup quiet, switching, sped up
     - +14.8 ps, +10.5 ps, +10.5 ps
     - -9.2 ps, -29.5 ps, -28.5 ps
   * - bus coupling, hold func and shift
     - +11.4 ps, +1.9 ps
     - +10.7 ps, +10.7 ps
   * - pair_rate_pct
     - 97.8
     - 97.8


Power
-----

The goal on logic power, ``power_mw - macro_power_mw``, is at most 77.42 mW:
release 1.2's 64.975 mW times 0.833 / 0.769 for the faster clock, which keeps
its energy per cycle, times 1.10 for the allowance. Release 2.0's logic draws
71.88 mW on the sustained workload at 0.769 ns, 2.1% more energy a cycle than
release 1.2's. The classes below come from ``make fast-power-table`` on the
sign-off power check's instance table, and release 1.2's from its record.

.. list-table:: Power by class, sign-off power check (mW)
   :header-rows: 1

   * - class
     - release 1.2, 0.833 ns
     - release 2.0, 0.769 ns
     - change
   * - clock tree buffers and clock gates
     - 10.45
     - 11.76
     - +1.31
   * - register clock pins
     - 18.37
     - 19.91
     - +1.54
   * - register data
     - 8.93
     - 9.66
     - +0.73
   * - combinational logic
     - 23.27
     - 26.00
     - +2.73
   * - hold and repair buffers
     - 3.69
     - 4.17
     - +0.48
   * - leakage
     - 2.45
     - 2.58
     - +0.13
   * - SRAM clock pins, access and allowance (estimate)
     - 124.81
     - 129.64
     - +4.83
   * - total
     - 191.97
     - 203.71
     - +11.74

The clock-driven classes grow by about the ratio of the clocks, 8.3%. The
combinational logic grows by 11.7%, the faster cells and the 5.6% more
synthesized cells on top of the clock. For 64 tiles the grade draws 13.04 W,
of which 8.44 W in the SRAMs (estimate).

Cells and SLVT share
--------------------

The SLVT share rose from 11.22% in release 1.1 to 16.02% in release 1.2, and
to 24.09% in release 2.0. ``make cell-sources`` counts the cells of the
routed netlists of releases 1.2 and 2.0 by where they come from and by unit,
with the SLVT cells among them. Synthesis maps to RVT and LVT alone, so every
SLVT cell is one that the layout swapped or added. A cell with a flat name is
counted with the unit of the nearest register in its fanout.

Cells by source
~~~~~~~~~~~~~~~

=============================  =========  ========  =========  ========
source                         cells 1.2  SLVT 1.2  cells 2.0  SLVT 2.0
=============================  =========  ========  =========  ========
synthesis                      112305     15420     118162     26354
hold repair                    4973       33        4077       12
setup repair                   12847      5794      12381      6729
electrical repair              19         7         19         4
tie cells split per load       91         0         91         0
clock tree                     1463       24        1576       24
port buffers                   1178       3         1199       6
total                          132876     21281     137505     33129
SRAM macros, not in the total  17         -         17         -
=============================  =========  ========  =========  ========

Masters changed by the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  =========  ========  =========  ========
cells                                cells 1.2  SLVT 1.2  cells 2.0  SLVT 2.0
===================================  =========  ========  =========  ========
synthesized cells on another master  56845      15420     66768      26354
of these, to the scan flop           28788      0         28788      0
of these, to another flavour only    24879      13551     33870      23807
of these, to another size            3165       1869      4051       2547
of these, to another family          13         0         59         0
port buffer and clock gate settings  4          4         9          9
of these, port buffers               3          3         6          6
of these, clock gates                1          1         3          3
synthesized cells taken out          1967       -         2460       -
===================================  =========  ========  =========  ========

Cells by unit
~~~~~~~~~~~~~

============  =========  ========  =========  ========
unit          cells 1.2  SLVT 1.2  cells 2.0  SLVT 2.0
============  =========  ========  =========  ========
qk_lane       25269      2269      27680      4728
pv_lane       60573      14680     63408      21733
score_reduce  4798       220       4861       495
softmax_unit  5842       616       5796       1003
kv_buffer     7991       638       7345       795
q_buffer      7131       681       7021       985
tile_sched    12243      1034      12377      2323
partial_out   6239       976       6144       924
axil_regs     834        71        802        56
tile top      21         3         26         3
ports         472        69        469        60
clock tree    1463       24        1576       24
no load       0          0         0          0
total         132876     21281     137505     33129
============  =========  ========  =========  ========

The rise is the repair's. In release 1.2, 15,420 synthesized cells were
swapped to SLVT and 5,794 of the setup repair's cells are SLVT, which with the
rest give 21,281 of 132,876 cells. In release 2.0, which synthesis and the
repair worked to 0.769 ns, 26,354 synthesized cells were swapped to SLVT and
6,729 repair cells are SLVT, 33,129 of 137,505 cells. Two thirds of the SLVT
cells sit in the PV lanes, whose accumulate loop is the longest internal path
that a clock offset can't help. Synthesis gave 120,639 cells for the grade
against 114,272 for release 1.2 (5.6% more, faster structures for the shorter
clock), and the layout added 4,077 hold buffers (4,973), 12,381 setup repair
cells (12,847) and 1,576 clock tree buffers (1,463). The port buffer and clock
gate settings swapped six port buffers and three clock gates to SLVT, against
three and one in release 1.2.

Thin hold margins of release 1.2
--------------------------------

Release 1.2's thinnest hold margins were shift-mode hold at FF, +5.0 ps from
``s_axi_awaddr[8]`` to the AXI address register, and the coupling check's
speedup_shift case, +1.9 ps on the same kind of path. In release 2.0 the
worst shift-mode hold at FF at sign-off is +9.8 ps, from the fill staging
register ``u_kv_buffer.g_stage[0].stage_data[75]`` to the write data of a V
macro (an SRAM pin, so an estimate), the same path as in functional mode, and
the speedup_shift case's worst hold is +10.7 ps from ``s_axi_awaddr[8]`` to
``u_regs.margin[11]``. Both are repaired to the flow's hold margin, as in
release 1.2, and the new layout leaves more of it.

