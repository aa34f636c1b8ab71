Timing with the bus on the reserved M7 tracks
=============================================

The chip runs its KV distribution bus on the tile's reserved M7 tracks, which
the tile's own extraction leaves empty. This run times the final database of
the first routed run (the record of the first route and sign-off) three times,
with ``make coupling THREADS=4`` from ``mk/coupling.mk``, each time with the
extraction rules and options of the final stage:

* Tile alone, as in the final stage. This case reproduces the final stage's
  figures to the tenth of a picosecond.
* Quiet bus, with one net on each of the 1,892 reserved tracks, a 32 nm M7
  wire over the full die height. A net without a terminal is extracted as
  grounded metal beside the others, and its coupling counts once, as ground.
* Switching bus, with the same wires and a terminal at each south end for the
  extraction alone, so that the couplings to the bus are listed. They are
  folded into ground at twice their value and the bus nets are dropped before
  the timer reads the SPEF.

The timer's SPEF reader has a coupling factor, but it scales every coupling in
the file, the tile's own among them, so the switching case does not use it.
The reserved-track obstructions stay in place, because the tile alone
extracts to the same SPEF with and without them. With the terminals, each tile
net's total capacitance equals that of the quiet case to within 0.1 aF. The
three sessions took 77 s on 4 threads.

Results
-------

Setup is at SS and hold at FF unless the row says otherwise, in functional
mode (``scan_en`` at 0). With ``scan_en`` free the shift paths are timed at
the core period, as in the flow, so that row is no sign-off figure.

.. list-table::
   :header-rows: 1

   * - figure
     - tile alone
     - quiet bus
     - switching bus
   * - setup WNS
     - +12.6 ps
     - -18.4 ps
     - -66.3 ps
   * - setup TNS
     - 0
     - -43.6 ps
     - -1,082.5 ps
   * - setup endpoints below zero
     - 0
     - 5
     - 61
   * - setup WNS at FF
     - +183.6 ps
     - +166.8 ps
     - +143.8 ps
   * - hold WNS
     - +12.1 ps
     - +11.8 ps
     - +7.0 ps
   * - hold WNS at SS
     - +31.3 ps
     - +27.1 ps
     - +18.2 ps
   * - setup WNS, ``scan_en`` free
     - -445.1 ps
     - -480.6 ps
     - -549.4 ps
   * - ``clk`` mean insertion at SS, spread
     - 281.3 ps, 22.8 ps
     - 296.7 ps, 25.6 ps
     - 320.4 ps, 39.6 ps
   * - total net capacitance
     - 248.8 pF
     - 262.1 pF
     - 279.0 pF
   * - slew violations
     - 0
     - 0
     - 4, up to 382 ps against 320 ps

8,063 nets couple to the bus, with 16.93 pF in all. The quiet case adds only
13.27 pF, because the bus also screens couplings between the tile's own wires
on either side of a reserved track. The most coupled nets are the north-edge
port nets (``fetch_data[6]`` 13.96 fF, ``kv_data[27]`` 13.84 fF), which run on
M7 from their pins past the SRAM row, parallel to the bus. 190 clock nets
couple 830 fF to it, at most 13.10 fF on one net.

The worst paths and their nets, in fF (net total, and coupling to the bus):

.. list-table::
   :header-rows: 1

   * - path
     - net
     - tile alone
     - quiet bus
     - to the bus
     - switching bus
   * - ``kv_valid`` to the enable of ``u_kv_buffer.g_stage[0]``'s clock gate,
       worst setup in all three cases
     - ``kv_valid``
     - 9.49
     - 17.01
     - 13.34
     - 30.35
   * - 
     - ``_070791_``
     - 3.04
     - 3.06
     - 0
     - 3.06
   * - ``u_reduce.score[0]`` to ``u_softmax.u_add.difference[23]``, worst
       register path with a switching bus (-11.0 ps)
     - ``net9755``
     - 6.13
     - 8.90
     - 5.20
     - 14.10
   * - ``u_reduce.score[5]`` to the same register, worst register path with
       a quiet bus (+23.4 ps)
     - ``_016845_``
     - 8.18
     - 10.32
     - 3.80
     - 14.12
   * - ``g_slice[21].u_pv.update_shift[5]`` to ``accumulator[39]``, worst
       register path alone (+28.8 ps)
     - ``net1043``
     - 6.90
     - 6.91
     - 0
     - 6.91
   * - ``g_slice[24].u_pv.accumulator[109]`` to ``g_slice[24].u_qk.product[12]``
       (SI), worst hold with a switching bus
     - ``_011129_``
     - 1.41
     - 1.42
     - 0
     - 1.42

Every other net on these paths changes by less than 0.03 fF.

Cause
-----

The worst path is the ``kv_valid`` input, whose delay counts from the mean
clock arrival at the registers. From the tile alone to the switching bus its
launch reference moves 40.3 ps later with the mean insertion, its own edge
takes 30.9 ps longer and the port buffer 36.1 ps longer (input slew 49 to
130 ps), while the clock gate's clock arrives 31.1 ps later.

.. code-block:: text

   switching, scan_en low: slow setup worst slack -66.3 ps, total negative -1082.5 ps
     30.9  130.5   49.0  809.0 ^ kv_valid (in)
      5.2   33.8  100.0  909.0 ^ port_buffer_513/Y (BUFx4_ASAP7_75t_R)

Of the 61 failing endpoints with a switching bus, 55 start at ``kv_valid``, 2
at ``part_ready``, 1 at ``desc_valid`` and 3 at registers (``u_reduce.score[0]``
and ``[5]``, ``g_slice[10].u_pv.accumulator[142]``). These counts come from a
separate timing session on the same SPEF. With a quiet bus all 5 start at
``kv_valid``. On the worst hold path with a switching bus the capture clock
arrives 36.4 ps after the launch clock, and the spread of ``clk`` insertion at
FF grows from 16.4 to 21.4 ps.

Conclusion of the first run
---------------------------

The bus costs 31 ps of setup at SS when it is quiet and 79 ps when it
switches, so the current layout misses setup once the chip's bus is present.
Hold still passes at FF with 7.0 ps. The bus runs are worse than the tile
alone at every corner, so the hand-off Liberty must come from the switching
bus's parasitics. Setup has not yet been closed with the bus present. No
repair has been made.

Fix and second run
------------------

Three changes followed, in the layout scripts of commit 7c046ee:

* The clock routes on M4 to M6 only, so no clock wire runs beside the bus.
* The last repair on extracted wires in the route stage works on an
  extraction with the switching bus, folded as above, instead of the tile
  alone.
* The slow hand-off Liberty view is written from the switching case. The
  fast view stays with the tile alone, which is the worse case for hold once
  the clock is off M7.

The layout was rebuilt from the floorplan with these scripts (and the grid and
outline of commits 67f1a5c and ae5d8b6), and ``make coupling`` timed its
final database again. A second round of bus extraction and repair was tried
and gained nothing, so the stage keeps one.

.. list-table::
   :header-rows: 1

   * - figure
     - tile alone
     - quiet bus
     - switching bus
   * - setup WNS at SS, first routed layout
     - +12.6 ps
     - -18.4 ps
     - -66.3 ps
   * - setup WNS at SS, rebuilt
     - +16.6 ps
     - +13.6 ps
     - -0.8 ps
   * - setup endpoints below zero, rebuilt
     - 0
     - 0
     - 1
   * - hold WNS at FF, rebuilt
     - +9.6 ps
     - +11.5 ps
     - +11.5 ps

The one endpoint left is again the fill staging clock gate, now that of
``u_kv_buffer.g_stage[1]``, from ``kv_valid``. The port net carries 33.5 fF
and the gate's clock arrives 115 ps after the edge, against about 313 ps for
the registers from which the port delay counts, so its enable has about 200 ps
less than a register path. Repair cannot shorten the port net, and the miss
stands in the pending list with its figure.

.. code-block:: text

   switching, scan_en low: slow setup worst slack -0.8 ps, total negative -0.8 ps
   Startpoint: kv_valid (input port clocked by clk)
   Endpoint: u_kv_buffer.g_stage[1].u_gate.u_cell (rising clock gating-check end-point clocked by clk)
     33.5  141.7   52.2  780.2 ^ kv_valid (in)
                     -66.4  856.7   library setup time

Third run, with the chains stitched by leaf
-------------------------------------------

Once the scan chains were stitched again by clock leaf after the tree
(commit 3467d6a), the same repair left hold at FF at +3.6 ps on the tile
alone, because hold repair saw the data slowed by the bus, and the switching
case at -36.6 ps, because the repair times the nets that it changes on their
global routes without the bus. The route stage now repairs setup twice on a
fresh switching-bus extraction and then setup and hold on the tile alone
(commit ca75255). The layout rebuilt from a clean checkout of that commit
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - tile alone
     - quiet bus
     - switching bus
   * - setup WNS at SS
     - +11.3 ps
     - +5.4 ps
     - -15.3 ps
   * - setup endpoints below zero
     - 0
     - 0
     - 33
   * - hold WNS at FF
     - +9.4 ps
     - +10.3 ps
     - +7.5 ps

The two worst endpoints are the fill staging clock gates behind ``kv_valid``
(-15.3 and -12.5 ps). The other 31 miss by under 7 ps, in the PV
accumulators, the query macro's write data, ``partial_out`` and the
``kv_ready`` and ``desc_ready`` outputs. One round of bus repair gave -36.6 ps
and the second -15.3 ps, so each round on extracted wires gains less, and
the stage stops at two.

With the port nets held (commit e3dc112), the layout rebuilt once more gave
+12.2 ps for the tile alone, +6.8 ps with the quiet bus and -22.2 ps at 19
endpoints with the switching bus, hold at FF +12.1 ps. The worst two are
again the fill staging clock gates behind ``kv_valid`` (-22.2 and -19.6 ps),
and the rest miss by under 13 ps.

Fourth run, no M7 over the KV macros
------------------------------------

On the layout of commit eacf07c the port net ``kv_valid`` ran 86.1 um on M7
and 0.3 um on M5, and ``desc_valid`` and ``kv_ready`` were the same, while
``fetch_valid``, ``fetch_ready`` and the ``kv_data`` nets took M5. The router
chooses layers with their resistance in view, so it gave M7 to the long nets
with the least slack, and every M7 wire lies beside a reserved track. The
macros obstruct M1 to M4 only, so M5 over them was free.

A global-route capacity cut on M7 over the macros changed nothing, because
the router goes over an adjusted capacity where tracks are free. The floorplan
now puts M7 obstructions over each KV macro in the gaps between the grid's
pads, 216 in all (commit d771d62). Over the macro row the port nets then run
on M5 (``kv_valid`` 86.9 um), and the switching case improved from -22.2 ps
at 19 endpoints to -9.4 ps at one. That endpoint was the query macro's write
data behind ``q_valid``, whose last hold repair had put a delay buffer behind
the write mux, where the late enable meets ``q_data``, and taken the tile's
setup from +20.0 to +1.7 ps. Given the setup margin as well, hold repair pads
the early ``q_data`` branch instead (commit 8ceae77).

.. list-table::
   :header-rows: 1

   * - figure
     - tile alone
     - quiet bus
     - switching bus
   * - setup WNS at SS, layout of eacf07c
     - +12.2 ps
     - +6.8 ps
     - -22.2 ps
   * - setup WNS at SS, M7 closed over the macros
     - +1.7 ps
     - -2.9 ps
     - -9.4 ps
   * - setup WNS at SS, and hold repair with the setup margin
     - +16.5 ps
     - +11.9 ps
     - +5.4 ps
   * - setup endpoints below zero, last row
     - 0
     - 0
     - 0
   * - hold WNS at FF, last row
     - +12.2 ps
     - +12.0 ps
     - +11.7 ps

The bus now couples 13.23 pF to 7,477 nets, against 16.93 pF to 8,063 in the
first run, and 44 clock nets take 117.9 fF. The worst path with the switching
bus is ``q_valid`` to ``u_q_buffer.macro_write_data[225]``, and no path from
``kv_valid`` is among the worst.

.. code-block:: text

   switching, scan_en low: slow setup worst slack 5.4 ps, total negative 0.0 ps
   switching, scan_en low: fast hold worst slack 11.7 ps, total negative 0.0 ps
   switching, scan_en low: slow setup 0 endpoints with negative slack

Fifth run: the bus switching with the tile's nets
-------------------------------------------------

A bus wire that switches in the same direction as a tile net takes its
coupling away and speeds the net up, which can break hold. ``make coupling``
now has two more cases on the final layout of commit ef4b296 (the same layout
as b9694d2). Both read the listed extraction of the switching case again. The
early arrivals get every coupling to the bus at zero, and the late arrivals at
twice, so a hold check takes the data and its launch clock fast and the
capture clock slow, and a setup check the reverse. ``speedup`` is timed in
functional mode with ``scan_en`` low and ``speedup_shift`` with the shift
constraints. ``make check-coupling`` holds both against zero, and a damaged
shift log with a hold miss is seen to fail (``make check-coupling-faults``).

.. list-table::
   :header-rows: 1

   * - figure
     - switching
     - speedup
     - speedup_shift
   * - setup WNS at SS
     - +5.4 ps
     - +5.3 ps
     - +5,415.1 ps
   * - hold WNS at FF
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
   * - endpoints below zero (setup at SS, hold at FF)
     - 0, 0
     - 0, 0
     - 0, 0

.. code-block:: text

   coupling: 1892 bus nets, 168675 couplings on 7477 nets folded into ground at 0.0 times
   speedup, scan_en low: fast hold worst slack 11.7 ps, total negative 0.0 ps
   speedup, scan_en low: fast hold 0 endpoints with negative slack
   speedup_shift, scan_en high: fast hold worst slack 11.7 ps, total negative 0.0 ps
   speedup_shift, scan_en high: fast hold 0 endpoints with negative slack

The worst hold path in both modes is the scan path from
``g_slice[15].u_qk.stage_rank[4][0]`` to ``g_slice[15].u_qk.stage_first[0]``
on the net ``_027320_``, which does not couple to the bus, so hold needed no
repair. The setup figure of the speedup case, +5.3 ps on the path from
``q_valid``, is 0.1 ps under that of the switching case, because the capture
clock now comes early on the 44 clock nets that couple to the bus.

Not checked
-----------

* Crosstalk by timing windows was not analysed. Every coupling counts as
  ground, times zero, one or two, and every net is assumed to meet its worst
  aggressor.
* A wire on every reserved track for the full die height is assumed. The
  chip's bus may use fewer tracks or other widths.
* The sign-off command extracts the tile alone, so its timing does not see
  the bus.
* The first run timed the final database of the first routed run only, and
  the second run the rebuilt layout.
