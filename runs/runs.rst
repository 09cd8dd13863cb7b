Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner (SS,
0.63 V, 100 C) for setup and, from the clock tree on, at the fast corner for
hold. Figures before the clock tree use ideal clocks and placement wire
estimates. SRAM timing rests on the macro's typical-only Liberty and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - depth 4, first placement
     - detailed placement
     - +57.2
     - 0
     - +24.4
     - not run
     - not run
     - 5,891 (synthesis)
     - Conflict depth from the first synthesis
   * - depth 8
     - detailed placement
     - +20.3
     - 0
     - +35.7
     - not run
     - not run
     - 7,476 (placed, movable)
     - Conflict depth from the first synthesis
