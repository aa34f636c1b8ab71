Release 1.1
===========

Release 1.1 of the tile is commit 02dd5d9: release 1.0's RTL and flow with
ECO 1 on its routed layout (``eco1.rst``). A clean clone of it, with an empty
build folder, ran

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j 4"

which rebuilt release 1.0 from synthesis to GDS and its hand-off views, ran
the sign-off command on ``signoff/attn_tile.toml`` with the release bars, the
project's own checks, the interface timing, the drop and the manifest, then
built ECO 1 on that layout and did the same for ``signoff/attn_tile-eco1.toml``,
with the design rule deck over every window of the ECO layout before the
manifest. Both sign-off runs ended in SIGNOFF PASS with the record compared,
every own check passed on both layouts, and make exited 0 after 12,145 s
(3 h 22 min). Of that, release 1.0's sign-off command took about 4,060 s,
ECO 1's about 4,410 s and the design rule run over every window 2,650 s. The
largest process held 18 GB. The continuous-integration run of the same commit
ran beside the last stage, the design rule run, and nothing else ran beside
the rest, and passed (``.ci/run`` with an empty ``HOME`` in a clean clone,
1,205 s). ``signoff/pending`` was empty, as the release bars require.

Release 1.0's part of the run gave the same figures as release 1.0's own
release run (``release_1_0.rst``), and ECO 1's part the same as the whole
ECO run of ``eco1.rst``.

``routed_1_1.png`` is release 1.1's routed layout as the final stage of this
run drew it (``build/attn_tile-eco1/final.png``), scaled to 900 pixels wide.

Sign-off reports
----------------

Release 1.0, ``signoff/attn_tile.toml``:

.. code-block:: text

   signoff 1.6d: attn_tile (block, asap7)
   PASS lock 2 of 2 items passed, 0 s
   PASS size 2 of 2 items passed, 41 s
   PASS structure 7 of 7 items passed, 66 s
   PASS design 14 of 14 items passed, 82 s
   PASS placement 4 of 4 items passed, 114 s
   PASS grid 7 of 7 items passed, 161 s
   PASS crossings 2 of 2 items passed, 200 s
   PASS bench 15 of 15 items passed, 229 s
   PASS equiv 6 of 6 items passed, 237 s
   PASS coverage 3 of 3 items passed, 381 s
   PASS lvs 7 of 7 items passed, 468 s
   PASS macros 11 of 11 items passed, 886 s
   PASS power 3 of 3 items passed, 1033 s
   PASS electrical 13 of 13 items passed, 1175 s
   PASS parasitics 3 of 3 items passed, 1176 s
   PASS slack 36 of 36 items passed, 1186 s
   PASS corners 11 of 11 items passed, 1186 s
   PASS rtl 6 of 6 items passed, 1196 s
   PASS ir 2 of 2 items passed, 1435 s
   PASS routing 6 of 6 items passed, 2598 s
   PASS gatesim 24 of 24 items passed, 2871 s
   PASS exceptions 3 of 3 items passed, 2935 s
   PASS constrained 19 of 19 items passed, 2936 s
   PASS clocks 13 of 13 items passed, 2937 s
   PASS sdc 20 of 20 items passed, 2939 s
   PASS drc 3 of 3 items passed, 3986 s
   PASS mutants 2 of 2 items passed, 4057 s
   PASS goals 3 of 3 items passed, 0 s
   PASS record 15 of 15 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20431 wire_length_um=1.3331e+06 power_mw=206.29 period_ns=0.833 setup_slack_ns=0.020292 hold_slack_ns=0.011367 timed_endpoints=1.2052e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1, ``signoff/attn_tile-eco1.toml``:

.. code-block:: text

   signoff 1.6d: attn_tile-eco1 (block, asap7)
   PASS lock 1 of 1 items passed, 0 s
   PASS size 2 of 2 items passed, 50 s
   PASS structure 7 of 7 items passed, 114 s
   PASS grid 7 of 7 items passed, 142 s
   PASS placement 4 of 4 items passed, 173 s
   PASS bench 15 of 15 items passed, 182 s
   PASS design 14 of 14 items passed, 194 s
   PASS crossings 2 of 2 items passed, 293 s
   PASS coverage 3 of 3 items passed, 335 s
   PASS equiv 6 of 6 items passed, 434 s
   PASS frozen 4 of 4 items passed, 559 s
   PASS lvs 7 of 7 items passed, 732 s
   PASS electrical 13 of 13 items passed, 826 s
   PASS parasitics 3 of 3 items passed, 828 s
   PASS slack 36 of 36 items passed, 834 s
   PASS corners 11 of 11 items passed, 834 s
   PASS macros 11 of 11 items passed, 862 s
   PASS rtl 6 of 6 items passed, 1157 s
   PASS power 3 of 3 items passed, 1689 s
   PASS exceptions 3 of 3 items passed, 2981 s
   PASS constrained 19 of 19 items passed, 2982 s
   PASS clocks 13 of 13 items passed, 2982 s
   PASS sdc 20 of 20 items passed, 2984 s
   PASS ir 2 of 2 items passed, 3259 s
   PASS routing 6 of 6 items passed, 3336 s
   PASS gatesim 24 of 24 items passed, 3386 s
   PASS drc 3 of 3 items passed, 4314 s
   PASS mutants 2 of 2 items passed, 4408 s
   PASS goals 5 of 5 items passed, 0 s
   PASS record 15 of 15 items passed, 0 s
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0788e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20463 wire_length_um=1.3369e+06 power_mw=206.31 period_ns=0.833 setup_slack_ns=0.019422 hold_slack_ns=0.011367 timed_endpoints=1.2065e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines of the checks that were not applicable (antenna, rebuilt and levels
in both, frozen and faults in release 1.0, faults in ECO 1) are left out
above. The goals and frozen items of ECO 1's report, and the frozen check's
figures as ``report.json`` gives them:

.. code-block:: text

   goals: bench_pair_rate_pct: 97.8 (at least 96)
   goals: die_area_um2: 65980 (at most 65980)
   goals: cells_added: 261 (at most 281)
   goals: nets_rerouted: 384 (at most 435)
   goals: ir_drop_pct: 0.45886 (at most 1)
   frozen: placement: 0 changes
   frozen: pins: 0 changes
   frozen: pin_order: 0 changes
   frozen: outline: 0 changes
   "cells_added": 261, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0, "nets_rerouted": 384

In ECO 1's mutant check 30 of 30 mutants were caught and 17 of 20 control
mutants. Control mutants 102 and 104 survive as in release 1.0, and 105
(``kv_buffer``, ``!candidate[1]`` stuck at 1) survives where release 1.0's
part of the run proved it equivalent; it is listed in the testbench notes.
The sign-off drc check ran its default draw of 141 windows on the ECO layout
with no violation and 146,316 markers in 15 stock rules.

Own checks
----------

Release 1.0's layout gave the lines of ``release_1_0.rst`` again, with the
scan enable timing that joined ``make checks`` since:

.. code-block:: text

   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: SLVT share 11.21% against at most 25%
   scan: 32 chains, 1152 shift cycles, 8192 bits checked at scan_out
   scan_enable: slow setup: worst slack +5476.0 ps at u_ctl_gate.u_cell/SE
   scan_enable: fast hold: worst slack +46.4 ps at u_reduce.score_shift[1]$_DFFE_PP_/SE
   clock: clk registers: 28534 pins, insertion delay min 289.4 mean 303.8 max 329.0 ps, skew 39.6 ps
   contracts: 12 of 12 runs passed
   ir: VDD worst drop 2.842 mV, 0.406% of 0.700 V
   ir: VSS worst drop 3.827 mV, 0.547% of 0.700 V

ECO 1's layout:

.. code-block:: text

   floorplan: scan chains: 32 chains of 895 to 927 flops, 28692 scan flops in the DEF, 12 chains invert from scan_in to scan_out
   floorplan: lane registers: 20352 lane registers in 32 bands of 9.342 um
   FLOORPLAN PASS: outline, utilization, macros, keep-out, pins, layers, reserved tracks, scan chains, lane registers
   cells: 125326 standard cells, 422636 taps, fill and decaps apart, 17 macros
   cells: SLVT share 11.22% against at most 25%
   CELLS PASS
   XPROP PASS
   XPROP PASS
   scan: 32 chains, 1183 shift cycles, 8192 bits checked at scan_out
   SCAN PASS
   scan_enable: slow setup: worst slack +5476.7 ps at u_ctl_gate.u_cell/SE
   scan_enable: fast hold: worst slack +46.4 ps at u_reduce.score_shift[1]$_DFFE_PP_/SE
   SCAN ENABLE PASS
   clock: clk registers: 28566 pins, insertion delay min 289.5 mean 303.9 max 329.0 ps, skew 39.5 ps
   CLOCK PASS
   contracts: 12 of 12 runs passed
   coupling: quiet: setup at slow: worst slack +11.9 ps, 0 endpoints below zero: PASS
   coupling: switching: setup at slow: worst slack +5.4 ps, 0 endpoints below zero: PASS
   coupling: speedup: hold at fast: worst slack +11.7 ps, 0 endpoints below zero: PASS
   coupling: speedup_shift: hold at fast: worst slack +11.7 ps, 0 endpoints below zero: PASS
   COUPLING PASS
   views: clock_to_output/corners: 0 of 399 outputs no faster at FF than at SS, largest FF to SS ratio 0.57: PASS
   VIEWS PASS
   ir: VDD worst drop 2.842 mV, 0.406% of 0.700 V
   ir: VSS worst drop 3.827 mV, 0.547% of 0.700 V
   windows: 703 of 703 ran (703 on the die); 445 logic, 258 macro
   rule         stock  markers  windows  logic   macro
   GATE.S.1     yes    77       2        11      66
   M1.S.2       yes    28797    346      28778   19
   V5.M6.AUX.2  yes    154313   703      113106  41207
   all                 507733   703      380239  127494
   DRC FULL PASS

The design rule lines show four of the 16 rules, with tabs written as
spaces, and every rule is in the stock list (``drc_full.rst`` gives all 16).
The contract testbench on ECO 1's layout is the patched one, from the ECO's
copy of the sources. The own drop figures of both layouts are equal to the
microvolt, at the same worst point beside the east SRAM clock root.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run)
     - release 1.1 (this run)
   * - setup WNS, func, SS and FF
     - +20.3 ps, +186.1 ps
     - +19.4 ps, +185.7 ps
   * - setup WNS, shift, SS and FF
     - +5,425 ps, +5,705 ps
     - +5,230 ps, +5,614 ps
   * - hold WNS at FF, func and shift
     - +11.4 ps, +11.4 ps
     - +11.4 ps, +11.4 ps
   * - hold WNS at SS, func
     - +34.1 ps
     - +34.1 ps
   * - frozen check against release 1.0
     - 
     - 261 cells added, 0 removed, resized or moved, 384 nets rerouted
   * - cells synthesized (sign-off size) and routed (``make check-cells``)
     - 107,275, 125,065
     - 107,883, 125,326
   * - SLVT share
     - 11.21%
     - 11.22%
   * - scan chains
     - 32, 895 or 896 flops
     - 32, chain 0 with 927 flops
   * - ``scan_en`` change, setup at SS and hold at FF
     - +5,476.0 ps, +46.4 ps on 28,824 SE pins
     - +5,476.7 ps, +46.4 ps on 28,856 SE pins
   * - clock skew at the registers, own and sign-off port skew
     - 39.6 ps, 27.9 ps
     - 39.5 ps, 27.9 ps
   * - static drop VDD, VSS, sign-off and own
     - 0.35%, 0.46%; 0.406%, 0.547%
     - 0.35%, 0.46%; 0.406%, 0.547%
   * - power at TT, sustained workload
     - 206.3 mW
     - 206.3 mW
   * - bus coupling, setup quiet and switching, hold
     - +11.9 ps, +5.4 ps, +11.7 ps
     - +11.9 ps, +5.4 ps, +11.7 ps
   * - mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - DRC, sign-off draw of 141 windows
     - 0 violations, 146,173 stock markers
     - 0 violations, 146,316 stock markers
   * - pair_rate_pct
     - 97.8
     - 97.8

The shift-mode setup slack of the ECO layout is lower because its worst path
in that mode is new, from ``s_axi_araddr[2]`` through the read multiplexer that
now includes ``PERF_SKIPS`` to ``u_regs.s_axi_rdata[0]``. At 100 MHz it keeps
5.2 ns.

Hand-off views of release 1.1
-----------------------------

The table below was generated by ``scripts/manifest.py`` (``make manifest``
in the ECO's folder) in the release run, from
``build/attn_tile-eco1/handoff/``, and is copied here unchanged. The report's
path is that of the run's build folder.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``7_final.gds``
     - 242147780
     - ``b72bf17f191f0180c9aaf27e2fefffe3468d6566f00ef722ae676447c49f0732``
   * - ``7_final.def``
     - 227145478
     - ``4643734f6c35d70e7d2c26700291629e4b436862a8d59ec1bfebb4fd4738b9f2``
   * - ``attn_tile.lef``
     - 4758123
     - ``8df503d4b75d41f4296dd62844f0c694ee8b10e51152eb74cd40a6f0397152cb``
   * - ``attn_tile_ss.lib``
     - 3783734
     - ``507caec841741f8b8780b76ff6c902790907a6bb7dca697fc1a70fb0695d6ac2``
   * - ``attn_tile_ff.lib``
     - 3765975
     - ``4085d55f922121facc12663ee8fa74929d557f904b121c75a16484fe22736140``
   * - ``attn_tile.v``
     - 33260580
     - ``76fefa8696b30e77cf3af807f8ccaf89235402c0463d8ab2f2adc73747c04640``
   * - ``attn_tile.spef``
     - 216933122
     - ``eb329799816961fda2de221fc9ef938fb6b2b78b882615604c9c0f74d43b1419``
   * - ``attn_tile.sdc``
     - 463966
     - ``236e6fe913d61b122bd078de32f904f958e507906befa1d435a886dec01b41eb``
   * - ``attn_tile_shift.sdc``
     - 594846
     - ``a5170a47b2b7d168de25df698760e60adce7d25370ea8ce49f000509e3883452``
   * - ``attn_tile_views.sdc``
     - 2936
     - ``81b3a1c2324210a4a5dc0343632bf6c85a6d991a735c90f37c39cf7a7c6b15ce``
   * - ``runs/signoff.csv``
     - 889
     - ``a3658b953232006c31053e25456b6282855e3e124bea84b508bacd5a483c07c7``
   * - ``build/signoff/attn_tile-eco1/report.json``
     - 58103
     - ``6213f9857ca543f376be39930b537f9b2c5e79c9d91f05ecd6bc4eebe771abcd``

Release 1.0's manifest in this run (``build/attn_tile/handoff/manifest.rst``)
gives every view of release 1.0 with the size and SHA-256 of
``release_1_0.rst`` except three. The GDS has the same size and another
SHA-256, since its header holds the time at which it was written (the earlier
GDS was not at hand for a byte comparison). The two record files differ
because ``runs/signoff.csv`` now holds ECO 1's rows and the report is this
run's.

Not checked
-----------

* ``PERF_SKIPS`` wrapping from 2^32 - 1 to 0 is not simulated: a run would
  need 2^32 skipped descriptors, and bits 13 to 31 are never set in the
  bench.
* The 18 extra bench runs of the ECO configuration's ``[[extra_bench]]`` are
  not run at a release. After the release run, ``signoff run
  signoff/attn_tile-eco1.toml --only coverage --out
  build/attn_tile-eco1/extra_cov -j 4`` on the same build, without the
  release bars, ran all 18, and each printed BENCH PASS (coverage 100% of
  1,127 lines and 435 branches).
* The scan capture cycle is not timed, because no capture clock is specified.
* The SRAMs have typical-only Liberty views, so their paths, their power and
  the static drop are estimates.
* The kit has no LVS deck. Sign-off traced the metal to the cells' pins and
  extracted no device.
* Timing with the chip's bus is the project's own run, with every coupling
  counted as ground at zero, one or two times.
* Seven one-site fill cells of the ECO layout break GATE.S.1 (77 markers in
  x2y8 and x3y3), which is in the stock list from sign-off's own draws
  (``drc_full.rst``) and not mended in the flow.
