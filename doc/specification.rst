Llanidloes-ATTN attention tile
==============================

The tile computes split-context attention partials for one head of an LLM
inference accelerator. A group of up to 16 query rows is held in the tile, and
128-key blocks of the cached K and V stream through a double-buffered SRAM
buffer. For every row of the group and every block of the context the tile
returns 128 unnormalized FP32 outputs, the integer running max and the FP32
running sum, which a combine stage outside the tile merges across blocks and
tiles. A block whose best biased score falls a programmed margin below the
diagonal's worst is skipped. It issues no fetch and returns an empty partial
for each row.

The tile is one flat ASAP7 macro, ``attn_tile``. The core clock ``clk`` runs at
1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C, and the control clock ``clk_ctl`` is
``clk`` divided by two synchronously. The 1.3 GHz grade runs ``clk`` at
0.769 ns and ``clk_ctl`` at 1.538 ns, with the same function and every port
delay at the same share of the period. The chip carries 64 tiles. Ports,
registers and handshakes are specified in the interface specification
(*Llanidloes-ATTN interface*), and this document covers the arithmetic, the
pipeline, the scheduling, the clocks and the floorplan.

The Python reference model (``model/attn_model.py``) implements every rule of
this document bit for bit and writes the testbench's cases.

Sizing
------

``LANES`` is the number of slices. The design is built and signed off at
``LANES = 32``. The plan also allows 16, but the RTL is written for 32 only and
stops at elaboration for any other value. The 16-lane stage table is given
below for completeness and is not built.

A slice ``l`` holds dimensions ``l``, ``32 + l``, ``64 + l`` and ``96 + l`` of
the current query row. A key takes 4 cycles, one dimension of a rank per lane
per cycle, so a row takes 512 cycles per block and a group of 16 rows takes
8,192 cycles per block.

Number formats
--------------

Every quantity below is exact unless a rounding is named. RNE is round to
nearest, ties to even.

FP8 inputs
~~~~~~~~~~

Q, K and V are OCP E4M3: sign ``s``, exponent ``e`` (4 bits, bias 7) and
mantissa ``m`` (3 bits), with no infinity. The codes 0x7F and 0xFF are NaN.
A NaN code reads as zero, and its arrival on ``q_`` or ``kv_`` sets the sticky
status bit ``STATUS.nan``. Every other code is converted to an integer in units
of 2^-9:

* ``sig = 8 + m`` for ``e >= 1`` and ``sig = m`` for ``e = 0``
* ``value = (-1)^s * sig * 2^(max(e, 1) - 1)``

The largest magnitude is 229,376 (448). Negative zero reads as zero.

Score
~~~~~

The product of a query and a key value is exact in units of 2^-18 (37 bits
signed, since 229,376^2 < 2^36). The score of row ``r`` and key ``j`` is the
exact sum over the 128 dimensions, a 44-bit two's complement integer ``S`` in
units of 2^-18. The score is rounded once to FP32 by RNE. A zero score is +0.0.
The score never overflows FP32 and is never subnormal.

Distance, mask and bias
~~~~~~~~~~~~~~~~~~~~~~~

A block descriptor carries a signed 24-bit start distance ``D``. Row ``r`` and
key ``j`` of the block have the distance ``d = D + r - j``. A key with
``d < 0`` is masked: it adds nothing and leaves the running max unchanged. The
distance is stepped key by key from ``D + r`` at key 0.

The bias is ``b = -d * 2^-s``, with the head shift ``s`` in 0..15 from the
``SHIFT`` register. It is exact in FP32 because ``d < 2^24``. A zero distance
gives ``b = +0.0``.

Exponent argument
~~~~~~~~~~~~~~~~~

* ``x1 = RNE32(score + b)``. An exact zero gives +0.0.
* ``x = RNE32(x1 * L)``, where ``L`` is log2(e) rounded to FP32 (0x3FB8AA3B,
  1.44269502162933349609375). An exact zero gives +0.0.

No operand or result of these two operations is an infinity, a NaN or a
subnormal, so the FP32 units handle normal numbers and zero only.

Running max
~~~~~~~~~~~

``x`` is rounded up to 16 fraction bits: ``xq = ceil(x * 2^16)``, a signed
integer. Its ceiling is ``c = ceil(xq / 2^16)``, which equals ``ceil(x)``, and
the fraction below the ceiling is ``g = c * 2^16 - xq``, in 0..65535.

The running max ``m`` is a signed 32-bit integer, the largest ``c`` over the
unmasked keys of the row so far. Before the first unmasked key it is
INT32_MIN (0x80000000). For an unmasked key, ``m' = max(m, c)`` and the
increase is ``k = m' - m``, saturated at 63. A masked key has ``k = 0``.

Exponential
~~~~~~~~~~~

``p = 2^(x - m')`` is an unsigned 1.15 number (16 bits, 32,768 is 1.0). With
``n = m' - c`` (a non-negative integer) and ``g`` from above:

* ``i = g[15:10]`` and ``t = g[9:0]``
* ``e2 = T[i] - (((T[i] - T[i + 1]) * t) >> 10)``
* ``p = e2 >> n``, which is zero for ``n >= 16``

``T[i] = round(2^15 * 2^(-i/64))`` for ``i`` in 0..64 (no entry is a tie):

.. code-block:: text

   32768 32415 32066 31720 31379 31041 30706 30376 30048 29725 29405 29088 28774
   28464 28158 27855 27554 27258 26964 26674 26386 26102 25821 25543 25268 24995
   24726 24460 24196 23936 23678 23423 23170 22921 22674 22430 22188 21949 21713
   21479 21247 21019 20792 20568 20347 20127 19911 19696 19484 19274 19066 18861
   18658 18457 18258 18061 17867 17674 17484 17296 17109 16925 16743 16562 16384

A masked key has ``p = 0``.

Accumulation and rescale
~~~~~~~~~~~~~~~~~~~~~~~~

For every key, in key order, the running sum and the 128 PV accumulators are
updated as follows.

* ``sum' = (sum >> k) + p * 2^17``. The sum is unsigned 40 bits in units of
  2^-32 (up to 128).
* ``acc'[d] = (acc[d] >>> k) + floor(p * v[d] / 2)``. Each accumulator is signed
  40 bits in units of 2^-23. ``v[d]`` is the V value of dimension ``d`` in units
  of 2^-9, so ``p * v[d]`` is in units of 2^-24, and the floor drops its last
  bit (towards minus infinity). ``>>>`` is an arithmetic shift, so a negative
  accumulator shifted by 39 or more becomes -1.

Every row of every computed block starts with ``sum = 0``, ``acc = 0`` and
``m = INT32_MIN``. Neither can overflow: the sum is at most 128 * 2^32 and each
accumulator at most 128 * 2^15 * 229,376 / 2 in magnitude.

Outputs
~~~~~~~

A partial of a computed row carries ``m`` as int32, the sum as
``RNE32(sum * 2^-32)`` and the 128 outputs as ``RNE32(acc[d] * 2^-23)``. Zero
converts to +0.0. A row whose keys are all masked returns a full partial with
``m = INT32_MIN``, sum +0.0 and all outputs +0.0. An empty partial (a row of a
skipped block) is a header beat alone, with its empty flag set, ``m =
INT32_MIN`` and sum +0.0, and its outputs are implied as +0.0.

Bound test
----------

The tile computes, for every descriptor, exact fixed-point bounds in units of
2^-25. The group's norm ``N`` is the largest L1 norm of its rows, the sum of
the absolute values of a row's 128 query values in units of 2^-9 (25 bits
unsigned). ``kexp`` is the descriptor's signed 5-bit key-magnitude exponent
(every key value of the block is at most 2^kexp in magnitude), ``kexp_diag``
the group's, and ``margin`` the ``MARGIN`` register in units of 2^-8.

* best biased score ``U = N * 2^(kexp + 16) - max(D - 127, 0) * 2^(25 - s)``
* diagonal's worst ``W = -N * 2^(kexp_diag + 16)``
* the block is skipped when ``U < W - margin * 2^17``
* the block is also skipped when it is fully masked, ``D + R - 1 < 0``

``W`` is a lower bound on every row's final max, because the key at distance 0
has bias 0. The terms fit 58 bits. The test is made once per descriptor with
the group's context, and does not depend on which rows are computed.

Pipeline
--------

Cycle 0 is the cycle in which the K macros of rank 0 hold the read address of
key ``j``; the macro reads at the end of cycle 0. Ranks 1 to 3 follow in
cycles 1 to 3, so rank ``c`` of key ``j`` is read in cycle ``4j + c`` counted
from the row's first read. The table gives the stage that works in each cycle,
for the last rank of a key where a stage spans the key.

.. list-table:: K read to p at LANES = 32
   :header-rows: 1

   * - cycle
     - stage
     - unit
   * - 0 to 3
     - ranks 0 to 3 of the key are read
     - kv_buffer
   * - +1
     - macro output, rank mux at the top of the band, k register
     - kv_buffer, qk_lane
   * - +2
     - sign, exponent sum and 4x4 significand product
     - qk_lane
   * - +3
     - alignment to the exact 37-bit product
     - qk_lane
   * - 4 to 7
     - lane sum of the four dimensions (39 bits)
     - qk_lane
   * - 8 to 10
     - carry-save reduction over the lanes, root at the array centre
     - score_reduce
   * - 11
     - carry-propagate add, exact 44-bit score
     - score_reduce
   * - 12 to 13
     - FP32 RNE conversion
     - score_reduce
   * - 14 to 15
     - FP32 add of the bias, RNE
     - softmax_unit
   * - 16 to 17
     - FP32 multiply by log2(e), RNE
     - softmax_unit
   * - 18
     - rounding up to 16 fraction bits, ceiling and fraction
     - softmax_unit
   * - 19
     - running max compare and shift amount, beside the table lookup
     - softmax_unit
   * - 20
     - interpolation and the right shift that gives p
     - softmax_unit
   * - 21 to 22
     - broadcast of p and the shift to every band
     - softmax_unit, pv_lane

p and the shift of key ``j`` are in the PV lane registers from cycle
``4j + 23`` for four cycles, so the K read to p latency is 23 cycles against
the limit of 24. The V macros of rank ``c`` are read in cycle ``4j + 21 + c``
(the K read schedule delayed by 21 cycles), so that v of rank ``c`` is in the
v register in cycle ``4j + 23 + c`` and meets p in cycle ``c`` of the key. K
and V macros of a rank are therefore read in the same phase of the 4-cycle key
period. The running max, the running sum and every PV accumulator are updated
once per key. Each PV accumulator sits in a 4-entry rotation, so its shift and
add may take two cycles. From release 1.2 the four accumulators of a lane stay
in place instead, each behind a clock gate of its own that opens only in its
rank's cycle of a key, and the update reads its rank's accumulator through a
one-hot selector. The contract testbench checks in every lane and every
bench run that p reaches the PV lane registers 23 cycles after the read of
rank 0 of its key.

From release 2.1 the update of rank ``c`` takes two cycles. In cycle
``4j + 23 + c``, beside the product, the accumulator of rank ``c`` is read
through a selector on the rank count, shifted right by the key's ``k`` (or
replaced by zero for a row's first key) and registered. In cycle
``4j + 24 + c`` the product is added and the accumulator is written, the same
cycle as in the one-cycle form. The accumulator's previous write was in cycle
``4j + 20 + c``, and the drain copies the four accumulators one cycle after
rank 3's write of the row's last key, so the early read and the drain see the
values of the one-cycle form. Assertions in the lane check in every bench run
that each write follows its read by exactly one cycle, that no accumulator is
written or read again between the two, and that no drain falls in the update
cycle of a row's last key.

At LANES = 16, which is not built, the reads of a key take 8 cycles (the A and
B words of a rank in turn), the lane sum ends in cycle 11, the carry-propagate
add folds into the conversion (12 and 13) and the broadcast takes one cycle, so
p reaches the lanes in cycle 24.

Row parameters travel with the row's first key. The row's start distance
``D + r`` and the shift ``s`` are loaded into softmax_unit when that key reaches
the bias stage, so a change of ``SHIFT`` or of the group between rows never
applies to keys of an earlier row. From release 2.1 softmax_unit registers
them from the scheduler's issue of that key, at the edge at which score_reduce
registered them before, and holds them until the next row's first issue.

Data paths
----------

KV buffer
~~~~~~~~~

Eight fakeram_256x128 macros hold K and eight hold V. Rank ``c`` (dimensions
``32c`` to ``32c + 31``) is split into half A (the first 16 dimensions, lanes 0
to 15) and half B (lanes 16 to 31). A macro word holds 16 dimensions of one key,
byte ``i`` being dimension ``32c + 16h + i`` for half ``h``. The address is
``{buffer, key[6:0]}``, so each macro holds both 128-key buffers. Read data is
used only in the cycle after the read and never relied on to hold.

A fill beat carries 64 dimensions of one key and writes the A and B macros of
two ranks: beat ``2j`` holds dimensions 0 to 63 of key ``j`` (ranks 0 and 1)
and beat ``2j + 1`` dimensions 64 to 127 (ranks 2 and 3). The 256 K beats of a
block come first and the 256 V beats follow, 512 beats a block. A macro is
read in one cycle of four, so the two ranks of a beat are both idle in two
cycles of four while a row runs. The write scheduler holds two beats and writes
a beat in a cycle in which neither of its ranks is read, in either order.
``kv_ready`` counts a beat written in the same cycle, so the fill runs at one
beat a cycle while the lanes compute.

A block starts only when all 512 beats of its buffer half have been written.
The fill of block ``n + 1`` then overlaps the computation of block ``n``.

Query buffer
~~~~~~~~~~~~

The fakeram7_64x256 macro holds the query group, row ``r`` at words ``4r`` to
``4r + 3``, word ``c`` holding dimensions ``32c`` to ``32c + 31``. The L1 norm of
each row is summed exactly as it arrives. Before a row runs, its four words are
read and broadcast to the slices, which keep a double buffer of four query
values, so the next row loads while the current row computes.

Lanes, reduction and softmax
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each QK lane forms one exact product per cycle and sums the four products of
a key (one per rank) into a 39-bit lane sum. score_reduce adds the 32 lane sums
in a carry-save tree whose root lies at the centre of the lane array, and
converts the 44-bit score to FP32. softmax_unit steps the distance, masks,
adds the bias, scales by log2(e), updates the running max and sum, and
computes p and the shift, which return to every slice every 4 cycles. Each PV
lane holds four accumulators (one per rank) and a drain bank of four. At the
end of a row the accumulators move to the drain bank, and partial_out converts
and sends them while the next row accumulates.

Scheduling
----------

Groups
~~~~~~

A group arrives on ``q_`` as a header beat (row count ``R``, ``kexp_diag`` and
a 16-bit group tag) followed by 4 beats a row. The header is taken only while
``CTRL.enable`` is set and a context slot is free, and the tile samples
``SHIFT`` and ``MARGIN`` with it. The group context (tag, ``R``, ``s``,
margin, norm, ``kexp_diag``) is held twice, in the pending and the active
slot, so the next group loads while the current one runs. A slot is released
when its group's last descriptor has been tested and its last computed row has
been issued, or at once when all of its blocks are skipped.

Row ``r`` of the next group is written to the query macro as soon as row ``r``
of the current group is no longer needed, that is once it has been copied into
the lane buffers for the group's last computed block, or once the current group
has no computed block left. The next group's norm, skip test and first fetch
therefore come about one row time before the group boundary. With the
double-buffered lane query values, the next group's last row is written about
two row times (1,024 cycles) before the boundary, so the lanes run across the
boundary without a gap for fetch latencies up to about 450 cycles (1,024
cycles less the 512 fill beats and the skip test and request).

Descriptors and fetches
~~~~~~~~~~~~~~~~~~~~~~~

Descriptors arrive in group order, the last descriptor of a group with its
``last`` flag set. A descriptor is tested once its group's rows have all
arrived. The descriptor queue holds 16 descriptors, the running block's
included, so a run of up to 14 skipped blocks does not hold back the next
computed block's fetch. A computed block issues a fetch request as soon as a
buffer half is free, and the fetch engine answers requests in order with 512
beats each. Blocks run in descriptor order, rows of a block in order, and
partials leave in that order, empty ones included.

Rows run back to back: the first read of a row follows the last read of the
previous row in the next cycle, across block and group boundaries, whenever
the next block is filled and a drain bank is free. A row may start while at
most one earlier row is not yet drained, and it then holds its last key until
that row's drain bank has been read. A row also needs a free entry in the
16-entry partial order queue. A skipped block takes one entry for all of its
rows, and an entry is held until ``partial_out`` takes the header beat of its
partial into the output register (for a skipped block, its last row's). A run of up to 14
skipped blocks between two computed blocks therefore holds back no row,
whatever the back-pressure on ``part_``, and a row waits only for its block's
fill and a drain bank. For example, while ``part_ready`` holds the last beat
of a block's last partial, the next block's rows 0 and 1 run, and row 1 holds
its last key, because row 0's drain bank waits for the port. In release 2.2
an entry is held until the last beat of its partial has left the port, so
there the held partial, 14 skipped blocks and the next block's row 0 fill the
queue, and row 1 waits for room. In releases up to 2.1 each empty partial
takes an entry of an 8-entry queue, so more than six empty partials between
two computed rows stop the lanes until the earlier row's partial has left,
for about 190 cycles.

A computed block whose last fill beat is taken after every earlier partial has
been sent, and three or more cycles after the fill beat before it, finds the
lanes idle and the write staging empty. That beat is written in the next
cycle, the block's first row starts in the first key slot after the fill is
seen done, and its first partial beat leaves 545 to 548 cycles after the last
fill beat, by the slot phase. Releases 1.0 to 2.3 have the same latency.

Throughput
~~~~~~~~~~

The throughput figure is ``pair_rate_pct = 100 * pairs * 128 / (LANES *
cycles)``, where ``pairs`` counts ``R * 128`` for each computed block and
``cycles`` runs from the first K read to the last K read of the run, group and
block boundaries included. The ``PERF_WINDOW`` register gives ``cycles`` and
``PERF_READS`` the number of K read cycles. From release 1.1, ``PERF_SKIPS``
gives the number of skipped blocks, by either test. The target is at least 96
on the sustained workload: full groups of 16 rows, runs of 3 to 5 skipped
blocks between computed ones, and a fetch latency of 256 cycles.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk_ctl`` is ``clk`` passed by one ``clock_gate`` whose enable is the
registered ``ctl_phase`` input, guarded so that the enable is never high in two
cycles in a row. ``clk_ctl`` therefore has the edges 1, 2 and 5 of ``clk`` and a
period of 1.666 ns. The chip's clock controller drives ``ctl_phase`` for all 64
tiles, so that every tile's control edges line up with the AXI fabric. The
``ctl_phase`` register and the guard are left out of both resets, because they
settle from ``ctl_phase`` within two cycles, and neither reset stops or speeds
up either clock. Crossings between ``clk`` and ``clk_ctl`` are synchronous and
are timed at one core period, with no synchronizer and no exception.

Register groups that load rarely are clock gated through ``clock_gate``: the
query double buffer, the drain banks, the fill staging, the descriptor queue,
and the lane pipelines while no key is in flight. Release 1.2 adds a gate for
each PV accumulator, open in its rank's cycle of a key, and one for each
lane's drain output register, open in the cycle after the drain bank or the
drain index changes. Release 2.1 adds a gate for the partial header register
in partial_out, open while a header is ready to be loaded. It also opens the
fill staging gate of the slot that takes the next beat in every cycle in which
``kv_ready`` is high, not only with a beat, so that the enable comes from
registers. Every clock gate is open while its domain's reset is active, so
that a synchronous reset reaches gated registers.

Resets
~~~~~~

Both resets are synchronous and active low. Each is registered once at entry
in its own domain, and the logic behind every port is reset by that registered
copy. Every ready and valid output is low in each cycle in which its domain's
registered reset is active, so no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - the core domain: contexts, descriptor queue, fill state, pipeline,
       drain banks, partial queue, ``STATUS.nan``, performance counters
     - control registers, macro contents, ``ctl_phase`` register and guard
     - 4 ``clk`` cycles
   * - ``ctl_rst_n``
     - control registers to their reset values (so ``CTRL.enable`` is 0), the
       AXI slave state
     - the core domain, macro contents
     - 3 ``clk_ctl`` cycles (6 ``clk`` cycles)

A core reset alone clears the core domain. The stream partners on ``q_``,
``kv_``, ``desc_``, ``fetch_`` and ``part_`` are reset with it. A control reset
alone returns the registers to their reset values, and the AXI interconnect is
reset with it. The core finishes the group that it holds with the shift and
margin that it sampled, and takes no new header until ``CTRL.enable`` is set
again. The minimum lengths cover the entry register, the opening of the
clock gates and one edge with the registers in reset.

Test
~~~~

Every flip-flop is scanned. The flops are ASAP7 SDFH cells, which have only
QN, so chains invert. There are 32 chains, ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after the first placement. ``scan_en`` also drives the
test enable of every clock gate, so in shift mode the control gate passes
every ``clk`` edge and both domains shift together at 100 MHz. In the RTL the
scan outputs are tied low.

Floorplan
---------

The die is a 2:1 rectangle sized at 63% utilization from the first synthesis.
Its size was fixed at RTL freeze at 363.264 x 181.632 um.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north band, 84 um
     - the 16 KV macros in one row, in pairs whose pin edges face a shared
       channel, A macros over the west half and B macros over the east half
   * - distribution band under the macros
     - rank muxes, fill write staging, tile_sched
   * - lane array
     - 32 column bands, lane 0 at the west
   * - south band
     - score_reduce and softmax_unit at the centre, the reduction tree under
       the bands
   * - west end
     - query macro with its pins facing east, q_buffer, axil_regs
   * - east end
     - partial_out

Every lane register (operands, product pipeline, lane sum, accumulators and
drain bank) is placed by a script in its band before global placement and
fixed. Inside a band each register bus stands as a column with bit 0 at the
south. Pins lie on the edges named in the interface specification: M5 at the
north and south, M4 and M6 at the west and east.

Signals route on M1 to M7. Every third M7 track over the whole die is left
without a wire, pin or via pad, because the top routes its KV distribution bus
there. The power grid has straps on M8 and M9 only, with the supply pins on M9.
The M8 straps run parallel to the cell rails and the macros' M4 supply stripes,
so both are joined by via stacks where the vertical M9 straps cross them.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - timing
     - 0.833 ns at SS with 25 ps setup and 8 ps hold uncertainty, 5% OCV, 10%
       on the typical-only SRAM views, hold also at FF
   * - port delays
     - ``q_`` 375 ps, ``kv_`` 415, ``desc_`` and ``fetch_`` 415, ``part_`` 330,
       ``s_axi_`` 665 on ``clk_ctl``, each way
   * - 1.3 GHz grade
     - 0.769 ns, and port delays ``q_`` 347 ps, ``kv_``, ``desc_``, ``fetch_``
       and the south ports 384, ``part_`` 305, ``s_axi_`` and ``ctl_rst_n`` 614
       on ``clk_ctl``
   * - cell mix
     - SLVT at most 25% of cells
   * - static drop
     - 2.5% per rail, with 4 mW per SRAM
   * - throughput
     - pair_rate_pct at least 96
