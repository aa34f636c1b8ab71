Timing of a scan_en change
==========================

A scan test lowers ``scan_en`` for the capture edge and raises it again for the
next shift, so the port changes between two shift cycles. Neither sign-off
mode times that change, because the functional constraints hold ``scan_en`` at
0 and the shift constraints hold it at 1. ``make check-scan-enable`` runs
``flow/scan_enable.tcl``, which times it from the port through its buffer tree
to the SE pin of every scan flop and the test enable of every clock gate.

Set-up
------

The check reads the shift constraints and takes their case analysis off
``scan_en``. It adds no exception, so the rest is as in shift mode: ``clk`` at
10 ns with 25 ps of setup and 8 ps of hold uncertainty, an input delay of 0 to
4,000 ps from the mean clock arrival at the registers, a BUFx4_ASAP7_75t_R
driver and the derates of both modes. Setup is timed at SS and hold at FF, each
in a session that holds its own corner's libraries alone, on the extracted
wires of the layout. Each session counts the SE pins of the scan flops and
clock gates in the database and compares them with the endpoints of the paths
from ``scan_en``.

The check fails on any of these:

* an SE pin with no timed path from ``scan_en``, whether unconnected,
  unconstrained or timed from elsewhere
* a net of the ``scan_en`` tree, or the net of an SE pin, that the SPEF leaves
  without wires
* a missing input file, or no input delay or driving cell at ``scan_en``
* a report line or a slack that it cannot read
* negative slack

.. list-table:: Inputs
   :header-rows: 1

   * - variable
     - default
   * - ``SCAN_ENABLE_DB``
     - ``build/attn_tile/7_final.odb``, an .odb or a .def
   * - ``SCAN_ENABLE_SPEF``
     - the .spef beside the layout
   * - ``SCAN_ENABLE_SDC``
     - ``constraints/shift.sdc``
   * - ``SCAN_ENABLE_DIR``
     - ``checks/scan_enable`` in the layout's folder

The ECO layout is timed by ``make eco-checks``, which runs the same target
with the build folder set to ``build/attn_tile-eco1``, so that it reads
``7_final.odb`` and ``7_final.spef`` there and writes into
``build/attn_tile-eco1/checks/scan_enable/``.

Release 1.0
-----------

The run was ``make check-scan-enable THREADS=8`` at commit 5bf0507 on release
1.0's final layout, whose DEF and SPEF have the SHA-256 that the manifest of
release 1.0 gives (*Release 1.0*). Both sessions took 15 s. The
same check on the DEF in place of the database gave the same figures.

.. list-table:: Paths from ``scan_en``, release 1.0
   :header-rows: 1

   * - figure
     - setup at SS
     - hold at FF
   * - SE pins in the database
     - 28,824
     - 28,824
   * - endpoints timed from ``scan_en``
     - 28,824
     - 28,824
   * - SE pins missing or unconstrained, other endpoints
     - 0, 0
     - 0, 0
   * - worst slack
     - +5,476.0 ps
     - +46.4 ps
   * - its endpoint
     - ``u_ctl_gate.u_cell/SE``
     - ``u_reduce.score_shift[1]$_DFFE_PP_/SE``

The SE pins are those of 28,660 scan flops, the 32 chains of the release
layout, and of 164 clock gates. The port feeds them through 5,104 buffers and
inverters, and all 5,105 drivers of their nets and of the SE pins' nets carry
extracted wires. The layout's 136 drivers without wires are CON outputs of full
adders, none of them on the tree.

The worst hold path runs from the port buffer through ten inverters to a scan
flop of the reduction unit:

.. code-block:: text

                           0.0    0.0   clock clk (rise edge)
                         148.7  148.7   clock network delay (propagated)
                           0.0  148.7 v input external delay
        1    0.5    6.5    0.4  149.1 v scan_en (in)
        1    2.3    8.6   17.9  167.0 v port_buffer_1128/Y (BUFx4_ASAP7_75t_R)
        7    8.4   12.6    6.7  231.5 v rebuffer7943/Y (INVx4_ASAP7_75t_SL)
                   12.7    0.6  232.1 v u_reduce.score_shift[1]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
                                232.1   data arrival time
                           0.0    0.0   clock clk (rise edge)
                         169.3  169.3   clock network delay (propagated)
                           8.0  177.3   clock uncertainty
                                177.3 ^ u_reduce.score_shift[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           8.4  185.7   library hold time
                                 46.4   slack (MET)

The change reaches the SE pin 83.4 ps after the reference register's clock,
and the capture flop's clock comes 20.6 ps after that register's. The worst
setup path ends at the control clock gate, whose clock pin is reached at
141.5 ps, earlier than the registers, and whose setup time at SS is 96.9 ps.
The change arrives there 239.5 ps after the input delay.

Damaged inputs
--------------

``make check-scan-enable-faults`` runs the check on each case of
``tests/cases/checks/scan_enable/`` and on a SPEF that is not there. Every one
failed as expected.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - result
   * - ``input_delay_past_period``
     - latest input delay of every port 12,000 ps
     - setup FAIL at -2,524.0 ps, hold PASS
   * - ``driver_lost``
     - no driving cell at the inputs
     - FAIL at both corners, no driving cell
   * - ``control_gate_se_held``
     - case analysis 1 on ``u_ctl_gate.u_cell/SE``
     - FAIL, 1 of 28,824 SE pins missing (unconstrained)
   * - ``control_gate_se_open``
     - in the DEF, the same pin off its net
     - FAIL, 1 of 28,824 SE pins missing (unconnected)
   * - ``scan_en_wires_lost``
     - in the SPEF, the port's net dropped
     - FAIL, unannotated ``scan_en`` net
   * - SPEF missing
     - no file at the path given
     - FAIL, missing input

What is not timed
-----------------

* The capture cycle of a scan test. The specification gives no capture
  clock, neither its period nor the edges that the control gate passes while
  ``scan_en`` is low and ``ctl_phase`` comes from the chip's clock controller.
  With ``scan_en`` free the sessions also time the functional paths at 10 ns,
  but the check neither reports nor judges them.
* A change of ``scan_en`` while ``clk`` runs at the core period. The chip must
  hold it static in functional mode (*Llanidloes-ATTN integration*, Port interfaces).
* The chip's bus on the reserved M7 tracks. With the coupling run's SPEF of the
  bus switching against the tile's nets, setup at SS read +5,418.5 ps, and with
  that of the bus switching with them, hold at FF read +45.1 ps. Each reading
  takes one SPEF for data and clock alike, so neither is the bound that the
  coupling run's separate early and late wires give, and that case was not
  run.
* Hold at SS and setup at FF.
* The sign-off command's own extraction. The check reads the flow's SPEF, and
  the sign-off command does not repeat it.
* The ECO layout, which did not exist at the time of this run.
