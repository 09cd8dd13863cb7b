Run 14: release 1.2, every output held at the neighbours' registers
====================================================================

Run 14 makes release 1.2, an ECO on release 1.1's routed layout that holds
every output at a neighbour register clocked at the 350 ps insertion cap
(205 ps at FF) with that register's own hold time counted. It also mends two
faults of the views that run 12 found: the unread inputs' pins without metal in
the GDS, and the timing models' input setup fault.

Cause
-----

Releases 1.0 and 1.1 give every output ``-min 0`` against the mean register
arrival. That takes the neighbour's register as clocked at this block's mean
and as needing no hold time. Sign-off's mean arrival of ``clk`` is 309.7 ps at
SS and 181.3 ps at FF, so a neighbour at the cap is clocked 40 ps and 24 ps
later, and DFFHQNx1 needs 10 to 23 ps of hold at the slews of these ports. Run
12's slice harness showed the result, and the port window, which now takes the
neighbour's setup and hold times from its Liberty, shows it on release 1.1
too:

.. code-block:: text

   port window, release 1.1, func FF, neighbour at 205.0 ps
   window rel_   clk   outside arrival from 146.4 to 204.5 ps
   window apb_   pclk  outside arrival from 151.2 to 197.6 ps

Fix
---

The plan (Port hold) derives the output hold budgets: the neighbour at the cap,
less the mean register arrival, plus the worst entry of DFFHQNx1's hold table
for data transitions up to 80 ps and clock transitions up to 40 ps (23.0 ps at
SS, 14.3 ps at FF), and at least 50 ps. SS binds, at 66 ps for ``clk`` and
65 ps for ``pclk``. A first derivation took the mean over the flops alone, as
the port window does, and gave 64 ps for ``pclk``; sign-off's helper takes
``pclk``'s mean 1.1 ps earlier, so each clock now takes the larger figure. The
ECO then added the same cells.

``flow/port_hold_eco.tcl`` times release 1.1's routed database with these
constraints on extracted wires and puts HB4xp67 cells in front of each output's
port buffer until the output holds by 5 ps in its mode at both corners:

.. code-block:: text

   start: 56934 cells without fill, 128 outputs
   start: worst output hold in ps: apb_ -21.5, cmp_ -23.7, rel_ -33.9, rep_ -31.0, scan_ -23.4
   edits: 164 delay cells on 164 nets
   placed: each delay cell within 4.86 um of its port buffer
   routed: worst output hold in ps: apb_ 11.9, cmp_ 6.2, rel_ 12.5, rep_ 7.6, scan_ 6.4
   cells: 164 added, none of the start moved

Ninety outputs took one cell and 37 took two, the ``rel_`` outputs among them.
``rep_ready``, which passes its reset gate, already held by over 5 ps and took
none.
The detailed route left no violation. The clock tree, pins, outline and every
cell of release 1.1 are unchanged.

The model writer's input setup fault
------------------------------------

Run 12 found the timing models' setup checks of five ``cmp_valid`` inputs up to
9.8 ps kinder than the flat block and added 12 ps to every input setup check.
Splitting ``cmp_valid[5]``'s check at SS showed that no part of it accounts for
the gap: the capture clock's early derate would be worth 12.7 ps and shifts
every input alike, while the other inputs matched; clock uncertainty is not in
the table; the gap stays at 9.34 to 9.36 ps over data slews of 0 to 80 ps; CRPR
and the port wire are 0 and 0.06 ps. Every input that came out kinder has a
full adder's CON to SN arc on its worst path. The timer takes A to CON to SN at
``_4579_`` (57.7 ps), while the writer takes A to SN (48.4 ps), 9.34 ps less.
With the arcs that start at an output disabled, the timer reproduces the
writer's tables for all 1,232 input checks within 0.45 ps. Release 1.2's views
session times the 16 inputs behind such arcs with and without them, and the
corrections add the difference by data slew (up to 9.34 ps at SS, 5.42 ps at
FF) in place of the 12 ps margin.

Slice harness, before and after
-------------------------------

Worst output hold slack of each group, flat block in the slice harness with a
DFFHQNx1 at each port bit clocked at 350 ps (SS) and 205 ps (FF), in ps.
Release 1.1.1 is run 12's, release 1.2 this run's:

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS, 1.1.1
     - SS, 1.2
     - FF, 1.1.1
     - FF, 1.2
   * - ``cmp_``
     - 24.1
     - 94.0
     - 7.8
     - 39.7
   * - ``rep_``
     - 6.3
     - 95.7
     - 1.5
     - 44.1
   * - ``rel_``
     - 6.4
     - 108.7
     - -1.4
     - 49.2
   * - ``apb_``
     - -0.2
     - 75.8
     - -10.3
     - 26.1
   * - ``scan_`` on ``clk``, shift
     - 18.6
     - 86.8
     - 4.4
     - 38.0
   * - ``scan_`` on ``pclk``, shift
     - 27.2
     - 102.2
     - 2.1
     - 38.6

Every group's window of neighbour arrivals holds the cap in the model and the
flat run, both modes at both corners, and the models are kinder than the flat
block by at most 2.4 ps (tolerance 3 ps). Output setup slack at SS fell by up
to 83 ps (``rel_``, to 745.4 ps flat). The worst, ``rep_ready`` at 689.2 ps,
took no cell and did not change.

Sign-off
--------

``signoff run signoff/rcs_port_hold.toml --record`` on the ECO layout of commit
f31e323 passed in 49 minutes; it wrote release 1.2's rows of
``runs/signoff.csv``. Output hold is timed against the ``-min`` of 66 and
65 ps, which the limits hold to at most -50 ps:

.. code-block:: text

   output_hold/func/SS   0.093357 ns (at least 0), u_apb_regs/p_rdata[10]$_SDFF_PP0_/QN to apb_prdata[10]
   output_hold/func/FF   0.012471 ns (at least 0), u_apb_regs/p_rdata[10]$_SDFF_PP0_/QN to apb_prdata[10]
   output_hold/shift/SS  0.10311 ns (at least 0), u_parent_bank_3/res_q[2]$_SDFFE_PP0P_/QN to scan_out[17]
   output_hold/shift/FF  0.017094 ns (at least 0), u_parent_bank_3/res_q[2]$_SDFFE_PP0P_/QN to scan_out[17]
   goals cells_moved 0 (at most 0), cells_added 164 (at most 256)
   frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   SIGNOFF PASS rcs_port_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS (+116.5 ps) and hold inside the block (+4.5 ps at FF) are release
1.1's, since no path between registers changed. The project's scripts on the
ECO layout all passed: clock report (``clk`` 345.0 ps, skew 21.5 ps at SS;
hold cells 275.5 um2, 3.80% of cell area), port window, Vt mix (568 SLVT of
49,946 cells, 1.14%), scan shift through the routed netlist (25 passed), reset
simulation of the routed netlist (11 passed), view timing, the abstract check
(798 pins routed out, no violation) and the GDS check (all 820 pin shapes of
the 800 pins on drawn metal).


``make signoff`` then rebuilt all three releases from a clean checkout of
commit 7cb187a, in an empty build folder and with an empty home folder, and
passed in 191.4 minutes on a machine shared with other runs:

.. code-block:: text

   make signoff (191.4 min, commit 7cb187a)
   SIGNOFF PASS rcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcs_err_first: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcs_port_hold: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   every project script and view check of the three layouts: passed
   view timing of releases 1.0 and 1.1.1: window misses listed (APB at SS and FF, rel_ at FF)
   view timing of release 1.2: window check enforced, every group holds, all four runs

Its release 1.2 layout is the same as this run's ECO layout (identical DEF).
The lock check had no lock folder to compare with in the clean checkout's
place, and the CI run and the release run compare it. The release run,
``signoff run signoff/rcs_port_hold.toml --release``, passed on the ECO layout
with the files of commit 7cb187a, in 64 minutes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed   (99.46% lines, 99.34% branches)
   PASS  mutants      2 of 2 items passed   (28 of 30, 20 of 20)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rcs_port_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

Three more DRC draws on release 1.2's GDS (seeds 2, 3 and 4) were clean.
With the release run's draw they judged 131 of the die's 260 windows
(``scripts/drc_windows``).

What failed or went unchecked
-----------------------------

- The first sign-off run of release 1.2 failed only its ``record`` check, since
  ``runs/signoff.csv`` had no row for the new configuration. A second run with
  ``--record`` wrote them.
- DRC of release 1.2's GDS rests on four draws of the deck's windows, 131 of
  the die's 260 windows. Run 13's 44 draws were made on release 1.1's GDS,
  which differs by the 164 cells, their wires and the drawn pin metal.
- The hold time in the budgets assumes neighbour clock transitions up to 40 ps.
  The real neighbours' trees are not known here.
- Input setup in release 1.2's models reads up to 10.0 ps harsher than the flat
  block (``apb_pwrite`` at SS), where the harness's slews fall between the
  model's table points. It errs on the safe side and was left.
