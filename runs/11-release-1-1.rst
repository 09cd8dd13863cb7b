Run 11: release 1.1
===================

Run 11 is the release run of release 1.1. ``make signoff`` rebuilt release 1.0
and then the ERR_FIRST ECO from a clean checkout of commit cf65f47, in an empty
build folder and with an empty home folder, and ran both sign-offs and the
project's own scripts on both layouts. It passed in 67.3 minutes. The ECO's
routed DEF equals run 10's layout d.

The checkout then moved to commit 19cc6ca, which changes only the testbench
patch (three more checks, below), and ``signoff run signoff/rcs_err_first.toml
--release`` passed on the same build.

.. code-block:: text

   make signoff (67.3 min, commit cf65f47)
   SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan check: 26 passed, 0 failed; its three bad-input cases refused
   clock report: passed (clk 341.6 ps, skew 20.2 ps at SS); port window: passed; vt mix: passed
   scan shift: 25 passed, 0 failed (placed netlist and routed netlist)
   reset sim: 11 passed, 0 failed (RTL, synthesized and placed netlists)
   SIGNOFF PASS rcs_err_first: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock report: passed (clk 345.0 ps, skew 21.4 ps at SS); port window: passed; vt mix: passed
   scan shift: 25 passed, 0 failed (ECO routed netlist)
   reset sim: 11 passed, 0 failed (patched RTL, its synthesis, ECO routed netlist)
   make signoff exit 0

   signoff run signoff/rcs_err_first.toml --release (35.6 min, commit 19cc6ca)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 243 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 1276 s
   PASS  bench        16 of 16 items passed, 1742 s
   PASS  coverage     3 of 3 items passed, 1762 s
   PASS  rtl          7 of 7 items passed, 1783 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rcs_err_first: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bad-input cases of the clock report, port window and Vt mix, of the scan
shift and of the reset simulation were refused as they should be, in the
release 1.0 part of the run. signoff/pending is empty.

Testbench of the release
------------------------

Commit 19cc6ca adds three checks to the patched testbench: bursts of
bad-parity tokens that make a completion group hold a format error (on one
port of each group, and on two ports of groups 0 and 3), an empty request
beside a full one at the next edge, and a token from a clear port bit to a
child with bad parity. With them every branch of the patched RTL is covered
but the free-list read with bad parity: 99.46% of lines and 99.34% of branches
(the run before them left the two held-error branches of the completion group
uncovered, at 98.68%). Mutants: 28 of 30 and 20 of 20, with release 1.0's two
survivors (mutants 8 and 14, see the README).

Mutant draws of the ECO's bench with other seeds, outside the release:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
     - In the ERR_FIRST logic
   * - 2
     - 25 of 30, under the bar of 26
     - 20 of 20
     - ``hit_error[2]`` stuck at 0, caught by ``errors``
   * - 3
     - 30 of 30
     - 18 of 20
     - a bank search condition in ``hit_source``, caught by ``errors``
   * - 4
     - 23 of 30, under the bar
     - 19 of 20
     - a bank search constant in ``hit_source``, caught by ``errors``

These ran on the testbench before commit 19cc6ca. Every mutant that fell in the
new logic was caught. The survivors of seeds 2 and 4 lie in release 1.0's
logic: the completion group's two-token read (``r_two_ok``, ``w_two_ok``), reset
values of registers that are written before they are read (``from``,
``rd_start``, ``cq_port_q``, ``cr_bitmap_q``), a reset condition of one bank's
``hand_entry``, the completion crossbar's lane order, the parent conflict
queue's write address, and ``d_parity_ok`` in one bank's ``err_invalid``, with
the reset of ``err_pend`` in one group (seed 4), which the new bursts are meant
to reach, a draw not repeated since. Seed 3's two control survivors also lie
in the crossbar's lane order. They show that the frozen bench is weaker than
the default draw says, and they are listed in the README.

DRC over several draws
----------------------

Each DRC run judges 52 of the die's 260 windows of 10 um, as sign-off's note
says (``the deck ran on 52 of the die's 260 windows; --seed draws others``). On
the release GDS the release run's draw and further draws with ``--seed`` 2 to
9, each with its own out folder (``build/signoff/err_first.drc_N``), all passed,
with no marker beyond a stock block's. Their window files, compared with their
timestamps left out, hold 172 distinct windows of the 260 (66%), since draws
overlap by 8 to 22 windows. The first five draws held 145. The other 88
windows were not judged.

Not run
-------

Flat timing of the block inside a slice top, a read-back of the abstract LEF,
the timing models and the SPEF, and the equivalence checker on the ECO's routed netlist, which
ended without a verdict (Tools, Functional ECO). The project's floorplan check does
not run on the ECO, whose layout has no placed stage.
