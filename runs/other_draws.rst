Other draws of the sampled checks
=================================

The design rule deck runs on a sample of the die's windows, and the mutant
check and the gate-level random starts come from a draw as well. Every whole
sign-off run so far used the default draw. Two other draws were run on the
final layout of commit 725f95f, which is the layout of commit b9694d2:

.. code-block:: sh

   signoff run signoff/attn_tile.toml --only drc,mutants,gatesim --seed 2 -j 7 --out build/seed2
   signoff run signoff/attn_tile.toml --only drc,mutants,gatesim --seed 3 -j 4 --out build/seed3

Both ended in SIGNOFF PARTIAL with the three checks passed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1304 s
   figures: mutants_percent=96.667 control_mutants_percent=100 drc_violations=0 drc_stock_markers=1.4564e+05

   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1882 s
   figures: mutants_percent=86.667 control_mutants_percent=90 drc_violations=0 drc_stock_markers=1.4696e+05

Design rules
------------

Each draw ran the deck on 141 of the die's 703 windows, a grid of 37 by 19.
The windows' places were read from the clipped layout of each window in the
run folders (the median of its small shapes' centres). The three draws share
some windows, and together they cover 279 of the 703.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - shared with the default draw
     - violations
     - markers in stock classes
     - stock classes
   * - default (whole run of commit b9694d2)
     - 141
     - 141
     - 0
     - 146,173
     - 15
   * - seed 2
     - 141
     - 51
     - 0
     - 145,640
     - 16
   * - seed 3
     - 141
     - 54
     - 0
     - 146,963
     - 16
   * - all three
     - 279
     - 
     - 0
     - 
     - 

No draw found a marker outside the classes that stock blocks break too, so no
fix in the flow was needed. The sixteenth class of the two new draws is
GATE.S.1, the gate pitch of 54 nm, with 11 markers in seed 2 and 77 in seed 3.
Every one of them lies at a one-site filler (``FILLERxp5``) between two logic
cells, for example ``FILLER_122_635`` between ``rebuffer22698`` (BUFx3, SLVT)
and ``hold22920`` (BUFx2, RVT), and ``FILLER_305_422`` between two AO32x1
cells. The default draw's windows hold no such place. The sign-off command
counts the class as stock and does not judge it, and it was not changed.

Gate-level simulation
---------------------

Each draw starts the twelve bench runs on the synthesized and the final
netlist from three random register states and from all ones: seeds 7 to 9 in
the draw of seed 2 and 10 to 12 in that of seed 3, against 1 to 3 in the
default draw. All 24 items of each draw passed.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default (whole run of commit b9694d2)
     - 30 of 30
     - 18 of 20
     - control 102, 104
   * - seed 2
     - 29 of 30
     - 20 of 20 (91 set aside by rule)
     - 23
   * - seed 3
     - 26 of 30 (3 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 1, 4, 13, 32; control 99, 108

The survivors of the new draws:

.. code-block:: text

   survivor 23 (all): u_sched.issue_valid stuck at 1 in 'memwr_v2', in the logic of u_kv_buffer.delay_valid
   survivor 1 (all): rtl/qk_lane.sv:43: g_slice[19].u_qk.k_operand[4] stuck at 1 in 'code[6:0] == 7'h7F', in the logic of g_slice[19].u_qk.k_significand
   survivor 4 (all): rtl/partial_out.sv:76: u_partial.queue_count[2] stuck at 0 in 'queue_count != 4'(ORDER_DEPTH)', in the logic of u_partial.order_ready
   survivor 13 (all): rtl/clock_gate.sv:8: g_slice[0].u_pv.u_accumulator_gate.test_enable stuck at 1 at pin SE of g_slice[22].u_qk.u_pipeline_gate.u_cell
   survivor 32 (all): rtl/tile_sched.sv:531: u_sched.issue_last stuck at 1 in 'if (slot_start) begin', in the logic of u_sched.issue_last
   survivor 99 (control): rtl/kv_buffer.sv:144: '!candidate[1]' stuck at 1, in the logic of u_kv_buffer.select
   survivor 108 (control): rtl/qk_lane.sv:126: g_slice[22].u_qk.u_pipeline_gate.enable stuck at 1

Two of them now fail a bench run, after two changes to the bench in commits
f76c610 and e7dc2b9. Survivor 1 of seed 3 reads the K code 0x6F of lane 19 as
NaN. The block of the ``formats`` case that held every code reached most lanes
only in masked keys, so the case now has a group in which every lane
multiplies all 256 K codes and takes every V code in keys whose p is never
zero, and the mutant fails at row 3. Survivor 23 of seed 2 reads V macros while
the lanes are idle, which writes a block's last fill beat up to 2 cycles late
and starts the block a key slot later. The bench now checks that a computed
block whose last fill beat comes after every earlier partial has left raises
``part_valid`` with its header 545 to 548 cycles after that beat, and the
mutant fails ``fill_gaps`` with 549 cycles. That latency is taken from the RTL,
since the specification gives no figure for it.

The other five cannot be told from the design at the tile's ports. Each was
written into a scratch copy of the RTL, where the twelve runs passed with
every output port equal to the design's in every cycle, and each argument is
given in the testbench notes (Limits). Mutant 4 differs only at an order queue
count of 12, which the count never reaches. Mutants 13 and 108 hold the
pipeline clock gate of QK lane 22 open, and every register behind it is read
only in the cycle after an edge that both designs give. Mutant 32 changes
``issue_last`` only in the three cycles of a key slot after the one that
``score_reduce`` samples. Mutant 99 is mutant 105 of the default draw, which
differs only in a case that cannot arise.

The three draws again, with the bench of commit d7dd941 (``signoff run ...
--only mutants`` with the default draw, ``--seed 2`` and ``--seed 3``):

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30 (4 proved equivalent)
     - 18 of 20 (105 proved equivalent)
     - control 102, 104
   * - seed 2
     - 30 of 30
     - 20 of 20 (91 set aside by rule)
     - none
   * - seed 3
     - 27 of 30 (3 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 4, 13, 32; control 99, 108

The gate-level random starts of the new draws were not run again with the
changed bench. The new ``formats`` group was run on RTL only until the whole
sign-off run that follows.

Not checked
-----------

* 424 of the 703 windows were in none of the three draws.
* Runs of the ``axil`` and ``gated_hold`` scenarios with stalls or fill
  pauses outside their listed plusargs fail on the bench's own timing (18 of
  480 extra runs), with the old bench as with the new. The causes were not
  traced, and the testbench notes list them as a limit.
* Q codes are not swept on every lane as the K and V codes now are.
* The deck treats the SRAMs as black boxes with only their LEF pins.
