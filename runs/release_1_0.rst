Release 1.0
===========

Release 1.0 of the tile is commit 5475024. A clean clone of it, with an empty
build folder and nothing else running on the machine, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which rebuilt the tile from synthesis to GDS and the hand-off views, ran the
sign-off command with the release bars, then the project's own checks, the
interface timing report and the manifest of the views. The command ended in
SIGNOFF PASS with the record compared, every own check passed, and make
exited 0 after 4,062 s (about 68 minutes, of which the sign-off command took
about 61). ``signoff/pending`` was empty, as the release bars require.

This run is also the whole run that follows the closure work on the outline
goal, the other draws, the bus hold case and the two drop figures
(``other_draws.rst``, ``m7_coupling.rst``, ``ir_drop.rst``). Neither the RTL
nor a layout script changed since the fifth whole run (commit b9694d2), so the
layout is the same, and every figure of the record is equal to that run's.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: attn_tile (block, asap7)
   N/A rebuilt no [[rebuilt]] view is listed
   N/A frozen the configuration freezes nothing
   PASS lock 2 of 2 items passed, 0 s
   PASS size 2 of 2 items passed, 29 s
   N/A antenna the kit has no antenna rules
   PASS structure 7 of 7 items passed, 53 s
   PASS design 14 of 14 items passed, 79 s
   PASS placement 4 of 4 items passed, 123 s
   PASS crossings 2 of 2 items passed, 134 s
   PASS coverage 3 of 3 items passed, 155 s
   PASS equiv 6 of 6 items passed, 248 s
   PASS grid 7 of 7 items passed, 448 s
   PASS lvs 7 of 7 items passed, 552 s
   PASS bench 15 of 15 items passed, 562 s
   PASS power 3 of 3 items passed, 733 s
   PASS rtl 6 of 6 items passed, 757 s
   PASS electrical 13 of 13 items passed, 885 s
   PASS parasitics 3 of 3 items passed, 887 s
   PASS slack 36 of 36 items passed, 891 s
   PASS corners 11 of 11 items passed, 891 s
   PASS macros 11 of 11 items passed, 1045 s
   PASS ir 2 of 2 items passed, 1239 s
   PASS routing 6 of 6 items passed, 2625 s
   PASS exceptions 3 of 3 items passed, 2734 s
   PASS constrained 19 of 19 items passed, 2736 s
   PASS clocks 13 of 13 items passed, 2736 s
   PASS sdc 20 of 20 items passed, 2737 s
   PASS gatesim 24 of 24 items passed, 2753 s
   PASS drc 3 of 3 items passed, 3478 s
   PASS mutants 2 of 2 items passed, 3626 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 3 of 3 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 15 of 15 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20431 wire_length_um=1.3331e+06 power_mw=206.29 period_ns=0.833 setup_slack_ns=0.020292 hold_slack_ns=0.011367 timed_endpoints=1.2052e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals item gives the outline, which the specification fixed at RTL freeze
and which is now a goal of the locked limits:

.. code-block:: text

   goals: die_area_um2: 65980 (at most 65980)
   goals: bench_pair_rate_pct: 97.8 (at least 96)
   goals: ir_drop_pct: 0.459 (at most 1)

The mutant check found 30 of 30 mutants and 18 of 20 control mutants caught,
with control mutants 102 and 104 surviving as before and 105 proved
equivalent. The design rule deck ran on the default draw of 141 of 703 windows
with no violation, and 146,173 markers in 15 stock classes.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 11.21% against at most 25%
   CELLS PASS
   XPROP PASS
   scan: 32 chains, 1152 shift cycles, 8192 bits checked at scan_out
   SCAN PASS
   clock: clk registers: 28534 pins, insertion delay min 289.4 mean 303.8 max 329.0 ps, skew 39.6 ps
   CLOCK PASS
   contracts: 12 of 12 runs passed
   coupling: switching: setup at slow: worst slack +5.4 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +11.7 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +11.7 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   views: clock_to_output/corners: 0 of 399 outputs no faster at FF than at SS, largest FF to SS ratio 0.57: PASS
   VIEWS PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth whole run (b9694d2)
     - release run (5475024)
   * - setup WNS, func SS and FF
     - +20.3 ps, +186.1 ps
     - +20.3 ps, +186.1 ps
   * - setup WNS, shift SS and FF
     - +5,425 ps, +5,705 ps
     - +5,425 ps, +5,705 ps
   * - hold WNS at FF, func and shift
     - +11.4 ps, +11.4 ps
     - +11.4 ps, +11.4 ps
   * - hold WNS at FF with the bus switching with the tile's nets
     - not run
     - +11.7 ps in both modes
   * - die area (goal at most 65,980.4 um2)
     - 65,980.4 um2, not a goal
     - 65,980.4 um2
   * - static drop VDD, VSS
     - 0.35%, 0.46%
     - 0.35%, 0.46%
   * - power at TT, sustained workload
     - 206.3 mW
     - 206.3 mW
   * - cells synthesized, placed, routed
     - 107,275, 118,192, 125,065
     - 107,275, 118,192, 125,065
   * - SLVT share
     - 11.21%
     - 11.21%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - pair_rate_pct
     - 97.8
     - 97.8

Hand-off views
--------------

The table below was generated by ``scripts/manifest.py`` (``make manifest``)
in the release run, from ``build/attn_tile/handoff/``, and is copied here
unchanged. The report's path is that of the run's build folder.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``7_final.gds``
     - 241745542
     - ``d333de362ac725642ced4c3014dbda2cea463bb2867d1c771e58ff366d239e77``
   * - ``7_final.def``
     - 226878822
     - ``9c2b9e07d2c1c94566f20c0a3a8e84993b95d8d98f682a4e12e86cbf83ce5cc9``
   * - ``attn_tile.lef``
     - 4757173
     - ``fcdd9db846cf8fb6a08bd1425d9e99f50432f30fc4eb51969a5612fa86a8e4f9``
   * - ``attn_tile_ss.lib``
     - 3784827
     - ``11c3cd5b9e2928b50e1cdf6776919b536d2ac492a287d55967b74e1efc90745e``
   * - ``attn_tile_ff.lib``
     - 3765216
     - ``6a28accb6cb3d228ccdf3f7fd64bdeb25e309a8331b0afcabbca5e46e9d1c6d9``
   * - ``attn_tile.v``
     - 33264873
     - ``e85c85577319795b52804c7b5e65b88357f8535d843206e813e9fcf9a9554f8e``
   * - ``attn_tile.spef``
     - 216438554
     - ``12bdbb8dfe41dc67c4bea0e5a21e7cab7f871e90866e367d097572b68630a47a``
   * - ``attn_tile.sdc``
     - 463966
     - ``236e6fe913d61b122bd078de32f904f958e507906befa1d435a886dec01b41eb``
   * - ``attn_tile_shift.sdc``
     - 584150
     - ``2343c618ff65e9eec2503099fb3ed6a7996472da40985b3b003a2c4ea4f095db``
   * - ``attn_tile_views.sdc``
     - 2936
     - ``81b3a1c2324210a4a5dc0343632bf6c85a6d991a735c90f37c39cf7a7c6b15ce``
   * - ``runs/signoff.csv``
     - 421
     - ``c723fb8208e0beab4918e3b1e75c9108fd5333a2107cdaa8adac0afa80c32ddb``
   * - ``build/signoff/attn_tile/report.json``
     - 56057
     - ``2230b63af2e79d7f1dd09d95518408835c387bae5929913603f86024919d09fd``

Not checked
-----------

* The design rule deck saw 141 of the die's 703 windows in this run, and 279
  over the three draws of ``other_draws.rst``.
* Control mutants 102 and 104 survive the sign-off's netlist run, and five
  mutants of the draw with seed 3 are argued unobservable in the testbench
  notes.
* Timing with the chip's bus is the project's own run, with every coupling
  counted as ground at zero, one or two times.
* The SRAMs have typical-only Liberty views, so their paths, their power and
  the static drop are estimates.
* The kit has no LVS deck. Sign-off traced the metal to the cells' pins and
  extracted no device.
