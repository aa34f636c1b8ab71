Second and third whole sign-off runs
====================================

Between the first whole run and these, the layout scripts changed in five
ways: the grid removes the SRAM via stacks whose M6 or M8 pad bent, the
outline is fixed at RTL freeze, the route stage repairs against the chip's bus
on the reserved M7 tracks with the clock kept off M7, the scan chains are
stitched again by clock leaf after the tree, and port nets keep their
buffers. Each run below started from an empty build folder in a clean clone,
with ``make final handoff THREADS=8`` (about 4 minutes) and the whole
sign-off with ``-j 4`` alone on the machine.

Second run, commit ca75255
--------------------------

``signoff run signoff/attn_tile.toml --record -j 4`` took 62 minutes. It
failed electrical, and drc and record only on their pending rows, which no
longer matched a failure.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 894 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: desc_valid, kv_valid
   FAIL  drc          3 of 4 items passed, 3624 s
           fail pending/rule/M6.AUX.3: nothing fails under the pending row attn_tile:drc:rule/M6.AUX.3: remove the row
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3733 s
   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: drc, electrical, record

The M6 bends of the first run are gone, as the grid script intended. The
port miss came from the clock tree stage's port buffering. Placement had left
only its own buffers on ``kv_valid`` and ``desc_valid``, so the stage gave them
no port buffer and did not hold their nets. The repairs after the tree then
rebuilt logic onto those nets (an inverter and a NAND2 on ``kv_valid``). The
stage now holds such a port's net and buffers as placed (commit e3dc112), and
every one of the 1,337 port nets of the rebuilt netlist reaches buffers or tie
cells only.

This run also read hold at FF at +3.8 ps in functional mode and +3.0 ps in
shift mode, on ``kv_data[14]`` into the fill staging register, where the flow
had read +9.4 ps.

Third run, commit eacf07c
-------------------------

``make signoff THREADS=8 SIGNOFF_OPTIONS="--record -j 4"`` rebuilt the tile
from the clean clone, wrote the hand-off views, ran the whole sign-off and
then the project's own checks, in 74 minutes, and exited 0. The command
wrote ``runs/signoff.csv`` with ``--record``, which is committed as the
reference for the record check of later runs.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 970 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  ir           2 of 2 items passed, 2708 s
   PASS  clocks       13 of 13 items passed, 2724 s
   PASS  routing      6 of 6 items passed, 3315 s
   PASS  drc          3 of 3 items passed, 3854 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3986 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_rate_pct=97.8 synth_cells=1.0728e+05 die_area_um2=65980 core_area_um2=33929 cell_area_um2=20408 wire_length_um=1.3306e+06 power_mw=205.97 period_ns=0.833 setup_slack_ns=0.018536 hold_slack_ns=0.011433 timed_endpoints=1.2052e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - functional
     - shift
   * - setup WNS at SS
     - +18.5 ps (``q_valid`` to the query macro's write data)
     - +5,424 ps
   * - hold WNS at FF
     - +11.4 ps (a scan shift path in lane 15)
     - +11.4 ps
   * - hold WNS at SS
     - +29.1 ps
     - +29.3 ps

``clk`` latency 275 ps at SS, skew 36.9 ps, port skew 22.6 ps, clock slew
31.9 ps. Static drop 0.35% on VDD and 0.46% on VSS, against the tile's
share of 1.0%. Power 206 mW at TT on the sustained workload, 127 mW of it
the SRAMs' stated 4 mW each and their Liberty. Coverage 100% of lines and
branches. Mutants 30 of 30, and 17 of 20 in control logic: 102 and 104,
which the contract testbench catches when written into the RTL, and 105,
which the bench's notes argue no input can expose and which an earlier run
proved equivalent. The project's own checks after the command passed:
floorplan (20,352 lane registers in their bands, utilization 68.8% against
the 63% start), SLVT share 9.68% of 125,324 cells, four-state reset on the
RTL and the synthesized netlist, scan shift of 8,192 bits through all 32
chains of the final DEF, clock, and the contract testbench in 12 of 12 runs.

Flow figures of the third run's layout
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (5568f1c)
     - third whole run (eacf07c)
   * - placed cells (fill and taps left out)
     - 130,979
     - 125,341
   * - hold buffers
     - 10,204
     - 3,940
   * - SLVT share of cells
     - 11.9%
     - 9.7%
   * - utilization, final
     - 69.5%
     - 69%
   * - setup WNS at SS, flow, tile alone
     - +12.6 ps
     - +12.2 ps
   * - hold WNS at FF, flow
     - +12.1 ps
     - +12.1 ps
   * - setup WNS at SS, quiet bus / switching bus
     - -18.4 / -66.3 ps
     - +6.8 / -22.2 ps
   * - global route, gcell edges over adjusted capacity
     - about 4,300
     - 6,077, all with free tracks
   * - router violations, signal and supply nets
     - 0 and 2,122
     - 0 and 0
   * - ``clk`` insertion at SS, spread
     - 272 to 294 ps
     - 267 to 301 ps

Not checked
-----------

* The DRC deck ran on a sample of the die's windows (141 of 703), so a
  marker in another window is not excluded.
* The static drop is fed over every M9 pin shape, as for a block whose chip
  grid lands on all of its straps. The tile is held to 1.0% of the 2.5% by a
  sign-off goal, and the chip's share is not analysed here.
* Timing with the chip's bus is the project's own run (``make coupling``),
  not part of sign-off. It misses with a switching bus and stands in the
  pending list.
