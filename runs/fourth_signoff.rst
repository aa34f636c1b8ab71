Fourth and fifth whole sign-off runs
====================================

The third run passed sign-off, but the tile missed setup by up to 22.2 ps at
19 endpoints once the chip's bus switched on the reserved M7 tracks. Two
changes to the layout scripts closed that miss (``runs/m7_coupling.rst``,
fourth run): the floorplan closes M7 to signals over the KV macros (commit
d771d62), and the last hold repair keeps the setup margin (commit 8ceae77).
This run started from an empty build folder in a clean clone of commit
e241563, with ``make signoff THREADS=8 SIGNOFF_OPTIONS="--record -j 4"``
alone on the machine. The flow took 4 minutes, the command 67 minutes, and
the make exited 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  clocks       13 of 13 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 3909 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3993 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20431 wire_length_um=1.3331e+06 power_mw=206.29 period_ns=0.833 setup_slack_ns=0.020292 hold_slack_ns=0.011367 timed_endpoints=1.2052e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command rewrote ``runs/signoff.csv`` under ``--record``, which is
committed as the reference for later runs.

.. list-table:: Sign-off and flow figures
   :header-rows: 1

   * - figure
     - third run (eacf07c)
     - fourth run (e241563)
   * - setup WNS at SS, functional
     - +18.5 ps
     - +20.3 ps (``q_valid`` to ``u_q_buffer.macro_write_data[225]``)
   * - setup WNS at FF, functional
     - +178.3 ps
     - +186.1 ps
   * - setup WNS at SS, shift
     - +5,424 ps
     - +5,425 ps
   * - hold WNS at FF, functional and shift
     - +11.4 ps
     - +11.4 ps (a scan shift path in lane 15)
   * - hold WNS at SS, functional and shift
     - +29.1 and +29.3 ps
     - +34.1 ps
   * - port skew of ``clk`` at SS, clock slew at TT
     - 22.6 ps, 31.9 ps
     - 27.9 ps, 32.3 ps
   * - static drop, VDD and VSS
     - 0.35%, 0.46%
     - 0.35%, 0.46%
   * - power at TT, sustained workload
     - 206 mW
     - 206 mW
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20 (105 proved equivalent)
   * - placed cells, SLVT share
     - 125,324, 9.68%
     - 125,065, 11.21%
   * - hold buffers
     - 3,940
     - 3,672
   * - utilization, routed
     - 68.8%
     - 68.8%
   * - router violations
     - 0
     - 0
   * - setup WNS at SS, flow, tile alone
     - +12.2 ps
     - +16.5 ps
   * - setup WNS at SS, quiet bus and switching bus
     - +6.8 and -22.2 ps
     - +11.9 and +5.4 ps
   * - ``clk`` insertion at SS in the final stage, spread
     - 267.0 to 300.9 ps, 33.9 ps
     - 267.5 to 304.9 ps, 37.4 ps

The own checks that ``make signoff`` runs after the command passed:
floorplan (20,352 lane registers in their bands, utilization 68.81%), SLVT
share 11.21% of 125,065 cells, four-state reset on the RTL and the
synthesized netlist, scan shift of 8,192 bits through all 32 chains of the
final DEF, clock, and the contract testbench in 12 of 12 runs. The bus
check (``make check-coupling``) and the hand-off view check (``make
check-views``) came after that commit; run by hand on this build, both
passed. The clock check read placement parasitics in this run (72.5 ps of
skew at the registers). Given the final SPEF, as ``make signoff`` now does,
it reads 39.6 ps of skew and 303.8 ps of mean insertion at the registers at
SS, and the SRAM clock pins 94 ps earlier on average, which the tree does on
purpose for their hold time.

The SLVT share rose by 1.5 points, because setup repair on the switching
bus now reaches every endpoint. Mutants 102 and 104 survive as before, and
105 was proved equivalent in this run.

Fifth run, commit b9694d2
-------------------------

After the fourth run, ``make signoff`` gained the bus check, the hand-off
view check and the clock check on the final SPEF, and the checks' default
DEF became the routed one. The layout scripts did not change. A clean clone
of commit b9694d2 ran ``make signoff THREADS=8 SIGNOFF_OPTIONS="-j 4"``
without ``--record``, so the record check compared the run with
``runs/signoff.csv`` of the fourth run. The flow rebuilt the same layout, the
command took 62 minutes and the make exited 0.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3712 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20431 wire_length_um=1.3331e+06 power_mw=206.29 period_ns=0.833 setup_slack_ns=0.020292 hold_slack_ns=0.011367 timed_endpoints=1.2052e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the fourth run's. The own checks after the command all
passed, the new ones among them:

.. code-block:: text

   clock: clk registers: 28534 pins, insertion delay min 289.4 mean 303.8 max 329.0 ps, skew 39.6 ps
   clock: clk macros: 17 pins, insertion delay min 175.1 mean 209.9 max 221.7 ps, skew 46.6 ps
   coupling: switching: setup at slow: worst slack +5.4 ps, 0 endpoints below zero: PASS
   views: clock_to_output/corners: 0 of 399 outputs no faster at FF than at SS, largest FF to SS ratio 0.57: PASS

Mutants 30 of 30 and 18 of 20 in control logic, as before, with 102 and 104
surviving and 105 set aside undecided in this run. ``make check-faults`` on
the build of the fourth run, with the scripts of commit b9694d2, saw every
one of the project's checks fail on each of its damaged inputs.


* The DRC deck ran on 141 of the die's 703 windows.
* The static drop is fed over every M9 pin shape, as in the earlier runs.
* Timing with the chip's bus is the project's own run, not part of sign-off.
