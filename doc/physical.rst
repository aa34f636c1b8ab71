Physical design
===============

The tile is placed as the data flows. K and V words leave the macro row at the
north edge, fan into 32 column bands of slices, meet the query values held in
each band, and the lane sums fall to the reduction and softmax units in the
south band, whose p values return up every band. Partials leave at the east
end, queries enter at the west.

Outline
-------

The first synthesis gave 16,714 um2 of standard cells and 24,028 um2 of
SRAMs. At 63% the core needs 64,670 um2, which as a 2:1 rectangle is about
360 x 180 um. With a 1.08 um margin on every side and the edges on the site
and row grid, the die is 363.264 x 181.632 um and the core 361.098 x
179.280 um. The outline is fixed at RTL freeze with these sizes in
``flow/settings.tcl``, and the floorplan script no longer derives it from the
netlist.

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - KV macro row
     - 1.08 to 362.18
     - 96.34 to 180.34
     - 16 fakeram_256x128
   * - distribution band
     - whole width
     - 82.30 to 95.26
     - rank muxes, KV address and fill registers, scheduler
   * - lane array
     - 46.44 to 345.38
     - 11.88 to 82.30
     - 32 bands of 9.342 um (173 sites), lane 0 at the west
   * - south band
     - whole width
     - 1.08 to 11.88
     - reduction tree and softmax unit
   * - west end
     - 1.08 to 46.44
     - 
     - query macro (35.47 to 82.27), query buffer, registers
   * - east end
     - 345.38 to 362.18
     - 
     - partial output

The 16 KV macros fill the north edge: 16 x 16.72 um of macros and 8 channels
of 11.6 um take 360.3 um of the 361.1 um core. Each channel lies between a
mirrored macro and an unmirrored one, so both face their pins into it. Half A
macros take the west half and half B macros the east half, so that the K and V
words of half A fall into bands 0 to 15 and those of half B into bands 16 to
31. The query macro stands at the west end with its pins facing east, towards
the lanes.

Every lane register is placed by ``flow/slice_place.tcl`` in its band before
global placement and fixed: 20,352 flops. In a band each register bus stands
as a column, bit 0 at the south. ``build/attn_tile/lane_registers.csv`` lists
each one with its place.

Pins
----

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
     - M4, M6
     - ``q_``, ``s_axi_``
   * - east
     - M4, M6
     - ``part_``
   * - south
     - M5
     - ``clk`` at the centre, resets, ``ctl_phase``, scan

Every port but ``clk`` and the tied ones reaches the logic through buffers
only. The clock tree stage gives a port with a gate or an inverter on its net
a BUFx4 of its own next to the pin, and holds the net and that buffer. A port
that placement left with buffers alone keeps them, held as placed, since the
later repairs would otherwise rebuild logic onto the port net.

Routing layers
--------------

Signals route on M2 to M7, and clock nets on M4 to M6, so that no clock wire
runs beside the chip's bus. M7 has a pitch of 64 nm, and the tile keeps its
tracks at 16 nm and 80 nm from the die's edge in every 192 nm. The third track
of each group, at 144 nm plus a multiple of 192 nm, is left without a track and
carries an obstruction as wide as a wire, so that no wire, pin or via pad of
the tile comes nearer to it than the spacing rule. There are 1,892 such
tracks.

Over the KV macros M7 is closed to the tile's signals. A wire there would run
beside a reserved track for the macro's whole height, and the router, which
weighs the layers' resistance, chose M7 for the north port nets with the least
slack. The macros obstruct only M1 to M4, so these nets cross the macro row on
M5. The floorplan fills the gaps between the grid's M7 pads over each macro
with obstructions, and the channels between the macros keep M7 for the
macros' pins.

Power grid
----------

The grid has rails on M1 and M2, straps on M9 and a horizontal mesh on M8,
with the supply pins on M9. The M8 straps run parallel to the rails and the
SRAMs' M4 stripes, so these are joined to the grid by via stacks from V2 (or
V4 over an SRAM) to V8 wherever an M9 strap crosses them. Each stack is one cut
wide, and its M7 cut sits on a kept track.

A stack is about 80 ohm. The adder trees of the lanes draw up to about 33 uA
per um of rail, so each net has a 0.8 um M9 strap every 2.688 um, which keeps
a stack under about 90 uA and 7 mV. A trial at twice that pitch gave 3.4% of
drop. The M8 straps are 0.42 um wide, every 10.8 um, each over a rail of its
own net. 459 stacks over the SRAMs could not be placed, so about 24 to 32
stripes of each SRAM reach the grid only through the macro's own pin.

Where an M9 strap covers the end of an SRAM stripe, the tool puts the lower
cuts of the stack at the stripe's end and the upper ones on the nearest kept
M7 track, and the M6 or M8 pad between them bends, which the design rules
forbid. The grid script removes each such stack whole (506 of them), and the
stripe keeps its stacks under the other straps.

The drop of 2.5% per rail is shared with the chip. The tile takes 1.0%,
measured with the rails fed over all of the tile's M9 pins, and sign-off holds
it to that. The chip's bumps and grid, down to the tile's M9 straps, take the
other 1.5%.

Sign-off feeds each rail over all 134 of its M9 pin shapes at 0.7 V, with the
power of the sustained workload at TT and 4 mW added to each SRAM's own power
(206 mW). On the routed tile it gives a worst drop of 0.35% on VDD and 0.46%
on VSS (the fifth whole sign-off run, commit b9694d2). The worst pins are
those of the clock root buffers, at the middle of the die's width and 30 um
above its south edge. The router's own analysis with the same inputs gives
0.41% and 0.55% (``make ir`` on the layout of commit 725f95f). The difference
lies in the solvers, since OpenROAD reproduces the sign-off figures from the
same inputs (``make ir-openroad``). The median drop of the two differs by
about 2%, and the router's excess is largest at the cells of highest current.

A trial of the router's analysis at the first placement gave 2.19% and 2.40%.
It was fed over the same pins, but took the libraries' power at SS with an
activity of 0.1 on every net and the placement's wire estimate, and a supply
of 0.63 V. The largest part of the factor of five comes from that power, which
puts the worst pins on the reduction tree's buffers, and the rest from the
placed database, the lower supply and the solver. A factor of about 1.2
belongs to the first placement itself, whose database was not kept. Each step
is given in the run record "Static drop: placed trial, router and sign-off".

Scan
----

The flops of the netlist are swapped for SDFH scan flops after the floorplan,
and 32 chains of 895 or 896 flops are stitched by location after the first
global placement. Each chain runs north through the west half of its strip
and back south through the east half. ``scan_en`` drives every scan enable and
the test enable of every clock gate through a buffer tree.

Once the clock tree stands, the chains are stitched again in strips of equal
flop count from west to east, so that neighbours in a chain share a clock
leaf. A leaf's flops stay together, leaves of one branch three levels up
follow each other, and within a leaf the flops follow by nearest neighbour. Neighbours on different leaves see the leaves' skew, which
is longer than the short QN to SI path, so hold repair would pad most of them.
On the layout of commit 070daff this took the hold buffers from 10,426 to
4,005 and the routed cells from 131,068 to 124,794. No chain ends on a
synchronizer's first stage, and the chains mix ``clk`` and ``clk_ctl`` flops,
since both clocks shift together.
