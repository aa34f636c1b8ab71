Release 1.2
===========

Release 1.2 of the tile is commit e6caf3d: release 1.1's sources with the
power patches of ``lp/`` (``lp/README.rst``), implemented again from synthesis
on release 1.1's outline, pins, SRAM places and lane bands. A clean clone of
it, with an empty build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which built release 1.2 from synthesis to GDS and its hand-off views, built
release 1.0's layout and ECO 1 on it for the frozen check, ran the sign-off
command on ``signoff/attn_tile-lp.toml`` with the release bars, then the
project's own checks, the interface timing, the drop, the design rule deck
over every window of the layout and the manifest. The sign-off run ended in SIGNOFF PASS (30 passed, record
compared), and every own check passed, but the project's design rule run over
all 703 windows failed: 6 markers of GATE.ACTIVE.S.4, which is not in the
stock rule list, one each in windows x13y3, x28y4, x33y5, x6y4, x8y5 and x9y5
of the logic area. make therefore stopped with an error after 132 minutes,
before the manifest. The cause has not been traced yet, so release 1.2 is not
released, and release 1.1 stays the hand-off.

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
released layout has four port buffers, the queue's gate and both fill staging
gates swapped, and it met setup by 27.4 ps and hold by 11.4 ps on the flow's
extraction.

The CI floorplan check then found the 32 ``output_load`` registers of the
drain output gate without a scripted place. The slice placement put a
register that its column table does not name into a column that does not
exist, so it was left unplaced. The table now names ``output_load`` beside
the drain index, and an unnamed register goes to its unit's last column.

A whole sign-off run of that layout, with the release bars, passed every check
but the record, which had no rows for release 1.2 (29 passed, 1 h 17 min,
22 GB). The checks that give the recorded figures were then run again with
``--record``, and the release commit holds those rows. The layout is
repeatable: a second build of the same sources in another folder wrote the
same final DEF, byte for byte.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile-lp (block, asap7)
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   PASS size 2 of 2 items passed, 52 s
   N/A antenna the kit has no antenna rules
   PASS structure 7 of 7 items passed, 91 s
   PASS placement 4 of 4 items passed, 193 s
   PASS grid 7 of 7 items passed, 194 s
   PASS design 14 of 14 items passed, 212 s
   PASS crossings 2 of 2 items passed, 243 s
   PASS coverage 3 of 3 items passed, 463 s
   PASS bench 15 of 15 items passed, 506 s
   PASS equiv 6 of 6 items passed, 510 s
   PASS frozen 3 of 3 items passed, 518 s
   PASS lvs 7 of 7 items passed, 836 s
   PASS macros 11 of 11 items passed, 952 s
   PASS parasitics 3 of 3 items passed, 1036 s
   PASS electrical 13 of 13 items passed, 1036 s
   PASS slack 36 of 36 items passed, 1047 s
   PASS corners 11 of 11 items passed, 1047 s
   PASS rtl 6 of 6 items passed, 1288 s
   PASS power 3 of 3 items passed, 1661 s
   PASS ir 2 of 2 items passed, 2337 s
   PASS routing 6 of 6 items passed, 3492 s
   PASS gatesim 24 of 24 items passed, 3628 s
   PASS exceptions 3 of 3 items passed, 3816 s
   PASS constrained 19 of 19 items passed, 3817 s
   PASS clocks 13 of 13 items passed, 3817 s
   PASS sdc 20 of 20 items passed, 3818 s
   PASS drc 3 of 3 items passed, 4630 s
   PASS mutants 2 of 2 items passed, 4769 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 5 of 5 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 16 of 16 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.1516e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=21202 wire_length_um=1.3041e+06 power_mw=192.85 period_ns=0.833 setup_slack_ns=0.035414 hold_slack_ns=0.009301 timed_endpoints=1.2129e+05 exceptions=2 excepted_endpoints=0 logic_power_mw=65.851
   SIGNOFF PASS attn_tile-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   goals: bench_pair_rate_pct: 97.8 (at least 96)
   goals: die_area_um2: 65980 (at most 65980)
   goals: logic_power_mw: 65.851 (at most 71.37)
   goals: power_mw: 192.85 (at most 206.3)
   goals: ir_drop_pct: 0.56943 (at most 1)
   frozen: pins: 0 changes
   frozen: pin_order: 0 changes
   frozen: outline: 0 changes

In the mutant check 30 of 30 mutants were caught and 18 of 20 control
mutants. Control mutants 105 and 106 survive, the same two changes that
survive release 1.1's draw (``tb/README.rst``). The sign-off drc check ran its
default draw of 141 windows with no violation and 144,890 markers in stock
rules. The configuration's goals were checked on the run's figures, and the
record check compared the run's main figures with the release 1.2 rows of
``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 16.78% against at most 25%
   scan: 32 chains, 1156 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5492.8 ps at u_ctl_gate.u_cell/SE
   scan_enable: fast hold: worst slack +43.8 ps at g_slice[15].u_qk.stage_rank[2][1]$_DFF_P_/SE
   clock: clk registers: 28662 pins, insertion delay min 293.4 mean 314.7 max 330.2 ps, skew 36.8 ps
   coupling: quiet: setup at slow: worst slack +23.6 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +4.4 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   VIEWS PASS
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   GATE.ACTIVE.S.4  no  6  6  6  0
   all                 504262  703  378079  126183
   drc-full: FAIL: GATE.ACTIVE.S.4 is not a stock rule, 6 markers
   DRC FULL FAIL

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (its release run)
     - release 1.2 (this run)
   * - setup WNS, func, SS and FF
     - +19.4 ps, +185.7 ps
     - +35.4 ps, +188.3 ps
   * - setup WNS, shift, SS and FF
     - +5,230 ps, +5,614 ps
     - +5,443 ps, +5,712 ps
   * - hold WNS at FF, func and shift
     - +11.4 ps, +11.4 ps
     - +11.9 ps, +9.3 ps
   * - hold WNS at SS, func
     - +34.1 ps
     - +32.2 ps
   * - cells synthesized and placed (sign-off size and placement)
     - 107,883, 125,326
     - 115,160, 132,122
   * - SLVT share
     - 11.22%
     - 16.78%
   * - scan chains
     - 32, chain 0 with 927 flops
     - 32, 899 or 900 flops
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,476.7 ps, +46.4 ps on 28,856 SE pins
     - +5,492.8 ps, +43.8 ps on 29,080 SE pins
   * - clock skew at the registers, own and sign-off
     - 39.5 ps, 41.5 ps
     - 36.8 ps, 28.8 ps
   * - static drop, sign-off worst rail; own VDD, VSS
     - 0.46%; 0.406%, 0.547%
     - 0.57%; 0.707%, 0.512%
   * - power at TT, sustained workload
     - 206.31 mW
     - 192.85 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 79.31 mW
     - 65.85 mW
   * - bus coupling, setup quiet and switching, hold
     - +11.9 ps, +5.4 ps, +11.7 ps
     - +23.6 ps, +4.4 ps, +9.3 ps
   * - mutants, control mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - pair_rate_pct
     - 97.8
     - 97.8

The SLVT share rose from 11.22% to 16.78% in the new synthesis and repair,
within the limit of 25%; the causes were not traced further. The worst drop
on VDD lies beside the west SRAM clock root and stays within the tile's
1.0%.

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
     - 11.16
     - -1.77
   * - register clock pins
     - 24.71
     - 18.37
     - -6.34
   * - register data
     - 14.43
     - 8.91
     - -5.52
   * - combinational logic
     - 24.26
     - 23.75
     - -0.51
   * - hold and repair buffers
     - 2.78
     - 3.40
     - +0.62
   * - leakage
     - 2.40
     - 2.46
     - +0.06
   * - SRAM clock pins, access and allowance (estimate)
     - 124.81
     - 124.81
     - 0.00
   * - total
     - 206.31
     - 192.85
     - -13.46

.. list-table:: Power by unit, sign-off power check (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
     - change
   * - PV lanes (32)
     - 37.19
     - 25.40
     - -11.79
   * - QK lanes (32)
     - 16.18
     - 16.22
     - +0.04
   * - score reduction
     - 3.22
     - 3.23
     - +0.01
   * - softmax unit
     - 2.39
     - 2.34
     - -0.05
   * - scheduler
     - 2.46
     - 2.51
     - +0.05
   * - partial output
     - 1.79
     - 1.78
     - -0.01
   * - query buffer
     - 1.59
     - 1.58
     - -0.01
   * - KV buffer logic
     - 1.45
     - 1.41
     - -0.04
   * - registers (AXI) and top
     - 0.11
     - 0.11
     - 0.00
   * - clock tree
     - 12.94
     - 11.28
     - -1.66
   * - SRAMs (estimate)
     - 127.00
     - 127.00
     - 0.00

The leakage rows of the class table include the SRAMs' 2.19 mW, which the
SRAM row of the unit table holds. The measures, their predicted and measured
gains and the activity behind them are in ``power.rst``.

Hand-off views of release 1.2
-----------------------------

Not written: the run stopped at the design rule failure before ``make manifest``.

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
* The ``PERF_SKIPS`` proof (``make check-perf-skips``) runs in CI on release
  1.2's sources and is not part of ``make signoff``.
