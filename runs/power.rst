Power of release 1.1 and the measures of release 1.2
====================================================

Release 1.1 draws 206.31 mW at the typical corner on the sustained workload
(bench run ``test=workload +latency=256`` at 0.833 ns), by the power check of
its release run (commit 02dd5d9, ``release_1_1.rst``). The seventeen SRAMs take
127.00 mW of it, their Liberty power of 59.00 mW and the 4.0 mW per SRAM that
the limits add, and the logic takes the rest, 79.31 mW
(``power_mw - macro_power_mw``). The SRAM figures rest on typical-only views
and are estimates. The chip carries 64 tiles, so each milliwatt of the tile is
64 mW of the chip.

The tables split sign-off's own table of instance power
(``power/instances.tsv`` of that run) by unit and by class with
``make power-table`` (``scripts/power_table.py``), and the activity comes from
the same bench run on release 1.1's RTL with a monitor bound into the design
(``make activity-counts``, ``scripts/activity_monitor.sv``), which counts in
each cycle whether a register group is clocked and whether it loads a value
other than the one it holds.

Method
------

A register's clock pin share is the Liberty energy of its CLK pin per cycle
(rise and fall, at 15 ps slew, holding and loading weighted equally) times
the clock rate and the enable duty of the clock gate found on its clock net.
Register data is the rest of the register's internal and switching power.
Clock tree buffers and clock gates are every buffer, inverter and gate on the
clock nets from ``clk``. A combinational cell is shared out among the units
whose registers, gates or SRAM pins its output cone reaches, by fanout. Hold
and repair buffers are found by name. The SRAM clock pins are the Liberty
energy of ``clk`` in every cycle, since the kit's views charge every edge
whether the macro is enabled or not. The classes add up to sign-off's figures:
the clock tree equals ``clock_power_mw`` (12.93 mW), register clock pins and
data equal ``sequential_power_mw`` (39.15 mW), and the SRAM lines equal
``macro_power_mw``.

Release 1.1 by class
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - mW
     - share
   * - clock tree buffers and clock gates
     - 1,659
     - 12.93
     - 6.3%
   * - register clock pins
     - 28,692
     - 24.71
     - 12.0%
   * - register data
     - 
     - 14.43
     - 7.0%
   * - combinational logic
     - 78,255
     - 24.26
     - 11.8%
   * - hold and repair buffers
     - 16,720
     - 2.78
     - 1.3%
   * - leakage
     - 
     - 2.40
     - 1.2%
   * - SRAM clock pins
     - 17
     - 54.90
     - 26.6%
   * - SRAM access
     - 
     - 1.91
     - 0.9%
   * - SRAM allowance, 17 x 4.0 mW
     - 
     - 68.00
     - 33.0%

Leakage includes the SRAMs' 2.19 mW, so the logic leaks 0.21 mW, and a
threshold swap can recover at most that.

Release 1.1 by unit
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock pins
     - register data
     - combinational
     - hold and repair
     - total mW
   * - PV lanes (32)
     - 11.69
     - 8.33
     - 16.33
     - 0.75
     - 37.19
   * - QK lanes (32)
     - 5.20
     - 4.64
     - 5.66
     - 0.65
     - 16.18
   * - score reduction
     - 1.09
     - 0.66
     - 1.04
     - 0.42
     - 3.22
   * - softmax unit
     - 1.05
     - 0.30
     - 0.90
     - 0.13
     - 2.39
   * - scheduler
     - 2.06
     - 0.14
     - 0.02
     - 0.22
     - 2.46
   * - partial output
     - 1.45
     - 0.07
     - 0.14
     - 0.11
     - 1.79
   * - query buffer
     - 1.43
     - 0.06
     - 0.01
     - 0.08
     - 1.59
   * - KV buffer logic
     - 0.66
     - 0.22
     - 0.15
     - 0.40
     - 1.45
   * - registers (AXI)
     - 0.08
     - 0.01
     - 0.00
     - 0.00
     - 0.09
   * - clock tree
     - 
     - 
     - 
     - 
     - 12.94

Activity behind the largest lines
---------------------------------

The run lasts 35,022 cycles, and the lanes hold a key in flight in 32,784 of
them (93.6%). Lane groups were counted in every slice, and all 32 slices are
clocked in the same cycles.

.. list-table::
   :header-rows: 1

   * - register group
     - registers
     - mW (clock pins)
     - clocked
     - loads a new value
   * - PV accumulators
     - 5,120
     - 12.00 (6.38)
     - 93.6%
     - 93.6% as a rotation, but each 40-bit accumulator changes once a key,
       23.4%
   * - QK aligned products
     - 1,216
     - 3.49 (1.52)
     - 93.6%
     - 93.3%
   * - QK lane sums
     - 1,248
     - 2.70 (1.56)
     - 93.6%
     - 93.0%
   * - PV products
     - 1,088
     - 2.00 (1.45)
     - 100%
     - 50.8%
   * - PV drain output register
     - 1,280
     - 1.71 (1.70)
     - 100%
     - 0.9%
   * - PV drain banks
     - 5,120
     - 1.45 (0.02)
     - 0.2%
     - 0.2%
   * - PV p operand
     - 512
     - 0.77 (0.68)
     - 100%
     - 13.1%
   * - partial output queue
     - 424
     - 0.58 (0.56)
     - 100%
     - 0.8%
   * - query buffer sums and write data
     - 816
     - 1.13 (1.08)
     - 100%
     - 0.5% to 0.7%

Of the 28,692 registers, 10,678 have no clock gate and take 14.23 mW at their
clock pins, and many of them load in fewer than 1% of cycles.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - macros
     - clock pins mW
     - clocked
     - read
     - written
   * - K, ranks 0 to 3, halves A and B
     - 8
     - 25.83
     - 100%
     - 23.4%
     - 1.5%
   * - V, ranks 0 to 3, halves A and B
     - 8
     - 25.83
     - 100%
     - 23.4%
     - 1.5%
   * - query group
     - 1
     - 3.23
     - 100%
     - 0.7%
     - 0.5%

The flow's own estimate
-----------------------

``make power`` (``make eco-power`` for release 1.1, ``make lp-power`` for
release 1.2) runs the routed netlist, without fill and taps, through the
workload in the simulator with the kit's cell models and writes its activity
as SAIF. ``flow/power.tcl`` then reads the typical libraries, the routed
database, the flow's own SPEF and the functional constraints in the router,
propagates the clocks, annotates the activity and reports the power of every
instance with sign-off's columns, adding the 4.0 mW per SRAM of the limits.
It fails when fewer than 95% of the connected cell pins take their activity
from the run or from an ungated clock. On release 1.1's layout 99.97% of
514,448 pins were annotated, and the estimate agrees with sign-off as
follows.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - estimate
     - sign-off
     - difference
   * - ``power_mw``
     - 207.67
     - 206.31
     - +0.66%
   * - logic, ``power_mw - macro_power_mw``
     - 80.58
     - 79.31
     - +1.61%
   * - internal
     - 103.81
     - 103.73
     - +0.08%
   * - switching
     - 33.46
     - 32.18
     - +3.98%
   * - leakage
     - 2.40
     - 2.40
     - 0.0%
   * - clock
     - 13.19
     - 12.93
     - +1.98%
   * - sequential
     - 39.44
     - 39.15
     - +0.75%
   * - combinational
     - 27.96
     - 27.23
     - +2.67%

Most of the difference is in the wires. The flow's SPEF carries 245.4 pF of
wire capacitance against the 225.1 pF of sign-off's own extraction, which is
worth 1.27 mW, 1.60% of the logic power. With sign-off's SPEF in its place
the estimate came within 0.16% of the logic power, in a run outside make.
The simulation is not threaded and took 36 to 43 minutes.
Behind the control clock gate the router derives the activity of 151 pins
from the gate's inputs (+0.07 mW), and SRAM read data in idle cycles differs
between the two simulators (+0.02 mW). Glitch power is left out by both,
since neither run has cell delays. Of the 125,343 instances that draw power,
80.9% are within 5% of sign-off's figure and 91.7% within 10%.

On release 1.2's layout (commit 65c8183) the estimate (``make lp-power``)
gives 193.11 mW, 0.59% over sign-off's 191.97 mW, and a logic power of
66.02 mW, 1.61% over sign-off's 64.97 mW, with 99.97% of the pins annotated.
The estimate's own fall of the logic power from release 1.1 to 1.2 is
14.56 mW, against 14.33 mW by sign-off, so it ranks a change correctly and
overstates its level by about 1.6% on both layouts.

Measures
--------

Each measure names the line that it attacks and its gain as predicted from the
tables above before any change, and as measured by sign-off's power check
split by the same scripts. The two RTL measures were measured on the first
release 1.2 layout (commit e6caf3d), whose sources are the released ones. The
released layout (commit 65c8183, ``release_1_2.rst``) was placed again
without ``AO211x2`` and with the bus speedup case in its routed repair, and
its accumulators take 3.26 mW against 3.25 mW there.

.. list-table::
   :header-rows: 1

   * - measure
     - line
     - predicted
     - measured
   * - PV accumulators held in place, a clock gate for each rank
       (``lp/01-accumulator-gates.patch``)
     - PV accumulators, 12.00 mW, and the clock tree behind their gates,
       3.11 mW
     - -10.7 mW: clock pins to a quarter (-4.8), data to about a quarter
       (-4.2), tree behind the gates to a quarter (-2.3), one-hot selector
       and its registers +0.6
     - -11.0 mW: accumulators 12.00 to 3.25 (-8.75), gates and tree behind
       them 3.11 to 0.73 (-2.38), selector registers +0.16 net of the rank
       registers removed; the selector's cells are within the PV lanes'
       combinational line, which fell 0.78 in all
   * - PV drain output register clocked only after its bank or index changes
       (``lp/02-drain-output-gate.patch``)
     - PV drain output register, 1.71 mW
     - -1.6 mW: clock pins to about 1% (-1.7), a register and a gate a lane
       +0.05
     - -1.6 mW: the register 1.71 to 0.04, the new registers and gates
       +0.06
   * - layout of release 1.2 from synthesis
     - hold and repair buffers
     - none
     - +0.91 mW on the released layout, 17,881 buffers against 16,720, more
       of them in the PV lanes; the first layout had 16,202 (+0.62 mW), and
       the repair for the bus speedup case added the rest

On the released layout logic power falls from 79.31 mW to 64.97 mW, by
14.33 mW or 18.1%, against the target of at least 10% (at most 71.37 mW). By
class the register clock pins fall 6.34 mW, register data 5.50 mW, the clock
tree 2.48 mW and combinational logic 0.99 mW, while hold and repair buffers
rise 0.91 mW and leakage 0.05 mW. Total power falls from 206.31 mW to
191.97 mW, and the SRAM lines are unchanged.

Not taken
---------

Sizing on the routed database was not tried, since the RTL measures meet the
target with margin. The tables give what more could be recovered:

* A clock gate on each SRAM that opens only in cycles with an access would
  take the K and V macros' clock pins from 51.66 mW to about 13 mW (reads and
  writes in 24.9% of cycles) and the query macro's from 3.23 mW to about
  0.04 mW, about 42 mW in all, or 2.7 W for 64 tiles. That gain rests on the
  kit's estimated views and would not count toward the logic target. It needs
  a gate inside each SRAM wrapper and a change to the SRAM clock branch of the
  clock tree stage, which drives the SRAM clock pins from its own buffers, and
  the SRAMs' 50 ps hold time must be met again behind the gate.
* The 9,494 ungated registers take 12.66 mW at their clock pins in release
  1.2. Gating the PV p and shift operands (once a key), the partial output
  queue, the query buffer's sums and write data and the QK load registers
  would recover about 3 mW, each at the cost of an enable that the mutant
  check's proof must settle.
* Threshold swaps are worth at most the logic's 0.21 mW of leakage.
