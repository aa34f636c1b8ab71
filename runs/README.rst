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

Records
-------

* `First synthesis <first_synthesis.rst>`_
* `First placement <first_placement.rst>`_
* `First route and sign-off <first_route.rst>`_
