Run 10: ERR_FIRST as an ECO on release 1.0
==========================================

Run 10 adds the ERR_FIRST register to the routed layout of release 1.0 (run
08, rebuilt by ``make all`` from the frozen design). The patched RTL was
synthesized with the release's script, and the ECO stage copied the cones of
the 200 new registers and of the 17 changed ones (16 read data bits and the
refused flag) into the routed database. Four ECO layouts were built, which
differ only in where the new registers take their clock.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock leaf of a new register
     - Cells added
     - ``clk`` insertion at SS
     - Setup / hold (ECO stage, ps)
   * - a
     - the nearest register's of its unit
     - 1,024
     - 360.2 ps, over the 350 ps cap
     - +97.3 / +5.9
   * - b
     - the same, at most two new sinks a leaf
     - 1,059
     - 349.9 ps
     - +92.7 / +6.8
   * - c
     - as b, each new register also drawn to its unit in placement
     - 1,117
     - 348.7 ps
     - +101.5 / +7.1
   * - d
     - the leaf whose buffer is nearest, each new sink on it counted as 10 um
     - 1,089
     - 345.0 ps
     - +101.5 / +6.9

In layout a the APB registers' 48 new registers took the leaves of their
nearest neighbours, whose tree then ran late, and the APB group's latest sink
moved from 333.9 to 360.2 ps. In b the cap spread them, but over leaves up to
119 um away: the selection logic draws the count stage (``n_first_*``) towards
the banks, and the clock wire to such a register is long. Weighing the distance
to each leaf's buffer instead (d) left no stub over 56 um and the latest sink at
345.0 ps. Layout d is the ECO, and sign-off judged it (every check but the
bench's, whose patch was still in work).

The ECO stage removed 133 gates (132 of the old read data cones and one repair
buffer) and checked that no start cell moved. Repair, with the start's cells
marked dont-touch, added 63 buffers for setup and 49 hold buffers, and sized
281 new cells (227 of them to SLVT). Sign-off counts no start cell resized.

.. code-block:: text

   signoff run signoff/rcs_err_first.toml --only lock,design,frozen,equiv,rtl,...,record
   PASS  frozen       7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  slack        36 of 36 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 666 s
           note: not a full proof: 12 of 28692 compare points rest on 20000 random cycles
           (u_apb_regs.n_err_b[1], u_apb_regs.n_err_b[2], u_apb_regs.n_err_c[0] and 9 more)
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1251 s
   PASS  clocks       16 of 16 items passed, 1772 s
   figures: cells_added 1089, cells_removed 133, cells_resized 0, cells_moved 0, nets_rerouted 2190

The 12 compare points that rest on random cycles are release 1.0's: the
population counts of the credit overruns (16 bits, ``n_err_b``) and of the
child and parent errors (24 bits each, ``n_err_c`` and ``n_err_d``). The RTL
sums one bit at a time, and synthesis builds a tree of full adders, and the
proof of such arithmetic does not close within the check's time. No register
that the ECO adds or changes is among them.

Paths through the new logic
---------------------------

The worst setup path into a new register runs from a parent bank's error
register through the selection to the first stage, at SS on the ECO stage's
own extraction (``reports/functional_eco_paths.txt``):

.. code-block:: text

   347.19 ^ u_parent_bank_0/err_parity$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   479.58 ^ u_parent_bank_0/err_parity$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   552.98 ^ rebuffer7722/Y (BUFx2_ASAP7_75t_L)
   632.53 ^ u_apb_regs/eco_2800_/Y (AND5x1_ASAP7_75t_SL)
     ... 9 more gates of the bank search, error search and source multiplexer
  1249.46 v u_apb_regs/e_first_source[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1367.78   data required time
   118.32   slack (MET)

Eleven levels and 770 ps from the clock pin of the error register, as the
plan estimated (550 to 750 ps). The read paths from the held APB address into
ERR_FIRST and the read data have 464 ps and more within the 1.111 ns bound of
the crossing. The worst hold ends are the scan inputs of new registers next to
each other in a chain, at FF:

.. code-block:: text

   u_cmp_group_1/err_port_q[1]$_DFF_P_/SI      197.55  204.46    6.91 (MET)
   u_child_bank_5/err_entry[6]$_DFF_P_/SI      196.62  203.66    7.03 (MET)
   u_apb_regs/e_first_source[9]$_DFF_P_/SI     198.49  206.77    8.28 (MET)

Sign-off's worst hold, 4.5 ps at FF, is also a scan input between two new
registers (``n_first_source[5]`` to ``n_first_error[3]``).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 08)
     - ECO, layout d (run 10)
   * - Setup slack at SS, ``func``
     - +120.3 ps
     - +116.5 ps
   * - Hold slack at FF
     - +9.4 ps
     - +4.5 ps
   * - Setup slack at SS, ``shift``
     - +469.9 ps
     - +485.3 ps
   * - ``clk`` insertion, skew at SS (clock report)
     - 341.6 ps, 20.2 ps
     - 345.0 ps, 21.4 ps
   * - ``pclk`` insertion at SS
     - 330.9 ps
     - 331.2 ps
   * - Narrowest port window (APB outputs at FF)
     - up to 207.0 ps
     - up to 207.0 ps
   * - Hold buffers
     - 256 um2, 3.6%
     - 259 um2, 3.6%
   * - SLVT share
     - 503 of 48,826 (1.0%)
     - 568 of 49,782 (1.1%)
   * - Cell area, macros, taps and fill aside
     - 7,104.7 um2
     - 7,238.4 um2
   * - Wire length
     - 298,243 um
     - 319,628 um
   * - Power, IR drop VDD
     - 175.2 mW, 1.71%
     - 175.6 mW, 1.72%
   * - Synthesized cells
     - 42,339
     - 42,936
   * - Longest scan chain
     - 361
     - 409
   * - DRC beyond a stock block's, router markers
     - 0, 0
     - 0, 0

The hold at FF fell to 4.5 ps, on scan links between new registers, which the
ECO stage repaired with its 5 ps margin on its own extraction. The scan shift
through every chain of the ECO netlist and the reset simulation on the patched
RTL, its synthesis and the routed netlist pass, and so do the clock report, the
port windows and the Vt mix.

Also found
----------

- The scan shift bench had only ever run on the placed netlist. On release
  1.0's routed netlist the first bit out of each of the eleven chains with
  gated registers was unknown, because no input of a clock gate's latch model
  changed before the first edge. The bench now raises ``scan_en`` again while
  the clocks are low, and ``make signoff`` also shifts through the routed
  netlist.
- Not run: the bench, coverage and mutants on the patched RTL in this run (see
  run 11), and the project's floorplan check, which judges a placed layout.
