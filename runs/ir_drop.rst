Static drop: placed trial, router and sign-off
==============================================

The physical design document gave 2.19% (VDD) and 2.40% (VSS) of static drop
from a trial of the router's own analysis at placement, while sign-off gives
0.35% and 0.46% on the routed tile. No script had made the trial's figures.
This record rebuilds the trial's inputs from the router's defaults, then
changes one input at a time towards those of sign-off, and compares the
router's analysis of the routed tile with the sign-off figure.

Every run read the build of the layout of commit 725f95f, which is the layout
of commit b9694d2 (``4_place.odb``, ``7_final.odb`` and ``7_final.def``). The
power table is ``power/instances.tsv`` of the whole sign-off run of commit
b9694d2 (the fifth whole sign-off run), the per-instance power of the
sustained workload at TT. The commands were ``make ir-steps``, ``make ir``,
``make ir-openroad`` and ``make check-ir-faults``, each with ``THREADS=8`` and
the analysis on 4 threads. A step takes 3 to 6 s in the router. The OpenROAD
step took 2 min 47 s and 3.2 GB, most of it to read the DEF.

The trial's inputs
------------------

* Sources. The router feeds a net over its own pins whenever it has any, and
  the grid script has given both nets 134 M9 straps as pins since the first
  placement. The trial was therefore fed over all M9 pin shapes, as sign-off
  is. The default source model, a bump every 140 um of which one in three
  feeds the net, applies only to a net without pins, and with the pins turned
  into wires it gives 403%, which no trial reported.
* Power. The libraries' power at SS, which the placement stage reads, with the
  default activity of 0.1 transitions per period of the fastest clock
  (0.833 ns) and a duty of 0.5 on every net, and wire loads from the
  placement estimate. Each SRAM is given 4 mW in place of its library power.
  Without the wire estimate the drop is a third lower, and further from the
  trial's figures.
* Supply. No voltage was set, so the router took 0.63 V from the first SS
  library that it read. The case sets 0.63 V, which gave the same figures to
  the three digits of the router's report as no setting, in a run outside
  make.
* Layer resistance. The kit's RC script gives M1 to M7 and V1 to V8, and
  nothing for M8 and M9, on which the analysis stops. The trial is taken to
  have copied M7's value per micron, which gives M8 and M9 0.501 ohm per
  square. Sign-off gives them M7's sheet resistance, 0.401.
* Grid. The placed database. The grid in the core is the one of the trial,
  and the 506 SRAM stacks removed since then lie outside the worst area.

On the placed layout of commit 725f95f these inputs give 1.83% and 2.05%,
with the worst pins on the reduction tree's buffers at the north edge of the
south band. The trial ran on the first placement (commit e433da2), whose
database was not rebuilt, so the remaining factor of 1.2 between 1.83% and
2.19% (1.17 for VSS) is not explained here. VSS exceeds VDD by 12% in the
reconstruction and by 10% in the trial.

Steps
-----

Each row changes the input named in its first column and keeps the others of
the row above. Percentages are of the supply in force. The last two rows have
the inputs of sign-off, and ``make ir`` runs the ``signoff`` case.

.. list-table::
   :header-rows: 1

   * - case
     - input changed
     - power (mW)
     - VDD (mV, %)
     - VSS (mV, %)
   * - ``trial``
     - placed database, library power at the default activity with placement
       wires, SRAMs 4 mW, 0.63 V, M8 and M9 at 0.501 ohm, fed over the pins
     - 245.3
     - 11.524, 1.829
     - 12.933, 2.053
   * - ``routed``
     - routed database, same power method
     - 287.1
     - 8.469, 1.344
     - 8.122, 1.289
   * - ``workload``
     - power table of the sustained workload, SRAMs 4 mW in place of the
       table's figure
     - 147.3
     - 3.158, 0.501
     - 4.253, 0.675
   * - ``sram_added``
     - SRAMs at the table's figure plus 4 mW
     - 206.3
     - 3.158, 0.501
     - 4.253, 0.675
   * - ``supply``
     - 0.7 V
     - 206.3
     - 2.843, 0.406
     - 3.828, 0.547
   * - ``layers``
     - M8 and M9 at M7's 0.401 ohm per square
     - 206.3
     - 2.842, 0.406
     - 3.827, 0.547
   * - ``signoff``
     - pins turned into wires and one new pin over the same 134 shapes, as
       sign-off feeds the net
     - 206.3
     - 2.842, 0.406
     - 3.827, 0.547
   * - ``signoff`` in OpenROAD
     - solver, reading ``7_final.def``
     - 206.3
     - 2.421, 0.346
     - 3.213, 0.459

Two more cases leave the trial in one input each and are not on the path:

.. list-table::
   :header-rows: 1

   * - case
     - input changed from ``trial``
     - power (mW)
     - VDD (mV, %)
     - VSS (mV, %)
   * - ``trial_pin_loads``
     - no wire estimate, pin loads only
     - 210.0
     - 7.643, 1.213
     - 8.040, 1.276
   * - ``trial_bumps``
     - pins turned into wires, default bump sources
     - 245.3
     - 2540.594, 403.269
     - 2534.624, 402.321

The lines of the logs under ``build/attn_tile/ir``:

.. code-block:: text

   trial.log     ir: VDD worst drop 11.524 mV, 1.829% of 0.630 V, at rebuffer5766 (107.0550, 9.9900) of 121371 pins
   trial.log     ir: VSS worst drop 12.933 mV, 2.053% of 0.630 V, at rebuffer5732 (109.2150, 11.3400) of 121371 pins
   routed.log    ir: VDD worst drop 8.469 mV, 1.344% of 0.630 V, at _177890_ (105.4080, 11.0700) of 548803 pins
   routed.log    ir: VSS worst drop 8.122 mV, 1.289% of 0.630 V, at _177896_ (104.9220, 10.8000) of 548803 pins
   workload.log  ir: VDD worst drop 3.158 mV, 0.501% of 0.630 V, at sram_clock_root_east (177.5520, 29.9700) of 548803 pins
   workload.log  ir: VSS worst drop 4.253 mV, 0.675% of 0.630 V, at sram_clock_root_east (177.5520, 30.2400) of 548803 pins
   supply.log    ir: VDD worst drop 2.843 mV, 0.406% of 0.700 V, at sram_clock_root_east (177.5520, 29.9700) of 548803 pins
   supply.log    ir: VSS worst drop 3.828 mV, 0.547% of 0.700 V, at sram_clock_root_east (177.5520, 30.2400) of 548803 pins
   ir.log        ir: power 206.29 mW from build/signoff/attn_tile/power/instances.tsv, SRAMs at their table power plus 4.00 mW
   ir.log        ir: VDD worst drop 2.842 mV, 0.406% of 0.700 V, at sram_clock_root_east (177.5520, 29.9700) of 548803 pins
   ir.log        ir: VSS worst drop 3.827 mV, 0.547% of 0.700 V, at sram_clock_root_east (177.5520, 30.2400) of 548803 pins
   openroad.log  ir: VDD worst drop 2.421 mV, 0.346% of 0.700 V, at sram_clock_root_west (177.2280, 28.8900) of 548803 pins
   openroad.log  ir: VSS worst drop 3.213 mV, 0.459% of 0.700 V, at sram_clock_root_east (177.5520, 30.2400) of 548803 pins

The sign-off run's own report reads::

   VDD.log  Worstcase IR drop: 2.42e-03 V
   VDD.log  Percentage drop  : 0.35 %
   VSS.log  Worstcase IR drop: 3.21e-03 V
   VSS.log  Percentage drop  : 0.46 %

Cause
-----

The largest part of the factor of five is power. At the default activity every net of the
reduction tree switches once in ten cycles, and with the placement's wire
estimate its buffers draw enough to put the worst pins there. The sustained
workload draws far less in that area, and its worst pins are the clock root
buffers beside the lane array's centre. Taking the workload's power divides
the drop by 2.7 on VDD and 1.9 on VSS. The routed database under the same
library power divides it by 1.4 and 1.6, and the supply of 0.7 V in place of
0.63 V by 1.23, since the current of a given power falls with the voltage and
the percentage is of a higher one. Sources, layer resistance and the SRAMs'
power move nothing, because the worst pins lie in the logic and the M9 straps
are themselves the sources. From the reconstructed trial to the router's
figure for the routed tile the drop falls by 4.5 (VDD) and 3.8 (VSS). The
rest, up to 6.3 and 5.2, is the router's solver against OpenROAD's (1.17 and
1.19) and the first placement against the current one (1.20 and 1.17, not
reproduced).

Sign-off gives each SRAM its table power plus the configured 4 mW, 7.36 to
7.52 mW each, and 206.29 mW in all, its ``power_mw`` figure. The table alone
sums to 138.29 mW. ``make ir`` does the same, so its figure compares with the
sign-off's, and the ``workload`` row shows that a flat 4 mW gives the same
drop.

Agreement
---------

With the inputs of sign-off, the router gives 0.406% on VDD and 0.547% on
VSS, 0.06 and 0.09 points (17% and 19%) above sign-off's 0.35% and 0.46%.
OpenROAD, with the same script and inputs on the routed DEF, gives 2.421 and
3.213 mV, the sign-off's figures to the digit, so the inputs match and the
difference is the router's solver. Over the pins of more than 0.2 mV, the
router's drop in ``signoff_VDD.csv`` and ``signoff_VSS.csv`` is 2.2% above
that of the sign-off's voltage files at the median and 5% below to 10% above
it between the 5th and 95th percentile. The worst pins are the same cells in
both. The largest excess is on the cells of highest current, and the fill
cells beside them differ by 5 to 9%, which suggests that the two solvers put a
cell's current onto the rail differently. That was not checked. All figures
lie within the tile's 1.0%.

Failures
--------

``make check-ir-faults`` damaged the power table three ways and the routed DEF
once, and each run stopped with its own message:

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - message
   * - ``truncated_table``
     - table cut after line 299,999
     - lacks 248805 instances of the layout
   * - ``garbled_power``
     - one total replaced by ``n/a``
     - line 2 has no power
   * - ``header_lost``
     - header deleted
     - has the header ``FILLER_0_10 ...``
   * - ``vdd_pin_on_vss``
     - the VDD pin given to net VSS
     - VDD has no M9 pin shape to feed it

Not checked or not run
----------------------

* The trial's own database (first placement, commit e433da2) was not rebuilt,
  so the reconstruction is not matched to the digit.
* Sign-off was not run. Its figures come from the run of commit b9694d2.
* A missing table, a grid with connectivity faults, a layer without
  resistance and a stop inside the analysis fail the script, but no damaged
  input exercises them.
* The reason for the solvers' difference at the cells of highest current was
  not traced.
* The chip's share, 1.5% from its bumps to the tile's straps, is not analysed
  here, and neither is current density.
