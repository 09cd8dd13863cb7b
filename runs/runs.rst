Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner (SS,
0.63 V, 100 C) for setup and, from the clock tree on, at the fast corner for
hold. Figures before the clock tree use ideal clocks and placement wire
estimates. Routed figures come from sign-off where it ran, else from the layout
tool's own extraction. The DRC column counts the router's markers, or the
deck's markers beyond a stock block's where sign-off ran it. Cell area leaves
out macros, taps and fill. SRAM timing and the IR drop rest on the macro's
typical-only Liberty and are estimates.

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
   * - 02, tree built net by net
     - clock tree
     - -237 (placement estimate)
     - not recorded
     - -308
     - not run
     - not run
     - not recorded
     - Run 02: clock tree built net by net
   * - 03, first route
     - detailed route
     - +126.4 (global routes)
     - 0
     - +10.0
     - 0
     - 1,329 (router)
     - not recorded
     - Run 03: router faults at the FIFO macro pins
   * - 04, macros clear of straps
     - routed, extracted
     - +100.7
     - 0
     - +8.2 (shift mode -17.1)
     - 0
     - 0 (router)
     - 7,752
     - Run 04: hold of the scan paths in shift mode
   * - 05, both modes in repair
     - sign-off timing
     - +120.5
     - 0
     - +8.8
     - 0
     - 0 (router)
     - not recorded
     - Run 05: first sign-off of the routed layout
   * - 05, limits and macro leaves
     - whole sign-off
     - +135.4
     - 0
     - +9.2
     - 0
     - 170 (deck)
     - 7,788
     - Run 05: first sign-off of the routed layout
   * - 06, grid, feed and port buffers
     - whole sign-off
     - +132.3
     - 0
     - +9.2
     - 0
     - 0
     - 7,782
     - Run 06: power grid, supply feed and port buffers
   * - 07, clean checkout
     - whole sign-off, PASS
     - +132.3
     - 0
     - +9.2
     - 0
     - 0
     - 7,782
     - Run 07: whole sign-off from a clean checkout
   * - 08, create registers, first route
     - detailed route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 611 (router)
     - not recorded
     - Run 08: create registers, neighbour clock window and a clean route
   * - 08, pin columns on M5 tracks
     - detailed route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 3,810 (router)
     - not recorded
     - Run 08: create registers, neighbour clock window and a clean route
   * - 08, create registers, clock window
     - whole sign-off, PASS
     - +120.3
     - 0
     - +9.4
     - 0
     - 0
     - 7,105
     - Run 08: create registers, neighbour clock window and a clean route
   * - 09, release 1.0
     - whole sign-off and release run, PASS
     - +120.3
     - 0
     - +9.4
     - 0
     - 0
     - 7,105
     - Run 09: release 1.0
   * - 10a, ECO, nearest register's clock leaf
     - ECO stage, routed, extracted
     - +97.3
     - 0
     - +5.9
     - 0
     - 0 (router)
     - not recorded
     - Run 10: ERR_FIRST as an ECO on release 1.0
   * - 10b, ECO, two new sinks a leaf
     - ECO stage, routed, extracted
     - +92.7
     - 0
     - +6.8
     - 0
     - 0 (router)
     - not recorded
     - Run 10: ERR_FIRST as an ECO on release 1.0
   * - 10c, ECO, registers drawn to their unit
     - ECO stage, routed, extracted
     - +101.5
     - 0
     - +7.1
     - 0
     - 0 (router)
     - not recorded
     - Run 10: ERR_FIRST as an ECO on release 1.0
   * - 10d, ECO, nearest leaf buffer
     - sign-off but the bench's checks
     - +116.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,238
     - Run 10: ERR_FIRST as an ECO on release 1.0
   * - 11, release 1.1
     - whole sign-off of both levels and release run, PASS
     - +116.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,238
     - Run 11: release 1.1
   * - 12, release 1.1.1 views read back
     - whole sign-off of both levels with the view checks, PASS
     - +116.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,238
     - Run 12: hand-off views read back, release 1.1.1
   * - 13, bench checks and DRC draws on release 1.1.1
     - bench, coverage, mutants and DRC draws, PASS
     - +116.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,238
     - Run 13: POP_COUNT bounded, mutant draws again, DRC union by window
   * - 14, release 1.2 output hold ECO
     - whole sign-off of the three releases with the view checks, PASS
     - +116.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,255
     - Run 14: release 1.2, every output held at the neighbours' registers
   * - 15a, 1 GHz grade, output hold budgets of release 1.2
     - routed, extracted by the layout tool
     - +72.4
     - 0
     - +9.1
     - 1 (global route)
     - 0 (router)
     - not recorded
     - Run 15: release 1.3, the 1 GHz grade
   * - 15b, grade, budgets of 73 and 65 ps, delay cells on the output nets
     - routed, extracted by the layout tool; views 4 to 7 ps off in the harness
     - +36.8
     - 0
     - +9.1
     - 1 (global route)
     - 0 (router)
     - not recorded
     - Run 15: release 1.3, the 1 GHz grade
   * - 15c, grade, output buffers kept
     - routed, views; one input buffer turned into a delay cell
     - +38.9
     - 0
     - +9.1
     - 1 (global route)
     - 0 (router)
     - not recorded
     - Run 15: release 1.3, the 1 GHz grade
   * - 15, release 1.3, port buffers kept
     - whole sign-off with ``--record``, PASS
     - +78.5
     - 0
     - +9.1
     - 1 (global route)
     - 0
     - 7,314
     - Run 15: release 1.3, the 1 GHz grade
   * - 16a, release 1.3, child bank reads ahead of tokens, three clk delay buffers
     - sign-off timing; clock report failed (latest ``clk`` sink 350.8 ps)
     - +56.4
     - 0
     - +9.0
     - not recorded
     - 0 (router)
     - not recorded
     - Run 16: rep_ready at full load, and constraints that stand alone
   * - 16, release 1.3, two clk delay buffers, ``clk`` hold budget 80 ps
     - sign-off with ``--record`` of the moved figures; whole sign-off in ``make signoff``
     - +79.6
     - 0
     - +9.1
     - 3 (global route)
     - 0 (router)
     - 7,362
     - Run 16: rep_ready at full load, and constraints that stand alone
   * - 17, release 1.4, release 1.3's routed layout at 1,111 ps
     - whole sign-off with ``--record``, PASS; whole sign-off in ``make signoff``
     - +135.6
     - 0
     - +9.1
     - 3 (global route, run 16)
     - 0 (router)
     - 7,362
     - Run 17: release 1.4, the mended layout at 900 MHz
   * - 18, releases 1.0, 1.3 and 1.4 with the reset overrun bench (release 1.4's figures)
     - whole sign-off in ``make signoff``, PASS; no layout change
     - +135.6
     - 0
     - +9.1
     - 3 (global route, run 16)
     - 0 (router)
     - 7,362
     - Run 18: credit overruns into a core reset
   * - 19, releases 1.0, 1.3 and 1.4 with the reset events bench (release 1.4's figures)
     - whole sign-off in ``make signoff``, PASS; no layout change
     - +135.6
     - 0
     - +9.1
     - 3 (global route, run 16)
     - 0 (router)
     - 7,362
     - Run 19: every counted event into a core reset
