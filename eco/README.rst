ECO 1
=====

Release 1.1 adds the ``PERF_SKIPS`` counter at 0x020 and reads version 1 in
``ID``, as the interface specification's register table gives them. It is made
as an ECO on release 1.0's routed layout, so the RTL, bench, model and flow
scripts of release 1.0 stay as they are and make still rebuilds its database.

Sources
-------

The patches in this folder are applied in name order to a copy of the
sources (``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json``)
under ``build/attn_tile-eco1/tree``, by ``make eco-tree``. A patch that does
not apply without fuzz stops the build. The copy's design description,
``build/attn_tile-eco1/design.json``, names the patched files, and the ECO's
sign-off configuration reads it.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``01-perf-skips-rtl.patch``
     - the counter in ``tile_sched``, its read in ``axil_regs``, word 8 mapped
       for reads and writes, ``ID`` version 1
   * - ``02-perf-skips-bench.patch``
     - the bench's checks of the new register and of the version
   * - ``03-bench-timing.patch``
     - the ``axil`` and ``gated_hold`` scenarios timed for other stalls, fill
       pauses and fetch latencies (runs/bench_timing.rst)
   * - ``perf_skips_eco.sv``, ``perf_skips_eco.sdc``
     - the changed logic as a design of its own, which the layout stage adds
       to the released netlist

``make eco-synth`` synthesizes the patched copy. That netlist is the one that
sign-off's equivalence check holds the ECO layout to. ``make eco-delta``
synthesizes ``perf_skips_eco`` alone. Its inputs are register outputs (QN, so
each is the register's complement), input ports and the old D nets of the
registers whose next state changes, and its outputs drive those D pins. The
two descriptions of the change, the patch and the module, meet only in the
equivalence check.

Layout
------

``make eco`` rebuilds release 1.0's ``7_final.odb`` and runs
``flow/eco.tcl`` on it, then the released flow's final stage on the result,
which fills, extracts and streams ``build/attn_tile-eco1/7_final``. The stage:

1. finds every released object that the change reads or drives by its name in
   the released synthesis's register record, and stops on any that is missing;
2. buffers each released net that the change reads once, beside its driver;
3. creates the changed logic's cells, with the registers under the names that
   the patched RTL's synthesis gives them, as SDFH scan flops;
4. places each new cell at the mean of the pins that it joins, takes the fill
   out in 3 um bins around them and legalizes with every released cell locked;
5. connects each new register to the clock leaf and the ``scan_en`` net of the
   nearest released register clocked by ``clk`` without a gate, and splices
   the new registers into the chain of the released register nearest to them;
6. routes the changed nets incrementally, repairs setup and hold with every
   released cell and untouched net held, and routes the repair.

``make eco-checks`` runs the released flow's own checks in the ECO's folder,
and ``make eco-signoff`` runs sign-off under ``signoff/attn_tile-eco1.toml``,
those checks, the interface timing, the drop, the design rule deck over every
window of the ECO layout and the manifest. ``make signoff`` runs both
releases.
