ECO 1 on the released layout
============================

ECO 1 adds the ``PERF_SKIPS`` counter and raises the ``ID`` version to 1. The
frozen RTL, bench and flow scripts are unchanged, so make still rebuilds
release 1.0's database. ``make eco`` rebuilds that database, applies the
patches of ``eco/`` to a copy of the sources, synthesizes the copy (the
netlist that equivalence holds the ECO to), synthesizes the changed logic on
its own (``eco/perf_skips_eco.sv``), and patches those cells into release
1.0's ``7_final.odb`` with ``flow/eco.tcl``. The released flow's final stage
then fills, extracts and streams the result as ``build/attn_tile-eco1/7_final``.

The changed logic is 216 cells, 32 of them the counter's registers. It reads
43 nets of the released layout (ten register outputs of ``tile_sched``,
``axil_regs`` and the registered resets, the ten ``address_word`` registers,
and 23 AXI input bits behind their port buffers), and it takes the old D nets
of ``s_axi_rdata[31:0]``, ``s_axi_rresp[1]`` and ``s_axi_bresp[1]`` as inputs,
driving those D pins in their place. The stage finds every object by name
through the released synthesis's register record, places each new cell at the
mean of the pins that it joins, takes out the fill in 3 um bins around them,
legalizes with every released cell locked, puts each new register on the clock
leaf and ``scan_en`` net of the nearest ungated released register, and splices
the 32 registers into scan chain 0 after its member nearest to them (895 to
927 flops). The touched nets are routed incrementally, setup and hold are
repaired with every released cell and untouched net held, and the router
mends the changed nets.

First run: a released path slowed
---------------------------------

The first run wired the changed logic straight to the released nets. The
router left no violation and hold stayed at +12.2 ps, but setup in
functional mode missed by 35.2 ps on two released paths from the registered
core reset to output ports::

    Startpoint: rst_core$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: q_ready (output port clocked by clk)
         2   14.83  148.07  131.89  429.17 v rst_core$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         7   29.23   51.52   53.13  482.30 v rebuffer9446/Y (BUFx6f_ASAP7_75t_SL)
                                    -35.23   slack (VIOLATED)
    Endpoint: fetch_valid (output port clocked by clk)
                                    -30.75   slack (VIOLATED)

The reset register's QN had driven one buffer. The ECO added the counter's
reset input to the same net, with a wire across the south band, so the
register saw 14.8 fF and a 148 ps slew, and its clock to output grew to
132 ps. The repair could not mend it, because every released cell on the path
is held. The paths through the new cells themselves had 92 ps or more to
spare.

Fix: each released net that the changed logic reads gets one BUFx2 of its own,
placed beside the net's driver, and the changed logic hangs behind it. A
released net then gains one pin within a few microns of its driver.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first ECO run (worktree)
     - ECO 1 (commit a41bb93)
   * - setup, func, SS, flow extraction (ps)
     - +16.5
     - -35.6
     - +16.3
   * - hold, FF, flow extraction (ps)
     - +12.2
     - +12.2
     - +12.2
   * - setup, func, SS, sign-off (ps)
     - +20.3
     - not run
     - +19.4
   * - hold, FF, sign-off (ps)
     - +11.4
     - not run
     - +11.4
   * - setup, shift, SS, sign-off (ps)
     - +5,425
     - not run
     - +5,230
   * - cells added by the ECO
     - 
     - 237
     - 261 (216 changed logic, 43 buffers, 3 from the repair less 1 it removed)
   * - router violations
     - 0
     - 0
     - 0

The frozen check of the ECO's configuration compares the ECO layout with
release 1.0's ``7_final.def``, keeping placement, pins, pin order and outline.
It passed with these figures (``signoff run signoff/attn_tile-eco1.toml --only
frozen,equiv,rtl,structure,size,slack,electrical,placement,routing``, commit
a41bb93):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells_added
     - 261
     - at most 281
   * - cells_removed
     - 0
     - 
   * - cells_resized
     - 0
     - 
   * - cells_moved
     - 0
     - 
   * - nets_rerouted
     - 384
     - at most 435

The fill that the stage takes out comes back from the final stage's fill
where the new cells leave room, under the same names and places, so no
released cell counts as removed. Equivalence with the patched RTL's synthesis
and the RTL check passed, with ``scan_en`` at 0. The ceilings are derived in
the configuration: 216 cells of the changed logic, one buffer for each of the
43 released nets that it reads, and a tenth of the changed logic for the
repair (281); one new net for each added cell, the 77 released nets that the
ECO joins, and as many neighbours again for the router (435).

The own checks on the ECO layout (``make eco-checks``) passed for the
floorplan and settings (every lane register unmoved), the SLVT share, the
four-state run on the patched RTL and its netlist, the scan shift through all
32 chains (chain 0 with 927 flops), the scan enable timing (28,856 SE pins,
setup +5,476.7 ps at SS, hold +46.4 ps at FF) and the clock (skew 39.5 ps at
the registers). The contract testbench failed in that run, as it must: it was
the released bench, which expects ``ID`` version 0.
