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
