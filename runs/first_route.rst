First routed layout and whole sign-off run
==========================================

Commit cb86d38's RTL (with ``part_last`` reset) through the flow of commit
5568f1c, ``make final THREADS=8``: floorplan to GDS in 2 min 42 s. The whole
sign-off run followed on the same layout, ``signoff run
signoff/attn_tile.toml -j 4``, alone on the machine.

.. image:: routed.png

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, flow, ``scan_en`` at 0
     - +12.6 ps
     - +183.6 ps
   * - hold WNS, flow
     - +31.3 ps
     - +12.1 ps
   * - ``clk`` insertion delay (min to max)
     - 272 to 294 ps
     - 153 to 169 ps
   * - ``clk_ctl`` insertion delay, spread
     - 279 ps, 6 ps
     - 160 ps, 5 ps

130,979 standard cells are placed, 11.9% of them SLVT, at 69.5%
utilization. 10,204 of them are hold buffers, most on the scan-in paths.
Global routing ends with about 4,300 gcell edges one or two tracks over the
adjusted capacity, mostly in the south band between x = 170 and 250 um, and
none over the real track capacity. Detailed routing ends with 0 violations on
signal nets, in 1,364,241 um of wire.

The router's checker still reports 2,122 markers on the supply nets (M6
end-of-line and spacing, M8 minimum step and width) at the via stacks of the
SRAM grid along four macro edges, at x of about 17.5, 74.7, 136.5 and
300.3 um. They are already in the placed database and come from the grid
script. The sign-off routing check does not count supply markers, so they
are left to its DRC.

Sign-off
--------

The lines below are copied from the run's report.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": desc_data[62], desc_data[63], s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0] and 1 more
   FAIL  drc          3 of 4 items passed
           fail rule/M6.AUX.3: 24 of 'M6 may not bend' at (136.12, 143.60) in attn_tile, (136.12, 143.63) in attn_tile, (136.12, 144.37) in attn_tile and 21 more; stock blocks have none
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for attn_tile: run once with --record, and commit it
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 cell_area_um2=20875 power_mw=208.18 period_ns=0.833 setup_slack_ns=0.011428 hold_slack_ns=0.011595
   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: structure, drc, record

The run took 58 minutes with 4 cores. Every other check passed: lock, size,
design, bench, coverage, mutants (two control survivors, 102 and 104, which
the bench's notes explain as unobservable at the ports), gatesim, equiv, rtl,
crossings, placement, macros, grid, routing, power (208 mW at TT), ir (0.36%
VDD, 0.46% VSS, fed over every M9 pin shape), parasitics, electrical, slack
(setup +11.4 ps, hold +11.6 ps), corners, clocks, sdc, constrained,
exceptions and goals.

The structure miss is the interface's own ignored bits (descriptor bits 63:62
and the two low address bits). They are now listed under ``[[allow]]`` with
that reason. The DRC miss comes from the grid script's stacks on a macro edge
and stands in ``signoff/pending``. The DRC deck ran on a sample of 141 windows,
so other windows may hold more of the same. The record check needs a run with
``--record``, which has not been made. Neither the hand-off views nor the
own checks on the final DEF were part of this run, apart from ``make
check-floorplan`` and ``make check-cells``, which pass.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - routed, sign-off
   * - setup WNS at SS
     - 0.0 ps
     - +11.4 ps
   * - hold WNS
     - not timed
     - +11.6 ps
   * - placed cells
     - 116,891
     - 130,979
   * - SLVT share
     - 6.9%
     - 11.9%

Known weaknesses
----------------

* The router's checker reports 2,122 markers on the supply nets at the SRAM
  grid's via stacks. Only 24 of them showed in the sampled DRC windows.
* The static drop was fed over every M9 pin shape, which shows less drop than
  real bump positions would.
* Setup closes with 11 ps to spare at SS, and only after the repair on
  extracted wires; at global route it reads -8 to -12 ps.
* 10,204 hold buffers sit mostly on scan-in paths; the chains are stitched
  before the clock tree and not re-stitched by clock leaf.
* The RTL assertion on the K-read-to-p latency looks back 24 cycles and can
  fire before the first reset from a random start state. The forward form,
  which would not, is not accepted by the bench's simulator.
* Two mutants survive in control logic (a rank bit of ``pv_lane`` and the
  word-3 load of ``qk_lane``), which the bench's notes argue no port can
  show.
* CI proves the synthesized netlist equal to the RTL. The routed netlist is
  proved only by the sign-off run's equivalence check.
* The hand-off views have been written but not read by a top level.
* The 16-lane variant of the specification is not built.
