First placement
===============

Commit e433da2, ``make place THREADS=8`` on the netlist of the first
synthesis. The four stages (floorplan, scan swap, slice placement, placement)
took 38 s together.

.. image:: placed.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 116,891, of which 6.9% SLVT
   * - utilization
     - 67% (62.9% before repair and scan)
   * - setup WNS / TNS at SS, ``scan_en`` at 0
     - 0.0 / 0 ps
   * - setup WNS at SS, ``scan_en`` free
     - -122.8 ps, all on the ``scan_en`` tree
   * - lane registers placed and fixed
     - 20,352
   * - scan chains
     - 32 of 895 or 896 flops

The flow's constraints leave ``scan_en`` free so that shift paths get hold
repair. Its tree of about 28,700 loads is then timed at the core period, which
only the shift mode uses, at 10 ns. Placement repairs setup with ``scan_en``
held at 0 and keeps the ``scan_en`` buffers fixed during that repair, so the
-122.8 ps above is not a functional path.

The placer's estimate of routing demand is 34% of the tracks, and 1,522 gcell
edges exceed the capacity left after the 0.25 derating, all with free tracks
underneath. Clock tree and routing were not run in this pass, and no sign-off
timing has been run on a layout.
