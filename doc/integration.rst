Integration notes
=================

These notes are for the chip level, which places 64 copies of ``attn_tile``.
The ports, registers and transfer rules are in the interface specification
(*Llanidloes-ATTN interface*). Figures marked as estimates rest on the SRAMs'
typical-only Liberty views.

Clocks
------

``clk`` enters at the centre of the south edge. ``clk_ctl`` is made inside the
tile by gating ``clk`` every other cycle, so the chip supplies no second clock.
The chip's clock controller drives ``ctl_phase`` to every tile from one
register, so that all control edges line up with the AXI fabric, which runs on
the same divided clock. The AXI port's budgets count from ``clk_ctl``, and a
top-level timing run must create ``clk_ctl`` on the same gate output, with the
edges 1, 2 and 5 of ``clk``.

Resets
------

``rst_n`` and ``ctl_rst_n`` are synchronous and are each registered once at
the tile's edge. The stream partners of ``q_``, ``kv_``, ``desc_``, ``fetch_``
and ``part_`` must be reset with ``rst_n``, and the AXI interconnect with
``ctl_rst_n``. The minimum lengths are 4 ``clk`` cycles and 3 ``clk_ctl``
cycles.

Scan
----

There are 32 chains from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have
only an inverted output, so a chain may invert the pattern. ``scan_en`` must
be held at 0 in functional mode. In shift mode the control clock gate passes
every ``clk`` edge, and both domains shift at 100 MHz.

Routing and power
-----------------

The tile uses M1 to M7 for signals. Every third M7 track over the tile is
left free for the chip's KV distribution bus, and the tile's LEF shows those
tracks free. No clock net of the tile runs on M7, and no signal runs on M7
over the KV macros. The tile's last timing repair counts a bus wire on every
reserved track, switching against the tile's nets, so that each coupling to
it counts twice. With the bus quiet the tile meets setup at SS with 11.9 ps
to spare, and with every bus wire switching against its neighbours with
5.4 ps (``make coupling`` on the layout of commit 8ceae77). The SS Liberty
view is written with the switching bus, the FF view without it.

The supply pins ``VDD`` and ``VSS`` are M9 straps, 0.8 um wide, one of each
net every 2.688 um across the whole die. Of the 2.5% of static drop per rail,
the tile takes 1.0% from its M9 pins to its cells and SRAMs, so the chip's
bumps and grid must deliver each rail to the tile's straps within 1.5%.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, the routed netlist, the SDC
of each mode, SPEF and Liberty timing views for the SS and FF corners, each
view from a session with one corner loaded.
The views are written from the functional constraints without the inputs'
driving cell, which the timing model would otherwise count into every arc
from an input. ``make check-views`` holds the LEF's and both Liberty views'
pins to the netlist's ports, each view to its corner's voltage (0.63 V and
0.77 V), and every output's clock-to-output time to be shorter at FF than at
SS, which a fast view written with the slow corner loaded would break.
