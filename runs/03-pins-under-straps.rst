Run 03: router faults at the FIFO macro pins
============================================

The first detailed route ended with 1,329 violations after five rounds, and
the router reported that the count no longer fell. Global routing had no
overflow. Of the violations, 1,232 lay on M4 between x = 18.4 and 18.7 um,
along the pin edges of the four FIFO macros, and none at the pin edges of the
other sixteen macros.

.. list-table:: Router markers left by run 03
   :header-rows: 1

   * - Kind
     - Layer
     - Count
   * - Metal spacing
     - M4
     - 699
   * - Short
     - M4
     - 297
   * - End-of-line keep-out
     - M4
     - 216
   * - Dead end
     -
     - 30
   * - End-of-line keep-out
     - M5
     - 28
   * - Short
     - M5
     - 11
   * - Corner spacing
     - M4
     - 10
   * - Cut spacing
     - V5
     - 10

The router named the densest places, each about 0.1 by 1.2 um at
x = 18.6 um, as pins or wires hemmed in by obstructions or supply wires.

The FIFO macros stood at x = 18.630 um, with their M4 pins from 18.630 to
18.654 um. A pair of core M5 straps runs at x = 18.600 to 18.912 um, between
the macro rows, so the M5 tracks over the pin column were taken by supply
wires above and below each macro. The router could not leave the pins upward
and crowded the M4 stubs against the macro's own M4 supply stripes. The other
macro columns lie 1.3 um or more from a strap pair.

The floorplan now moves each macro toward its pin side, a site at a time,
until its pin column lies at least one site from every strap pair. The FIFO
column moved 0.108 um west and the other columns stayed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 03
     - Run 04
   * - FIFO macro x (um)
     - 18.630
     - 18.522
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 1,329
     - 0
   * - Detailed route time (s)
     - 23
     - 25

Before the fix, changing only the router's via-in-pin layers left the count
at 1,329.
