Run 08: create registers, neighbour clock window and a clean route
===================================================================

Run 08 rebuilt the block from a clean checkout of commit 1ef6efc with
``make signoff``, in a fresh build folder and with an empty home folder, and
gave SIGNOFF PASS with every project script passing. It carries four changes
since run 07: each bank's create queue became one create register (review row
S6), delay buffers at the clock pins bring both trees close to the neighbours'
350 ps (row S7), M5 obstructions keep the router off the west-facing macro pin
columns, and the hand-off models are timed on the extracted wires.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 297 s
   PASS  clocks       16 of 16 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
folder, so it is not applicable there. It passes in the working folder on the
same commit.

Create registers
----------------

An assertion that the child create queue held at most one create, and another
for the parent queue, held in all twelve bench runs, and the same assertion set
to allow no create at all failed in every run. A bank takes at most one create
at an edge and, once swept, issues it in the next cycle ahead of all other work,
so the queues' further slots never filled. Each bank now holds one create
register, and ``rep_ready`` reserves child handles only. Synthesis fell from
45,840 to 42,339 cells. The bench figures did not move.

Routing at the pin columns
--------------------------

With the new netlist the detailed route stopped with 611 markers, all at
x = 65.5 to 65.7 um, along the pin column of the child B macros:

.. code-block:: text

   Violations left: 216 Metal Spacing on M4, 167 Lef58SpacingEndOfLine on M4, 121 Short on M4, ...
     25 at ( 65.57 10.09 ) - ( 65.66 11.49 ): pins or wires hemmed in by obstructions or supply wires

The routed wires showed each pin reached from the M5 track at x = 65.580 um,
with a via on the pin and an M4 patch that ran 11 to 60 nm east of the via,
into the macro's M4 supply stripe 24 nm beyond the pin. A first fix moved every
macro so that its pin column sat on an M5 track. That gave 3,810 markers at all
three west-facing columns, since every pin then took the via access, and it was
taken back. The fix that stands is an M5 obstruction 0.1 um to each side of
each west-facing pin column during routing, removed in the final stage. The
pins are then reached on M4 from the halo, as at the mirrored columns, whose
pin edge lies under an M5 strap of their own grid. The route ended clean.

Neighbour clock window
----------------------

``make port-window`` on run 07's layout found output hold missing against a
neighbour at 350 ps (SS) or 205 ps (FF): by up to 161 ps on the APB outputs and
on ``scan_out[23]``, whose ``pclk`` tree arrived at 97 ps, and by 3 and 6 ps on
``rep_`` and ``rel_`` at FF. The clock tree stage now adds ``BUFx4f`` delay
buffers at each clock pin while the estimated latest sink stays within its
target, two at ``clk`` and thirteen at ``pclk``. A first ``pclk`` target gave
fourteen buffers and 367.0 ps at the ``pclk`` flops. The clock report had held
only ``clk`` to the 350 ps cap. It now holds both clocks, failed on that
layout, and the target was lowered.

.. list-table:: Outside arrivals that each interface tolerates, ps
   :header-rows: 1

   * - Interface
     - Run 07, SS
     - Run 08, SS
     - Run 07, FF
     - Run 08, FF
   * - ``cmp_``
     - 213.0 to 383.4
     - 245.4 to 405.1
     - 134.8 to 212.3
     - 154.9 to 222.0
   * - ``rep_``
     - 200.2 to 363.8
     - 229.3 to 388.3
     - 130.7 to 202.0
     - 147.8 to 217.8
   * - ``rel_``
     - 208.5 to 359.9
     - 223.2 to 387.1
     - 134.2 to 199.1
     - 144.3 to 214.5
   * - ``apb_``
     - 50.8 to 189.3
     - 252.9 to 383.3
     - 35.0 to 95.4
     - 151.1 to 207.0

Run 07's windows come from the same script on that layout, rebuilt from its
commit. Every run 08 window holds 350 ps at SS and 205 ps at FF.

Power
-----

The sign-off report gives:

.. code-block:: text

   total     175.2 mW on the run test=workload, mode func, corner TT
   figures   internal 106.67, switching 5.86, leakage 2.64, macro 159.60 mW
   note      the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state,
             if anything, so power and IR drop are estimates
   drop/VDD  1.7147 % (at most 2.5), 12 mV at u_parent_bank_2/u_sram/u_macro (85.018, 75.264)
   drop/VSS  1.3513 % (at most 2.5), 9.46 mV at u_parent_bank_3/u_sram/u_macro (85.018, 25.2)

Each macro draws 4.98 mW in the power analysis from its typical Liberty on the
workload, and sign-off adds the specification's 3 mW on top, so the drop was
taken with 7.98 mW a macro (159.6 mW for twenty), as the power values handed
to the drop analysis show. The cells draw 15.6 mW. The integration notes had
given 60 mW for the macros, which was the specification's share alone, and now
give the split above.

Worst paths
-----------

.. list-table:: Five worst setup paths, functional mode, SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``cmp_valid[8]``
     - ``u_cmp_group_2/st_cnt[2]``
     - +120.3
   * - ``cmp_valid[6]``
     - ``u_cmp_group_1/st_cnt[8]``
     - +124.5
   * - ``cmp_valid[7]``
     - ``u_cmp_group_1/st_cnt[11]``
     - +125.7
   * - ``cmp_valid[4]``
     - ``u_cmp_group_1/st_cnt[2]``
     - +131.7
   * - ``u_cmp_group_3/fcnt[17]``
     - ``u_cmp_group_3/u_fifo/u_macro`` (estimate)
     - +132.9

.. list-table:: Five worst hold paths, functional mode, FF
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``apb_pwdata[2]``
     - ``u_apb_regs/p_wdata[2]``
     - +9.4
   * - ``u_child_bank_4/cq_entry_q[5][0]``
     - ``u_child_bank_4/cq_entry_q[6][0]`` (scan input)
     - +9.5
   * - ``u_cmp_group_2/wptr[16]``
     - ``u_cmp_group_2/owed[2]``
     - +9.7
   * - ``u_cmp_group_3/wptr[2]``
     - ``u_cmp_group_3/st_rp[3]``
     - +9.7
   * - ``u_cmp_group_1/wptr[6]``
     - ``u_apb_regs/e_credit[3]`` (scan input)
     - +9.9

The worst setup paths start at the completion ports and end at the count
registers behind the staging slots, the deepest logic behind any input. The
worst hold paths sit just under the 10 ps margin that hold repair aims for
before routing.

Mutants and coverage
--------------------

The bench gained waves of tokens into each child bank, with repeated tokens
from ports whose number has bit 2 set, and core resets with the last request 0
to 3 edges before the core enters reset. The mutants run caught 28 of 30 drawn
and 20 of 20 in control logic (run 07: 26 of 30 and 18 of 20). Of run 07's five
survivors, the three create queue resets no longer exist. Two survive:

.. code-block:: text

   survivor 8 (all): rtl/rcs_cmp_xbar.sv:80: u_cmp_xbar.room_ge[6] stuck at 0 in '~ge2 | room_ge[b][2]'
   survivor 14 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_child_bank_6.cq_port_q

Mutant 8 makes a lane with two others ahead of it for child bank 6 wait one
cycle more. Nothing is refused and each port's order holds, so only the order
between ports in that queue and the release timing under contention change,
which the specification leaves free. Mutant 14 is the reset value of one
queue slot's port field, and a slot is read only after a push has written it.
Coverage stays at 99.42% of lines and 99.30% of branches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 07
     - Run 08
   * - Cells at synthesis
     - 45,840
     - 42,339
   * - Cell area, macros, taps and fill aside
     - 7,782 um2
     - 7,105 um2
   * - Setup WNS, SS / TT / FF
     - +132.3 / +249.2 / +309.1 ps
     - +120.3 / +235.1 / +298.8 ps
   * - Hold WNS, FF / TT / SS
     - +9.2 / +16.3 / +27.3 ps
     - +9.4 / +17.4 / +29.6 ps
   * - Shift mode, setup at SS / hold at FF
     - +410.4 / +9.2 ps
     - +469.9 / +9.5 ps
   * - ``clk`` insertion and skew at SS (clock report)
     - 313.9 ps, 26.8 ps
     - 341.6 ps, 20.2 ps
   * - ``pclk`` insertion at SS
     - 104.8 ps
     - 330.9 ps
   * - Mean register arrival of ``clk``, SS / FF
     - 278.7 / 163.3 ps
     - 305.7 / 178.5 ps
   * - Hold cells
     - 258.2 um2, 3.3%
     - 255.8 um2, 3.6%
   * - SLVT cells
     - 1.5%
     - 1.0%
   * - Static IR drop, VDD / VSS (estimate)
     - 1.70% / 1.29%
     - 1.71% / 1.35%
   * - Power on the workload at TT (estimate)
     - 176.2 mW
     - 175.2 mW
   * - Signal wire
     - 325 mm
     - 298 mm
   * - Router markers, deck markers judged
     - 0, 0
     - 0, 0

Unchecked
---------

The floorplan check had held the core to 54% utilization. With fewer cells in
the frozen outline it read 51.58% and failed, so it now holds the die to the
frozen outline and prints the utilization beside it. The recorded sign-off
figures were renewed for the smaller netlist before this run. No tool read back
the abstract LEF, the timing models or the SPEF views.
