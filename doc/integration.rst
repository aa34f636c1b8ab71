Llanidloes-ATTN integration
===========================

``attn_tile`` is one flat ASAP7 macro of 363.264 x 181.632 um, and the chip
places 64 copies of it. Each copy runs on the core clock ``clk`` at 1.2 GHz,
takes the KV fill, descriptors and fetch answers at the north edge, queries and
the AXI4-Lite control port at the west edge, and returns partials at the east
edge. The ports, registers and transfer rules are given in the interface
specification (*Llanidloes-ATTN interface*), and the clocks, resets and scan
chains in the specification (*Llanidloes-ATTN attention tile*). This document
gives what the chip needs to place, connect, time and test the macro.

The hand-off is release 1.2, a drop-in replacement for release 1.1 with the
same outline, pins, pin order, SRAM places, register map and function, which
draws less power and reads ``ID`` version 2. Figures come from the release run
of commit 65c8183 (``make signoff`` with the release bars, a clean clone) on
release 1.2's layout, unless a table names another source. The port slacks are
the output of ``make interfaces`` on that layout. Release 1.1's figures are in
its record (``runs/release_1_1.rst``) and are given here where the chip may
need them.

The 1.3 GHz grade
-----------------

Release 2.3 is the same tile in a faster grade: ``clk`` at 1.3 GHz and
``clk_ctl`` divided by two from it, with release 1.2's outline, pins, pin
order, register map and function, ``ID`` version 6. Its release run of
commit 063d072 gave SIGNOFF PASS, and every own check passed
(``runs/release_2_3.rst``). It meets the grade's clock with the chip's bus on the reserved M7 tracks, quiet,
switching or sped up (``make fast-check-coupling``), so the chip may route its
KV distribution bus over the tile at 1.3 GHz. ``make signoff`` writes its
views into ``build/attn_tile-fast/handoff/``, in the same files as release
1.2's.

Releases up to 2.1 stop the lanes for about 190 cycles whenever more than six
empty partials lie between two computed rows, so each run of skipped blocks
between computed blocks of a 16-row group costs about 2.3% of the group's lane
time, and the sustained workload runs at 97.8% of the peak pair rate. Release
2.2 gives a skipped block one entry of the partial order queue for all of its
rows and runs the workload at 100%, but counts a partial held at the port
against the queue until its last beat leaves, so behind it a full run of 14
can make the next row wait. Release 2.3 frees the entry's place when its last
header is taken, so a run of up to 14 skipped blocks between two computed
blocks holds back no row, whatever the back-pressure on ``part_`` (the
specification's Descriptors and fetches).

Release 2.3 carries the same transfers as release 2.1 at every port and in
the same order, and differs from it only in time where release 2.1 stalled
(``make port-trace``). Release 2.1 shows in every cycle what releases 2.0 and
1.2 show for the same inputs, ``ID`` apart (``make port-trace-2.1``), and no
latency changed in either. Their timing at the pins did change from release
1.2's. ``q_ready``, ``desc_ready`` and ``kv_ready`` come from registers at
their pins, ``q_ready`` through one gate with ``CTRL.enable``, and
``q_valid``, ``kv_valid`` and ``part_ready`` reach one register or a shallow
cone near their pins, so the port paths inside the tile are shorter than
release 1.2's.

.. list-table:: Clocks of the 1.3 GHz grade
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - insertion at the registers, SS
   * - ``clk``
     - 769 ps
     - 25 ps, 8 ps
     - 293.2 to 337.2 ps, mean 321.1 ps
   * - ``clk_ctl``
     - 1,538 ps, edges 1, 2 and 5 of ``clk``
     - 25 ps, 8 ps
     - 314.2 to 315.9 ps, mean 315.4 ps
   * - ``clk`` in shift mode
     - 10,000 ps
     - 25 ps, 8 ps
     - as in functional mode

Every port keeps the share of the period that the 1.2 GHz grade gives it.
The slacks below are the worst over each interface's inputs and outputs on
release 2.3's layout (``make interfaces`` in its release run), setup at SS on
the tile's wires and with the bus switching, and hold at FF.

.. list-table:: Slack at the ports, functional mode, release 2.3
   :header-rows: 1

   * - interface
     - clock
     - budget (ps)
     - setup at SS (ps)
     - setup at SS, bus switching (ps)
     - hold at FF (ps)
   * - ``q_``
     - ``clk``
     - 347
     - +65.3, +74.5
     - +38.1, +57.4
     - +30.9, +81.4
   * - ``kv_``
     - ``clk``
     - 384
     - +61.3, +83.7
     - +27.3, +40.1
     - +27.7, +75.9
   * - ``desc_``
     - ``clk``
     - 384
     - +9.4, +75.4
     - +6.2, +30.7
     - +18.3, +85.0
   * - ``fetch_``
     - ``clk``
     - 384
     - +28.4, +56.1
     - +32.4, +36.8
     - +41.2, +55.2
   * - ``part_``
     - ``clk``
     - 305
     - +135.0, +60.8
     - +137.8, +32.9
     - +35.1, +49.3
   * - ``s_axi_``
     - ``clk_ctl``
     - 614
     - +384.1, +471.1
     - +382.2, +469.9
     - +12.3, +59.6
   * - ``rst_n``, ``ctl_phase``, ``scan_in``, ``scan_out``
     - ``clk``
     - 384
     - +88.2, +123.1, +83.6, +54.8
     - +66.2, +121.1, +84.7, +50.5
     - +39.0, +29.2, +27.4, +43.2
   * - ``ctl_rst_n``
     - ``clk_ctl``
     - 614
     - +685.5
     - +674.4
     - +18.3

The grade's power at the typical corner on the sustained workload, run at
0.769 ns (sign-off power in the grade's release run). The logic takes 8.8%
more energy a cycle than release 1.2's, within the grade's allowance of 10%.
Release 2.3 runs the workload in 34,304 cycles against release 2.1's 35,022,
with the lanes busy in the cycles in which release 2.1 stalled, so its logic
draws 76.55 mW against release 2.1's 73.97 mW for 1.4% more energy over the
whole workload. The PV lanes' rescaled accumulators that the two-cycle update
adds take 3.56 mW (release 2.1's power table).

.. list-table::
   :header-rows: 1

   * - part
     - one tile (mW)
     - 64 tiles (W)
     - release 1.2, one tile (mW)
   * - logic
     - 76.55
     - 4.90
     - 64.97
   * - SRAMs (estimate)
     - 131.97
     - 8.45
     - 127.00
   * - total
     - 208.52
     - 13.35
     - 191.97

Hand-off views
--------------

``make signoff`` writes release 2.3's views into
``build/attn_tile-fast/handoff/``, ``make signoff-1.2`` release 1.2's into
``build/attn_tile-lp/handoff/``, ``make eco-signoff`` release 1.1's into
``build/attn_tile-eco1/handoff/``, and ``make handoff`` release 1.0's into
``build/attn_tile/handoff/``. ``make manifest`` then writes
``manifest.rst`` in the same folder, which lists every
view and the sign-off record (``runs/signoff.csv`` and the run's
``report.json``) with its size in bytes and its SHA-256. That list is the
reference for what a release delivers, and it is not written if a view is
missing, empty or not on the list.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - wiring and corner
   * - ``7_final.gds``
     - layout, the kit's cell layouts merged in
     - 
   * - ``7_final.def``
     - placed and routed design, fill included
     - 
   * - ``attn_tile.lef``
     - abstract with signal pins, supply pins and obstructions
     - 
   * - ``attn_tile_ss.lib``
     - timing model, library ``attn_tile_ss``
     - SS, 0.63 V, the tile's wires with the chip's bus switching on the
       reserved M7 tracks
   * - ``attn_tile_ff.lib``
     - timing model, library ``attn_tile_ff``
     - FF, 0.77 V, the tile's wires alone
   * - ``attn_tile.v``
     - routed netlist, tap and fill instances included
     - 
   * - ``attn_tile.spef``
     - parasitics of the routed design
     - the tile's wires alone
   * - ``attn_tile.sdc``
     - functional constraints as resolved by the timer on the layout
     - 
   * - ``attn_tile_shift.sdc``
     - shift constraints as resolved by the timer on the layout
     - 
   * - ``attn_tile_views.sdc``
     - functional constraints that the timing models were written from
     - 

Each timing model is written from a session that holds its own corner's
libraries alone. Both are written from the functional constraints without the
inputs' driving cell, which the model would otherwise count into every arc
from an input. The SS model takes the latest arrivals, so it is written on
wires extracted beside a bus wire on every reserved M7 track, with each
coupling to the bus folded into ground at twice its value, as for a bus that
switches against the tile's net. The FF model takes the earliest arrivals, on
the tile's wires alone. ``attn_tile.spef`` holds the tile's wires alone, so a
chip-level extraction adds the bus itself.

Every arc of both models is related to ``clk``, the arcs of the AXI port and
of ``ctl_rst_n`` included, because ``clk_ctl`` is made inside the tile. A chip
run on the timing models therefore times an AXI transfer to the next ``clk``
edge, which is stricter than the tile's own budget within the 1.666 ns period
of ``clk_ctl``. A run on the netlist and SPEF times it against ``clk_ctl``, as
the tile does.

``make check-views`` holds the pins of the LEF and of both timing models to the
ports of the netlist, each model to its corner's voltage (0.63 V and 0.77 V),
and the clock-to-output time of every output to be shorter at FF than at SS,
which a fast model written with the slow corner loaded would break. In the
release run all 1,338 signal pins and all 399 outputs passed, the largest FF to
SS ratio being 0.57.

Port interfaces
---------------

Every port budget counts from the mean clock arrival at the tile's registers,
and its minimum is 0. At an input, the budget is the latest time after that
arrival at which the chip's data reaches the port. At an output, it is the
time that the chip's own path takes after the port. The mean arrival of
``clk`` at the registers is 290.8 ps after the ``clk`` pin at SS and 166.4 ps
at FF, and that of ``clk_ctl`` 296.0 ps and 173.3 ps (sign-off clock arrival
figures). The budgets are those of the functional constraints.

Each slack is the worst over the paths from the interface's inputs and to its
outputs, in functional mode with ``scan_en`` low. Setup is at SS and hold at
FF. The first setup column times the tile's wires alone, and the second the
same layout with the chip's bus switching on the reserved tracks (``make
interfaces INTERFACES_SPEF=build/attn_tile-lp/coupling/switching.spef``). A pair
of figures is given as inputs, outputs.

.. list-table:: Slack at the ports, functional mode, release 1.2
   :header-rows: 1

   * - interface
     - edge, pin layer
     - clock
     - budget (ps)
     - setup at SS (ps)
     - setup at SS, bus switching (ps)
     - hold at FF (ps)
   * - ``q_``
     - west, M6
     - ``clk``
     - 375
     - +21.6, +50.2
     - +13.9, +54.7
     - +27.0, +88.8
   * - ``kv_``
     - north, M5
     - ``clk``
     - 415
     - +36.4, +76.3
     - +32.2, +31.3
     - +22.1, +81.3
   * - ``desc_``
     - north, M5
     - ``clk``
     - 415
     - +47.3, +53.6
     - +35.0, +39.2
     - +19.6, +92.0
   * - ``fetch_``
     - north, M5
     - ``clk``
     - 415
     - +89.0, +72.0
     - +86.6, +58.5
     - +29.2, +54.1
   * - ``part_``
     - east, M4 and M6
     - ``clk``
     - 330
     - +38.2, +115.8
     - +26.5, +71.1
     - +30.0, +38.9
   * - ``s_axi_``
     - west, M4
     - ``clk_ctl``
     - 665
     - +421.4, +489.7
     - +420.4, +487.3
     - +11.5, +60.6
   * - ``rst_n``
     - south, M5
     - ``clk``
     - 415
     - +128.0
     - +129.0
     - +44.0
   * - ``ctl_rst_n``
     - south, M5
     - ``clk_ctl``
     - 665
     - +752.4
     - +746.7
     - +23.0
   * - ``ctl_phase``
     - south, M5
     - ``clk``
     - 415
     - +136.7
     - +138.6
     - +37.6
   * - ``scan_in``, ``scan_out``
     - south, M5
     - ``clk``
     - 415
     - +99.5, +112.7
     - +91.4, +142.7
     - +27.0, +35.6
   * - paths launched by ``clk_ctl``
     - 
     - ``clk_ctl``
     - 
     - +111.8
     - +118.0
     - +11.5
   * - paths captured by ``clk_ctl``
     - 
     - ``clk_ctl``
     - 
     - +295.8
     - +291.4
     - +11.5

Release 1.2 has more setup slack than release 1.1 at the ``q_`` input,
+21.6 ps against +16.3 ps, and +13.9 ps with the bus switching against
+5.4 ps. Its outputs of ``desc_`` and ``fetch_`` keep +39.2 ps and +58.5 ps
with the bus switching (release 1.1: +52.3 ps and +31.9 ps). Release 1.1's and 1.0's figures are in
their records (``runs/release_1_1.rst``, ``runs/release_1_0.rst``).

The ``clk_ctl`` rows include the AXI port and the crossings with ``clk``, and
their hold figure of +11.5 ps is the least hold slack at any port in
functional mode.
``build/attn_tile-lp/reports/interfaces.csv`` gives the endpoint of every row.

``scan_en`` is held at 0 by the functional constraints and at 1 by the shift
constraints, so no path from it is timed in either mode, and the timing
models have no arc at it. The chip must treat it as a static mode signal.
A change between shift cycles is timed by the project's own run (Scan).

The figures above are the router's timer on the flow's own extraction. The
sign-off command extracts the layout again and chooses its own reference
register for the port budgets. In release 1.1 it found more slack on the port
paths that its report named, by 3.1 ps at the ``q_`` input and by 17.7 to
32.3 ps at the outputs, so the figures of this document are the lower ones.
In release 1.2 its worst setup path of the whole tile runs from ``q_valid``
to the query buffer's write data register, at +21.9 ps, and its worst hold
path in shift mode from ``s_axi_awaddr[8]`` to the AXI address register, at
+5.0 ps.

No worst port path of either mode passes through an SRAM, so none of these
figures rests on the SRAMs' typical-only views.

Registers
---------

The AXI4-Lite registers are given bit by bit in the interface specification
(*Llanidloes-ATTN interface*, Registers). Release 1.2's map is:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 0x41540220
   * - 0x004
     - ``CTRL``
     - RW
     - 0
   * - 0x008
     - ``SHIFT``
     - RW
     - 0
   * - 0x00C
     - ``MARGIN``
     - RW
     - 0
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0x4 (0 during the core reset)
   * - 0x014
     - ``PERF_READS``
     - RO
     - 0
   * - 0x018
     - ``PERF_WINDOW``
     - RO
     - 0
   * - 0x01C
     - ``PERF_CLEAR``
     - WO
     - 
   * - 0x020
     - ``PERF_SKIPS``
     - RO
     - 0

Software tells the releases apart by ``ID`` bits 15:8, which read 6 in
release 2.3, 5 in release 2.2, 4 in release 2.1, 3 in release 2.0, 2 in
release 1.2, 1 in release 1.1 and 0 in release 1.0 (0x41540020). Releases 1.1
to 2.3 have the same map otherwise. Release 1.0 answers 0x020 as an unmapped
address, with SLVERR and read data 0.

Clocks
------

``clk`` enters on M5 at the centre of the south edge. ``clk_ctl`` is ``clk``
passed by the tile's control clock gate every other cycle, so the chip supplies
no second clock. The chip's clock controller drives ``ctl_phase`` to every tile
from one register, so that all control edges line up with the AXI fabric,
which runs on the same divided clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - registers
     - insertion at the registers, SS
   * - ``clk``
     - 833 ps
     - 25 ps, 8 ps
     - 28,662
     - 295.4 to 340.0 ps, mean 319.5 ps
   * - ``clk_ctl``
     - 1,666 ps, edges 1, 2 and 5 of ``clk``
     - 25 ps, 8 ps
     - 126
     - 323.5 to 326.3 ps, mean 325.1 ps
   * - ``clk`` in shift mode
     - 10,000 ps
     - 25 ps, 8 ps
     - all
     - as in functional mode

The insertion delays are late arrivals on the final SPEF. Those of ``clk``
come from ``make check-clock`` in the release run, with a skew of 44.7 ps at
the registers. Those of ``clk_ctl`` and the SRAMs come from the same check on
release 1.2's layout rebuilt at commit 4e36551, which gave the release run's
``clk`` figures exactly. Release 1.1's mean was 303.9 ps. The clock pins of
the 17 SRAMs are reached on purpose about 110 ps earlier than the registers
(182.9 to 231.6 ps, mean 209.9 ps), for the SRAMs' hold time. Cell and wire
delays carry 5% of on-chip variation, and the SRAMs' cells 10%.

A chip-level timing run on the netlist must create ``clk_ctl`` as the tile's
functional constraints do:

.. code-block:: tcl

   create_generated_clock -name clk_ctl -source [get_ports clk] -master_clock clk \
       -edges {1 2 5} [get_pins [get_full_name $ctl_gate]/GCLK]

``$ctl_gate`` is the one ICGx1_ASAP7_75t_R instance under ``u_ctl_gate``,
which is ``u_ctl_gate.u_cell`` in the routed netlist. ``attn_tile.sdc`` names
its output ``u_ctl_gate.u_cell/GCLK``. At the chip, the source and the pin take
the path of the tile's instance. The crossings between ``clk`` and ``clk_ctl``
are timed at one core period with no exception.

Resets
------

Both resets are synchronous and active low. Each is registered once at entry in
its own domain, and every ready and valid output of that domain is low while
the registered copy is active. A port may accept a transfer from the first
cycle after the registered reset ends.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
     - partners reset with it
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - the core domain, ``STATUS.nan`` and the performance counters
     - the stream partners on ``q_``, ``kv_``, ``desc_``, ``fetch_`` and
       ``part_``
   * - ``ctl_rst_n``
     - ``clk_ctl``
     - 3 ``clk_ctl`` cycles (6 ``clk`` cycles)
     - the control registers and the AXI slave
     - the AXI interconnect

The two resets are independent, and each can be applied alone or together with
the other. Neither stops or speeds up a clock. The ``ctl_phase`` register and
its guard are in neither reset and settle within two ``clk`` cycles of
``ctl_phase``. The length of ``ctl_rst_n`` counts ``clk_ctl`` edges, which
exist only while ``ctl_phase`` toggles, so ``clk`` and ``ctl_phase`` must run
before and throughout a control reset.

Scan
----

Every flip-flop is an SDFH scan flop, which has an inverted output only. There
are 32 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by location
after the clock tree so that the neighbours in a chain share a clock leaf. A
chain inverts when its flops and the inverters on its way are odd in number.

.. list-table:: Scan chains of release 1.2's layout, release run
   :header-rows: 1

   * - chains
     - flops
     - polarity
   * - 0, 2, 5, 8, 10, 13, 16, 18, 21, 24, 26, 29
     - 899 each
     - inverting
   * - the other 20
     - 900 each
     - true

Release 1.2 was stitched again from its own placement, so a full load takes
900 shift cycles (release 1.1: 927, with ECO 1's registers in chain 0).

The chain table is ``build/attn_tile-lp/scan_chains.csv``
(``build/attn_tile-eco1/scan_chains.csv`` for release 1.1), and ``make
check-scan`` writes the length and polarity of each chain. Both change with the
layout, so the chip's test program takes them from the release build. ``make
check-scan`` shifted 8,192 bits through all 32 chains in 1,156 shift cycles in
the release run.

In shift mode ``scan_en`` is 1, which also opens every clock gate through its
test enable, so the control gate passes every ``clk`` edge and both domains
shift together.

.. list-table:: Shift-mode constraints
   :header-rows: 1

   * - item
     - value
   * - clock
     - ``clk`` at 10 ns (100 MHz), ``clk_ctl`` not created
   * - ``scan_en``
     - held at 1
   * - port budgets
     - 4,000 ps on every port, minimum 0, from the mean arrival of ``clk``
   * - uncertainty and variation
     - as in functional mode
   * - slack at ``scan_in``, ``scan_out``
     - setup at SS +5,681.4 and +5,694.7 ps, hold at FF +27.1 and +35.5 ps
       (``make interfaces``)

Neither mode times a change of ``scan_en`` or the capture cycle of a scan test.
``make check-scan-enable`` times the change between shift cycles on its own,
from the port to the SE pin of every scan flop and clock gate at the shift
clock and port budget. With ``scan_en`` at an input delay of 0 to 4,000 ps,
setup at SS has +5,497.4 ps and hold at FF +51.2 ps on all 29,080 SE pins
of release 1.2 (28,788 scan flops and 292 clock gates) in the release run
(release 1.1: +5,476.7 and +46.4 ps on 28,856). The capture cycle stays untimed, because no capture clock
is specified.

Pins, routing and the reserved tracks
-------------------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - north
     - M5
     - ``kv_``, ``desc_``, ``fetch_``; the half A bytes of ``kv_data`` over the
       west half, the half B bytes over the east half
   * - west
     - M6 for ``q_``, M4 for ``s_axi_``
     - ``q_``, ``s_axi_``
   * - east
     - M4 and M6
     - ``part_``
   * - south
     - M5
     - ``clk`` at the centre, ``rst_n``, ``ctl_rst_n``, ``ctl_phase``, scan

Every port but ``clk`` and the tied ones reaches the tile's logic through
buffers only. The tile
routes its signals on M2 to M7 and its clock nets on M4 to M6, so that no clock
wire runs beside the chip's bus.

M7 has a pitch of 64 nm. In every 192 nm from the die's west edge the tile
keeps the tracks at 16 nm and 80 nm, and the third track, at 144 nm plus a
multiple of 192 nm, is reserved for the chip's KV distribution bus. The die has
1,892 reserved tracks. No wire, pin or via pad of the tile comes nearer to them
than the spacing rule, and over the KV macros M7 is closed to the tile's
signals as well.

The tool that writes the abstract closes M7 over the whole die, so the
hand-off replaces the M7 obstructions of ``attn_tile.lef`` with 1,892 strips,
each 96 nm wide over the two kept tracks of a group and the full height of the
die. A 32 nm wire on a reserved track then lies 32 nm from the strips on both
sides, which is the M7 spacing. The reserved tracks are the only M7 tracks that
the abstract leaves free.

The tile's last timing repair counts a bus wire on every reserved track,
switching against the tile's nets. With the bus quiet the tile meets setup at
SS with 14.8 ps to spare, and with every bus wire switching against its
neighbours with 10.5 ps (``make check-coupling`` in the release run). With the
bus switching with every net on early paths and against it on late ones, hold
at FF is met with 11.4 ps in functional and 1.9 ps in shift mode and setup at
SS with 10.5 ps (``make check-coupling`` in the release run). These figures are the
project's own timing, which the sign-off command does not repeat.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M9 straps, 0.8 um wide, one of each net
every 2.688 um across the whole die, from y = 1.071 um to 180.369 um. Of the
2.5% of static drop per rail, the tile takes 1.0% from its M9 pins to its cells
and SRAMs, and sign-off holds it to that. The chip's bumps and grid must
therefore deliver each rail to the tile's straps within 1.5%. In the release run
sign-off found 0.59% on the worse rail and the router 0.64% on VDD and 0.51% on
VSS, fed over all of the tile's M9 pin shapes (release 1.1: 0.46% by sign-off).

The tile's power at the typical corner on the sustained workload of the bench
(sign-off power, ``runs/power.rst``) is:

.. list-table::
   :header-rows: 1

   * - part
     - one tile (mW)
     - 64 tiles (W)
     - release 1.1, one tile (mW)
   * - logic
     - 64.97
     - 4.16
     - 79.31
   * - SRAMs (estimate)
     - 127.00
     - 8.13
     - 127.00
   * - total
     - 191.97
     - 12.29
     - 206.31

The SRAM share is an estimate: the kit's SRAM views give only a typical
corner and charge every clock edge whether or not the SRAM is accessed, and
the limits add 4.0 mW per SRAM.

Estimates
---------

The SRAMs have typical Liberty views only, which serve both corners with twice
the variation of the cells. These figures rest on them and are estimates:

* setup and hold of every path that starts or ends at an SRAM pin, inside the
  tile
* the insertion delay at the SRAMs' clock pins
* the SRAMs' power, and with it the static drop

The port slacks and the timing models' arcs do not rest on them, since no worst
port path passes through an SRAM.

What the views leave out
------------------------

* The SRAM cells of the GDS are empty, because the kit has no layout for them.
  Sign-off took them as their LEF pins.
* The sign-off design rule deck ran on 141 of the die's 703 windows. The
  project's own run of the same deck covered all 703 windows of release
  1.2's layout and found markers of the stock rules alone.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* Timing with the chip's bus is the project's own run, not part of sign-off.
* The scan capture cycle is not timed. A change of ``scan_en`` between shift
  cycles is timed by the project's own run only.
