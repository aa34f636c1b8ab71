Windows reached by the sampled design rule check
================================================

On ASAP7 the sign-off command's drc check runs the flow's KLayout deck on 141
of the die's 703 windows, and ``--seed N`` draws another 141. To find how many
draws would reach every window, 42 draws of release 1.0's layout were started
(the default and seeds 2 to 42, ``signoff run signoff/attn_tile.toml --only drc
--seed N --out DIR -j 1``) and each was stopped once it had written its window
clips, before the deck ran. ``scripts/drc_windows.py`` places every clip on
the die's grid of windows from the shapes that it holds, and prints each
window's draws and their union.

The grid is 37 x 19 windows of 9.818 x 9.560 um from the die's corner. Each
clip holds every shape that touches its window or a 0.6 um margin around it.
Two draws of the same seed gave the same windows, and the default draw and
seeds 2 and 3 gave the windows of the complete draws recorded in
*Other draws of the sampled checks*.

.. list-table::
   :header-rows: 1

   * - draws
     - windows seen
     - windows never drawn
   * - default
     - 141
     - 562
   * - default, 2 and 3
     - 279
     - 424
   * - default and 2 to 10
     - 411
     - 292
   * - default and 2 to 42
     - 543
     - 160

The draw follows the logic in a window. Counted from the DEF, windows with
more than 250 logic cells were drawn in about 40% of the draws, and windows
with none (over the SRAM macros, or fill alone) in about 2%. Of the 160
windows that no draw reached, 150 lie over the SRAM macros and 10 hold at
most 27 logic cells. At about 2% a draw the remaining windows would take
hundreds of further draws, so the sampled check cannot cover this die in any
practical number of runs. A draw is not a hash of the file: the default draw
on a copy of the GDS with one extra M9 square gave the same 141 windows.

The sign-off check itself passes on every draw that was completed, so no
pending row stands for it. Every window of the ECO layout is checked instead
by the project's own run of the same deck over all 703 windows
(*Design rules over every window of the ECO 1 layout*).

What was not done: the probes read only the clips, not the sign-off command's
code, so the weights above are inferred from 42 draws. The probes were made on
release 1.0's layout; the ECO adds 261 cells beside released logic, which
changes the weights of a few windows.
