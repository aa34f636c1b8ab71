Llanidloes-ATTN units
=====================

This document gives the signals between the units of ``attn_tile`` and the
cycle in which each is valid. Cycle numbers follow the specification's
pipeline section: cycle 0 is the cycle in which the K macros of rank 0 hold the
address of key 0 of a row. Every signal below leaves its unit from a register
unless the table says otherwise.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_ctl_gate``
     - ``clock_gate`` for ``clk_ctl``, its kit cell ``u_cell``
   * - ``u_regs``
     - ``axil_regs``, on ``clk_ctl``
   * - ``u_q_buffer``
     - ``q_buffer``, with ``u_sram`` (``sram_q``, holding ``u_macro``)
   * - ``u_kv_buffer``
     - ``kv_buffer``, with ``g_rank[c].g_half[h].u_k`` and ``.u_v``
       (``sram_kv``, each holding ``u_macro``), ``h`` = 0 for half A
   * - ``u_sched``
     - ``tile_sched``
   * - ``g_slice[l].u_qk``, ``g_slice[l].u_pv``
     - ``qk_lane`` and ``pv_lane`` of slice ``l``
   * - ``u_reduce``
     - ``score_reduce``
   * - ``u_softmax``
     - ``softmax_unit``
   * - ``u_partial``
     - ``partial_out``

Every clock gate is a ``clock_gate`` instance with ports ``clk``, ``enable``,
``test_enable`` and ``gated_clk``, and its kit cell is ``u_cell``
(ICGx1_ASAP7_75t_R). ``test_enable`` is ``scan_en``. The core reset enters
through one register, ``rst_core``, and the control reset through one register
on ``clk_ctl``, ``rst_ctl``. Both are active high inside the tile.

From release 2.1 ``tile_sched``, ``q_buffer`` and ``kv_buffer`` also take the
reset pin ``rst_n``, from which ``rst_core`` is registered, so that
``desc_ready``, ``q_ready`` and ``kv_ready`` can be loaded a cycle ahead, reset
included. ``partial_out`` takes ``scan_en`` for the clock gate of its header
register.

Read issue
----------

``tile_sched`` issues one read of a K rank per cycle while a row runs. A
command in cycle -1 reads in cycle 0.

.. list-table:: tile_sched to kv_buffer and the datapath, cycle -1
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``issue_valid``
     - 1
     - a K read of one rank is issued
   * - ``issue_buffer``
     - 1
     - buffer half
   * - ``issue_key``
     - 7
     - key ``j``
   * - ``issue_rank``
     - 2
     - rank ``c``, which is also the phase in the key
   * - ``issue_first``
     - 1
     - key 0 of a row
   * - ``issue_last``
     - 1
     - key 127 of a row
   * - ``issue_distance``
     - 25
     - ``D + r``, signed, valid with ``issue_first``
   * - ``issue_shift``
     - 4
     - the row's head shift ``s``, valid with ``issue_first``

A key's four ranks are issued in four consecutive cycles, ranks 0 to 3. The
scheduler may leave whole 4-cycle key slots empty (``issue_valid`` low for all
four), and the datapath then sees no key.

``kv_buffer`` registers the address and chip enable of each K macro from the
command, so the macros of rank ``c`` read at the end of cycle 0. It delays the
command by 21 cycles to read the V macros of the same rank and key. The rank
mux select is registered beside the macros.

.. list-table:: kv_buffer to the slices
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``k_data``
     - ``8 * LANES``
     - byte ``l`` for lane ``l``: the K read of cycle ``t``, valid in cycle
       ``t + 1`` after the rank mux (not registered)
   * - ``v_data``
     - ``8 * LANES``
     - the V read of cycle ``t``, valid in cycle ``t + 1`` (not registered)

``qk_lane`` registers its byte of ``k_data`` at the end of cycle ``t + 1``, and
``pv_lane`` its byte of ``v_data`` likewise. The lanes, ``score_reduce`` and
``softmax_unit`` carry the issue fields down their own control pipelines,
with a registered copy of the control in every slice.

From release 2.1 ``softmax_unit`` takes ``issue_valid``, ``issue_rank``,
``issue_first``, ``issue_distance`` and ``issue_shift`` from the scheduler. It
registers the row's start distance and shift (``bias_start_distance``,
``bias_start_shift``) at the issue of rank 0 of the row's first key, the edge
at which ``score_reduce`` registered them before, and holds them until the next
row's. ``score_reduce`` no longer takes ``issue_distance`` or ``issue_shift``.

Query load
----------

``q_buffer`` reads the four words of a row and broadcasts them. Lane ``l``
writes byte ``l`` of word ``c`` into entry ``c`` of the query bank that is not
in use.

.. list-table:: q_buffer to the slices
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``q_load_valid``
     - 1
     - a word is on ``q_load_data``
   * - ``q_load_word``
     - 2
     - word ``c``
   * - ``q_load_data``
     - 256
     - dimensions ``32c`` to ``32c + 31``

A slice switches to the other bank when key 0, rank 0 of a row reaches its
product stage (cycle 2 of the row). ``tile_sched`` requests the load of row
``r + 1`` no earlier than cycle 8 of row ``r``, and issues row ``r + 1`` only
after the load has completed. The first row after an idle pipeline waits for
its load.

Score and p
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - width
     - cycle
   * - ``lane_sum``
     - each ``qk_lane`` to ``score_reduce``
     - 39
     - valid in cycle 8 for the key of cycle 0
   * - ``score``, ``score_valid``
     - ``score_reduce`` to ``softmax_unit``
     - 32, 1
     - FP32 score valid in cycle 14, with the key's first and last flags and
       row fields carried alongside. From release 2.1 the row fields are not
       carried.
   * - ``p``, ``shift``, ``p_valid``, ``p_first``, ``p_last``
     - ``softmax_unit`` to every ``pv_lane``
     - 16, 6, 1, 1, 1
     - valid in cycle 22 for four cycles; ``pv_lane`` registers them (valid in
       cycle 23)
   * - ``row_max``, ``row_sum``, ``row_valid``
     - ``softmax_unit`` to ``partial_out``
     - 32, 40, 1
     - one pulse after the last key of a row

``p_first`` marks key 0 of a row: the lane clears its accumulators before
adding. ``p_last`` marks key 127: the lane moves each accumulator into its
drain bank after the key's update.

From release 2.1 the update of rank ``c`` takes two cycles, as the
specification's pipeline section gives. The lane reads its accumulator in cycle
``23 + c`` and shifts it by ``shift``, or replaces it by zero when ``p_first``
is set, and adds the product and writes the accumulator in cycle ``24 + c`` as
before.

Drain
-----

``partial_out`` reads the drain banks one accumulator index at a time.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - width
     - meaning
   * - ``drain_select``
     - ``partial_out`` to every ``pv_lane``
     - 2
     - accumulator index ``c`` (dimension ``32c + l`` of lane ``l``)
   * - ``drain_data``
     - each ``pv_lane`` to ``partial_out``
     - 40
     - entry ``drain_select`` of the drain bank, registered in the lane
   * - ``drain_release``
     - ``partial_out`` to ``tile_sched``
     - 1
     - the drain bank's row has been read and may be overwritten

``tile_sched`` issues key 127 of a row only when every earlier row's drain
bank has been released, so a drain bank is never overwritten before it is
read, whatever the back-pressure on ``part_``.

Partial order
-------------

``tile_sched`` pushes entries into the 16-entry order queue of
``partial_out`` in the order in which partials leave: an entry for each
computed row when its first key is issued, and one entry for each skipped
block, with its last row, when the scheduler reaches that block in
descriptor order. The scheduler counts each entry against the queue's
depth until ``partial_out`` takes the entry's last header into the output
register (``order_pop``), and then holds it in ``entry_sending`` until its
last beat leaves (``part_retire``), so that ``STATUS.idle`` waits for it.
Only one entry is sent at a time. In release 2.2 the count holds an entry
until its last beat leaves, and in releases up to 2.1 the queue has 8
entries and a skipped block takes one for each row.

.. list-table:: order entry
   :header-rows: 1

   * - field
     - width
   * - ``empty``
     - 1
   * - ``tag``
     - 16
   * - ``block``
     - 32
   * - ``row``
     - 4

A computed entry waits for its row's ``row_valid`` and drain bank. A skipped
block's entry gives an empty partial for each of its rows, one a cycle, as
soon as it is at the head of the queue, and leaves with the last.

Groups and fill
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``header_allow``
     - ``tile_sched`` to ``q_buffer``
     - a context slot is free and ``CTRL.enable`` is set (up to release 2.0)
   * - ``header_room_next``
     - ``tile_sched`` to ``q_buffer``
     - From release 2.1, a context slot is free in the next cycle (not
       registered)
   * - ``header_ready``
     - ``q_buffer`` to ``tile_sched``
     - From release 2.1, a header may be taken if ``CTRL.enable`` is set.
       ``tile_sched`` loads the free slot's header fields, ``SHIFT`` and
       ``MARGIN`` in every cycle in which it is high, so the slot keeps those
       of the cycle in which the header is taken.
   * - ``header_take``, ``header_rows``, ``header_kexp``, ``header_tag``
     - ``q_buffer`` to ``tile_sched``
     - a header was accepted, with its fields; ``tile_sched`` samples
       ``SHIFT`` and ``MARGIN`` in the same cycle
   * - ``row_free``
     - ``tile_sched`` to ``q_buffer``
     - 16 bits, row ``r`` of the query macro may be written (up to release
       2.0)
   * - ``write_row``
     - ``q_buffer`` to ``tile_sched``
     - From release 2.1, the row that ``q_buffer`` writes or waits to write
   * - ``row_free_next``, ``following_row_free_next``,
       ``first_row_free_next``
     - ``tile_sched`` to ``q_buffer``
     - From release 2.1, row ``write_row``, row ``write_row + 1`` and row 0 of
       the query macro may be written in the next cycle, the last for a header
       taken in this cycle (not registered)
   * - ``rows_done``, ``rows_norm``
     - ``q_buffer`` to ``tile_sched``
     - the last row of the group has been written, with the group's norm
   * - ``q_read_request``, ``q_read_row``, ``q_read_done``
     - between ``tile_sched`` and ``q_buffer``
     - load a row into the slices' free query bank
   * - ``q_read_next``
     - ``tile_sched`` to ``q_buffer``
     - From release 2.1, a load is requested in this cycle, so
       ``q_read_request`` is high in the next (not registered)
   * - ``fill_push``, ``fill_buffer``
     - ``tile_sched`` to ``kv_buffer``
     - a fetch request moved, for this buffer half
   * - ``fill_done``, ``fill_done_buffer``
     - ``kv_buffer`` to ``tile_sched``
     - the 512 beats of that buffer half have been written
   * - ``nan_seen``
     - ``q_buffer`` and ``kv_buffer`` to ``tile_sched``
     - a NaN code was accepted on ``q_`` or ``kv_``

``tile_sched`` also holds ``STATUS``, the performance counters and the
descriptor queue, and drives ``fetch_``. ``axil_regs`` gives ``enable``,
``shift`` and ``margin`` to the core, and takes ``STATUS`` and the counters
back, all as synchronous crossings timed at one core period. From release 2.1
``enable`` goes to ``q_buffer``, which gates the header ready with it at the
``q_ready`` pin, and ``tile_sched`` no longer takes it.
