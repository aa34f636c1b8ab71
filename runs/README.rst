Runs
====

Each row is a run of the flow on a committed state of the repository. WNS and
TNS are setup figures at SS in functional mode (``scan_en`` at 0), hold is at
FF, and overflow is the global router's count of gcell edges over their
adjusted capacity. A dash means that the stage was not reached. The records
below the table give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis
     - f17912d
     - synthesis
     - -159.6 (ideal, unrepaired)
     - -57,375
     - 
     - 
     - 
     - 16,714
   * - first placement
     - e433da2
     - placement
     - 0.0
     - 0
     - 
     - 1,522 edges (estimate at 0.25 derating)
     - 
     - 19,645
   * - first route and sign-off
     - 5568f1c
     - GDS, whole sign-off (FAIL: structure, drc, record)
     - +11.4
     - 0
     - +11.6
     - 0 over real capacity; about 4,300 edges over the adjusted capacity
     - 0 router violations on signal nets; 24 DRC markers (M6.AUX.3)
     - 20,875

   * - grid stacks, bus repair (clean worktree)
     - 7c046ee
     - GDS, make coupling
     - +16.6 (bus: +13.6 quiet, -0.8 switching)
     - 0
     - +9.6
     - 0 over real capacity
     - 0 router violations; no bent M4 to M8 shape in the GDS
     - 21,037
   * - scan chains by clock leaf, scripts of 070daff
     - 070daff and the stitch scripts
     - detailed route
     - +10.5
     - 0
     - +12.2
     - 0 over real capacity
     - 0 router violations
     - 
   * - second whole sign-off, clean clone
     - ca75255
     - GDS, whole sign-off (FAIL: electrical port_buffers; drc and record on stale pending rows)
     - +14.7
     - 0
     - +3.0 (shift, FF)
     - 0 over real capacity
     - 0 router violations; no M6.AUX.3 in the sampled windows
     - 20,514
   * - third whole sign-off, clean clone
     - eacf07c
     - GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +18.5
     - 0
     - +11.4
     - 0 over real capacity; 6,077 edges over the adjusted capacity
     - 0 router violations; 0 DRC markers beyond the stock rules
     - 20,408
   * - M7 closed over the KV macros (worktree)
     - d771d62
     - GDS, make coupling
     - +1.7 (bus: -2.9 quiet, -9.4 switching)
     - 0
     - +12.2
     - 0 over real capacity
     - 0 router violations
     - 
   * - hold repair with the setup margin (worktree)
     - 8ceae77
     - GDS, make coupling
     - +16.5 (bus: +11.9 quiet, +5.4 switching)
     - 0
     - +12.2
     - 0 over real capacity
     - 0 router violations
     - 20,431
   * - fourth whole sign-off, clean clone
     - e241563
     - GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +20.3
     - 0
     - +11.4
     - 0 over real capacity; 5,552 edges over the adjusted capacity
     - 0 router violations; 0 DRC markers beyond the stock rules
     - 20,431
   * - fifth whole sign-off, clean clone
     - b9694d2
     - GDS, hand-off views, whole sign-off with the record compared: SIGNOFF PASS
     - +20.3
     - 0
     - +11.4
     - 0 over real capacity; 5,552 edges over the adjusted capacity
     - 0 router violations; 0 DRC markers beyond the stock rules
     - 20,431
   * - release 1.0, clean clone, release bars
     - 5475024
     - GDS, hand-off views and manifest, whole sign-off with the record compared: SIGNOFF PASS
     - +20.3
     - 0
     - +11.4
     - 0 over real capacity; 5,552 edges over the adjusted capacity (same layout as b9694d2)
     - 0 router violations; 0 DRC markers beyond the stock rules
     - 20,431
   * - ECO 1, first run (worktree)
     - before a41bb93
     - ECO routed
     - -35.6
     - -66.8
     - +12.2
     - 
     - 0 router violations
     - 
   * - ECO 1, frozen and timing checks
     - a41bb93
     - ECO GDS, sign-off --only frozen, equiv, rtl, structure, size, slack, electrical, placement, routing
     - +19.4
     - 0
     - +11.4
     - 
     - 0 router violations
     - 20,463
   * - release 1.1, clean clone, release bars (release 1.0 and ECO 1)
     - 02dd5d9
     - both GDS, hand-off views and manifests, whole sign-off of both configurations with the record compared: SIGNOFF PASS both; design rules over all 703 windows of the ECO GDS
     - +19.4 (release 1.0: +20.3)
     - 0
     - +11.4
     - 
     - 0 router violations; 0 DRC markers beyond the stock rules in sign-off's draw; own run over 703 of 703 windows: 507,733 markers, all in stock rules
     - 20,463 (release 1.0: 20,431)
   * - release 1.2 layout, whole sign-off with the release bars
     - 37f4251
     - GDS, hand-off views, own checks; sign-off: every check passed but the
       record, which had no rows yet
     - +35.4
     - 0
     - +9.3
     - 
     - 0 router violations; 0 DRC markers beyond the stock rules in sign-off's
       draw
     - 21,202
   * - release 1.2, clean clone, release bars
     - e6caf3d
     - GDS, hand-off views, sign-off SIGNOFF PASS with the record compared, own checks; stopped at the design rules over every window
     - +35.4
     - 0
     - +9.3
     - 
     - 0 router violations; own run over 703 windows: 6 markers of GATE.ACTIVE.S.4 beyond the stock rules
     - 21,202
   * - release 1.2 without ``AO211x2`` (worktree)
     - 147fc4e
     - GDS, own checks: the coupling check's speedup case failed
     - +14.6 (speedup case: -9.9)
     - 0
     - +11.5 (speedup case: -2.4)
     - 
     - 0 router violations
     - 
   * - release 1.2 with the speedup case in the routed repair
     - 8252d32
     - GDS, hand-off views, own checks, sign-off checks of the record
     - +16.4 (bus: +14.8 quiet, +10.5 switching and speedup)
     - 0
     - +11.5 (speedup case: +11.4)
     - 
     - 0 router violations
     - 21,249
   * - release 1.2, clean clone, release bars
     - 65c8183
     - GDS, hand-off views and manifest, sign-off SIGNOFF PASS with the record compared, own checks, design rules over every window
     - +21.9
     - 0
     - +5.0 (shift)
     - 
     - 0 router violations; own run over 703 windows: 508,811 markers, all in stock rules
     - 21,249
   * - 1.3 GHz: release 1.2's layout timed at 0.769 ns, sign-off's extraction
     - cc0a051
     - timing table only
     - -41.0 (753 endpoints; met at 810 ps)
     - -6,078.5
     - +35.9 (SS)
     - 
     - 
     - 21,249
   * - 1.3 GHz: synthesis and repair to 0.769 ns (released settings)
     - 9130684 (worktree)
     - GDS, own checks, coupling cases
     - +3.2 (bus: -9.2 quiet, -29.5 switching, -28.5 sped up)
     - 0 (bus switching: -1,532.4)
     - +11.9
     - 3,136 edges over the adjusted capacity, 0 over real capacity
     - 0 router violations
     - 21,707
   * - 1.3 GHz trial: sizing priced at 10% of area a 1% of period
     - 9130684 (worktree)
     - final stage
     - -20.8
     - -461.0
     - 
     - 
     - 
     - 
   * - 1.3 GHz trial: the same and high repair effort
     - 9130684 (worktree)
     - final stage, coupling cases
     - -4.3 (bus: -6.8 quiet, -29.4 switching, -28.4 sped up)
     - -6.1 (bus switching: -327.7)
     - 
     - 
     - 
     - 
   * - 1.3 GHz trial: high effort, routed repair priced at 20
     - 9130684 (worktree)
     - final stage, coupling cases
     - -5.3 (bus: -16.4 quiet, -48.4 switching, -52.5 sped up)
     - -5.3
     - 
     - 
     - 
     - 
   * - 1.3 GHz trial: M7 global-route adjustment 0.7
     - 9130684 (worktree)
     - final stage, coupling cases
     - -21.8 at global route (bus: -46.0 switching, -46.4 sped up)
     - -62.1 at global route
     - 
     - 
     - 
     - 
   * - 1.3 GHz trial: M7 adjustment 0.7 and high effort
     - 9130684 (worktree)
     - final stage, coupling cases
     - +3.4 (bus: -15.4 quiet, -33.5 switching, -39.1 sped up)
     - 0 (bus switching: -913.1)
     - 
     - 
     - 
     - 
   * - release 2.0, 1.3 GHz, clean clone, release bars
     - 10ce81e
     - GDS, hand-off views and manifest, sign-off SIGNOFF PASS with the record compared, own checks (coupling setup cases fail, listed), design rules over every window
     - +10.8 (bus: -9.2 quiet, -29.5 switching, -28.5 sped up)
     - 0
     - +9.8
     - 
     - 0 router violations; own run over 703 windows: 505,939 markers, all in stock rules
     - 21,707
   * - 1.3 GHz trial: PV accumulate over two cycles alone
     - aac87fb (own folder)
     - final stage, coupling cases, interface timing with the bus switching
     - +15.1 (bus: +12.0 quiet, +8.1 switching, +8.4 sped up)
     - 0
     - +11.6
     - 
     - 0 router violations
     - 
   * - release 2.1 layout, every RTL measure
     - bba51f4
     - final stage, coupling cases, interface timing with the bus switching
     - +14.3 (bus: +11.1 quiet, +6.6 switching, +3.8 sped up)
     - 0
     - +10.7
     - 
     - 0 router violations
     - 
   * - release 2.1, 1.3 GHz, clean clone, release bars
     - 73859d4
     - GDS, hand-off views and manifest, sign-off SIGNOFF PASS with the record compared, every own check, design rules over every window, port trace
     - +25.7 (bus: +11.1 quiet, +6.6 switching, +3.8 sped up)
     - 0
     - +9.1
     - 
     - 0 router violations; own run over 703 windows: 512,833 markers, all in stock rules
     - 21,934
   * - release 2.2 layout, one order entry per skipped block
     - 3cde293
     - final stage, coupling cases, interface timing with the bus switching
     - +13.4 (bus: +12.1 quiet, +2.8 switching, +3.6 sped up)
     - 0
     - +12.7
     - 
     - 0 router violations
     - 21,958
   * - release 2.2 layout with an entry's place freed at the queue's pop
     - 2b46b02 with the change of ``runs/release_2_2.rst``
     - final stage
     - -8.0 (bus switching, last repair: -17.3)
     - -12.2
     - +12.3
     - 
     - 0 router violations
     - 
   * - release 2.2, 1.3 GHz, clean clone, release bars
     - d3c6746
     - GDS, hand-off views and manifest, sign-off SIGNOFF PASS with the record compared, every own check, design rules over every window, port trace
     - +19.6 (bus: +12.1 quiet, +2.8 switching, +3.6 sped up)
     - 0
     - +8.7
     - 
     - 0 router violations; own run over 703 windows: 501,439 markers, all in stock rules
     - 21,958
   * - release 2.3 layout, an entry's place freed when its last header is taken
     - bc0431d
     - final stage, coupling cases
     - +9.6 (bus: +2.5 quiet, -2.2 switching, -12.0 sped up)
     - 0 (bus sped up: -25.9)
     - +8.0
     - 
     - 0 router violations
     - 
   * - release 2.3 layout, late clock gate moved before the last repair, as ICGx1, ICGx3 and ICGx2
     - bc0431d with the changes of ``runs/release_2_3.rst``
     - route stage
     - -10.3, -5.4, -6.7
     - -374.1, -21.1, -23.0
     - +8.0
     - 
     - 0 router violations
     - 
   * - release 2.3 layout, late clock gate moved after the last repair with its buffer
     - 76fc4d2
     - final stage, coupling cases
     - +9.4 (bus: +8.3 quiet, +6.0 switching, +1.5 sped up)
     - 0
     - +8.0
     - 
     - 0 router violations
     - 
   * - release 2.3, 1.3 GHz, clean clone, release bars
     - 063d072
     - GDS, hand-off views and manifest, sign-off SIGNOFF PASS with the record compared, every own check, design rules over every window, port trace
     - +12.5 (bus: +8.3 quiet, +6.0 switching, +1.5 sped up)
     - 0
     - +12.4
     - 
     - 0 router violations; own run over 703 windows: 503,702 markers, all in stock rules
     - 22,264

Records
-------

* `First synthesis <first_synthesis.rst>`_
* `First placement <first_placement.rst>`_
* `First route and sign-off <first_route.rst>`_
* `Timing with the bus on the reserved M7 tracks <m7_coupling.rst>`_
* `Second and third whole sign-off runs <second_signoff.rst>`_
* `Fourth and fifth whole sign-off runs <fourth_signoff.rst>`_
* `Static drop: placed trial, router and sign-off <ir_drop.rst>`_
* `Other draws of the sampled checks <other_draws.rst>`_
* `Release 1.0 <release_1_0.rst>`_
* `Timing of a scan_en change <scan_enable.rst>`_
* `Bench timing of the extra runs <bench_timing.rst>`_
* `ECO 1 on the released layout <eco1.rst>`_
* `Design rules over every window of the ECO 1 layout <drc_full.rst>`_
* `Release 1.1 <release_1_1.rst>`_
* `Power of release 1.1 and the measures of release 1.2 <power.rst>`_
* `Release 1.2 <release_1_2.rst>`_
* `Speed grade: release 1.2 at 0.769 ns, the bus's cost and the measures of releases 2.0 and 2.1 <speed_grade.rst>`_
* `Release 2.0 <release_2_0.rst>`_
* `Release 2.1 <release_2_1.rst>`_
* `Release 2.2 <release_2_2.rst>`_
* `Release 2.3 <release_2_3.rst>`_
