Run 06: power grid, supply feed and port buffers
================================================

Run 05's whole sign-off failed on the deck's rules for the grid's via stacks,
on the static drop and on the scan output ports. Run 06 mends all three, and
also keeps the delay cells for hold repair alone.

Via stacks
----------

The stacks from M5 to M8 had as many rows of cuts as the 1.6 um M8 strap
allowed, twenty. Their M6 pads were 1.536 um tall, against the deck's 0.64 um
for M6 across its direction, and their V7 arrays had one row more than the V6
arrays below, so the last V7 cut had no M7 enclosure:

.. code-block:: text

   fail rule/M6.W.2: 148 of 'Max. vertical width of M6 : 640nm' at (78.06, 102.11) in rcs, ...
   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (13.26, 176.93) ...

A stack now has at most eight rows (``PDN_STACK_ROWS``). Its M6 pad is 0.6 um
tall, and its V6 and V7 arrays have the same rows.

Static drop
-----------

.. code-block:: text

   fail drop/VDD: 4.384 % (at most 2.5), 30.7 mV at u_child_bank_1/u_sram/u_macro (37.66, 122.784)
   fail drop/VSS: 4.4166 % (at most 2.5), 30.9 mV at u_child_bank_3/u_sram/u_macro (37.66, 25.2)

Sign-off's workload draws 176 mW, about 7 W/mm2. A map of the drop in 10 um
tiles showed 5 to 9 mV beside the bumps, 15 to 20 mV between bump rows, and
the worst at the macros, where the model draws each macro's current at one
point of its M4 stripes. The core's M5 straps, and with them the stacks to M8,
stop at the macros, so a macro's current ran sideways on M6 before it reached
M8. Each bump fed only one M9 strap.

The layout tool's own drop analysis (SS, 0.63 V, its default activity, VDD
only) compared the changes on the placed and repaired layout before any of
them went into a run. Its figures are estimates for ranking, not sign-off's:

.. list-table:: Worst VDD drop by the layout tool (%)
   :header-rows: 1

   * - Grid
     - One strap a bump
     - Two straps a bump
   * - Run 05
     - 4.04
     - 3.74
   * - Stacks from the SRAM grid to M8
     - 3.10
     - 2.65
   * - and SRAM M5 pitch 0.96 um
     - 2.20
     - 1.74
   * - and M8 and M9 straps 1.9 um wide
     - 1.93
     - 1.56

All three changes went in, with each bump landing on two M9 straps of its net,
and the bump pitch stays at 43.2 um a rail.

Port buffers
------------

.. code-block:: text

   fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The scan stitch now ends each chain in an AND gate with ``scan_en``, and port
buffering passes over an output that case analysis holds constant. The clock
tree stage now puts a ``BUFx2`` on every output port that logic drives
directly.

Hold cells
----------

With the delay cells free to every repair, setup and limit repair had taken
1,330 of them as plain buffers, which the clock report counted as hold cells.
They are now freed only within hold repair.

Results
-------

.. list-table:: Sign-off, whole runs
   :header-rows: 1

   * - Quantity
     - Run 05
     - Run 06
   * - Setup WNS, SS (ps)
     - +135.4
     - +132.3
   * - Hold WNS, FF (ps)
     - +9.2
     - +9.2
   * - DRC deck markers beyond a stock block's
     - 170
     - 0
   * - IR drop VDD / VSS (%)
     - 4.38 / 4.42
     - 1.70 / 1.29
   * - Ports without a buffer
     - 24
     - 0
   * - Hold cells, share of cell area (%)
     - 3.76
     - 3.32
   * - Cell area (um2)
     - 7,788
     - 7,782

Run 06 fails sign-off only on the bench's mutants and on the two exceptions on
``scan_out``, both listed with their causes in ``signoff/pending``. The drop
and the macros' timing rest on the typical-only macro model and are estimates.
