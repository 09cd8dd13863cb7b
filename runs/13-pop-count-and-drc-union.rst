Run 13: POP_COUNT bounded, mutant draws again, DRC union by window
===================================================================

Run 13 ends the hand-off acceptance of release 1.1.1 that run 12 began. It adds
two bench checks, draws sign-off's mutants with seeds 2 to 6 again, and counts
the DRC windows that the draws on the release 1.1 GDS have judged, with their
place on the die. The layout, RTL, pins, budgets and views are release
1.1.1's, so no layout figure changes.

Bench checks
------------

POP_COUNT
  The interface now states, under Registers, the buffer of four free handles
  from which each child bank hands out handles: a handle that the bank has
  handed out before since the last core reset enters that buffer only when its
  child is freed while the buffer has room, or by a free-list read. The RTL was
  built that way from the start (the free-handle buffer of the child bank); the
  specification had left POP_COUNT without a figure that the ports could check.
  The reference model counts, for each bank, the handles handed out again and
  the children freed since the last quiet read of POP_COUNT. At every quiet
  register check the bench requires POP_COUNT to have risen by at least the sum
  over the banks of the handles handed out again, less four and less the
  children freed. The floor is loose where children are freed between the reads,
  and tight where the banks refill with none freed: the freelist run's two
  refills gave rises of 1,008 and 1,007 against floors of 1,005 and 1,003.

Stalled-bank phases
  The check that fills a stalled bank's conflict queue from the groups of each
  step now starts its first step at an edge count equal to its phase modulo
  four, so the four phases meet the lanes in every order of the rotation, which
  repeats every four cycles. Before, the steps started four edges after the
  call plus the phase, and which orders they met depended on the edge count.

A copy of the RTL in which child bank 2 leaves its free-list reads out of the
count (seed 5 mutant 93) failed the freelist run at its first refill:

.. code-block:: text

   ERROR [14714.042 ns, edge 13232] POP_COUNT rose by 756 since its last quiet read, at least 1005 expected
   BENCH FAIL freelist: 1 failures

The same run passed on the real RTL. The release 1.1 bench patch was made again
against the changed bench, and applies and passes. On commit bb74ebe, with the
build of runs 11 and 12:

.. code-block:: text

   signoff run signoff/rcs.toml --only lock,design,bench,coverage,mutants -j 6 (7.0 min)
   PASS  lock, design, bench, coverage, mutants
   coverage 99.42% of lines, 99.30% of branches; mutants 28 of 30, 20 of 20
   signoff run signoff/rcs_err_first.toml --only design,bench,coverage,mutants -j 6 (18.2 min)
   PASS  design, bench, coverage, mutants
   coverage 99.46% of lines, 99.34% of branches; mutants 28 of 30, 20 of 20

The survivors of the default draw are those of run 08, mutants 8 and 14, on
both releases.

Mutant draws with seeds 2 to 6
------------------------------

Each draw ran on release 1.1's bench with its own out folder
(``signoff run signoff/rcs_err_first.toml --only mutants --seed N -j 6``).
Caught, of all modules (30) and of the control logic (20):

.. list-table::
   :header-rows: 1

   * - Seed
     - Before commit 43b4c8c (run 12)
     - After commit 43b4c8c (run 12)
     - After commit bb74ebe (this run)
   * - 2
     - 24, 20
     - 25, 20
     - 25, 20
   * - 3
     - 30, 18
     - 30, 18
     - 30, 18
   * - 4
     - 24, 19
     - 24, 20
     - 24, 20
   * - 5
     - 23, 15
     - 26, 17
     - 26, 18
   * - 6
     - 27, 16
     - 29, 17
     - 29, 18

Seed 5's control mutant 93 (a child bank's ``popped`` held at 0) and seed 6's
control mutant 90 (a crossbar lane compare) are now caught. Every other survivor
is the one that run 12 lists, with the same mutant number and the interface
section that leaves it unseen from the ports:

.. code-block:: text

   seed 2: all 0, 6, 14, 16, 28
   seed 3: control 107, 108
   seed 4: all 5, 14, 15, 20, 23, 24
   seed 5: all 17, 22, 24, 28; control 91, 107
   seed 6: all 21; control 93, 95

Seeds 2 and 4 stay under the bar of 26 of 30. The draws and the RTL are
unchanged.

DRC windows
-----------

The reports of run 12's draws were kept only in its build folder, which is not
committed and no longer exists. So the release 1.1 GDS was built
again with ``make eco-gds`` from commit 5f3a099; its layout with the time
stamps left out has the same SHA-256 digest as release 1.1's
(``3924805456e3d423...``). Sign-off's DRC then ran on it without a seed, as in
the release run, and with seeds 2 to 34, 36, 37 and 131 to 138, four at a time
with four threads each (three for seeds 131 onwards), each with its own out
folder (``signoff run signoff/rcs_err_first.toml --only drc --seed N -j 4``).
Each took 13 to 28 minutes, and all 44 passed with no marker beyond a stock
block's. Seed 35 did not run: the chains were stopped after the draws under
way. ``scripts/drc_windows`` now also places each judged window on the
die's grid of 13 by 20 windows (9.46 by 9.86 um), by the middle of the span of
its small shapes, and checks that the distinct windows fall on as many places.
The first form, which took the median, put nine windows that an SRAM covers one
column west, and that check refused the count.

The union was counted over the 44 out folders, the draw without a seed first
and then by seed, with ``scripts/drc_windows --jobs 6 --windows 260 --die
123.012 197.1 --grid 13 20`` (12 minutes). The draw without a seed and seeds 2
to 33 gave the same new and judged counts,
draw by draw, as run 12's table, which ends at 222 judged after seed 33. The
draws after it:

.. code-block:: text

   draw                new windows   judged
   33                            1      222
   34                            0      222
   36                            0      222
   37                            0      222
   131                           1      223
   132                           1      224
   133                           0      224
   134                           1      225
   135                           0      225
   136                           0      225
   137                           1      226
   138                           0      226
   226 of 260 windows judged by 44 runs, 34 not judged
   windows of 9.46 by 9.86 um, north at the top, x judged, . not judged:
      19 xxxx...xx.xxx
      18 xxxxx.x.xxxx.
      17 xxxxxxxxxxxx.
      16 xxxxxxxxxxxx.
      15 xxxxxxxxxxxxx
      14 xxxxxxxxxxxx.
      13 xx..xxxxxxxx.
      12 xx..xxxxxxxxx
      11 xxxxxxxxxxxxx
      10 xxxxxxxxxxxxx
       9 xx.xxxxxxxxxx
       8 xxxxxxxxxxxxx
       7 xxx.xxxxxxxx.
       6 xxxxxxxxxxxx.
       5 xxxxxxxxxxxx.
       4 xxxxxxxxxxxx.
       3 xxxx.xxxxx.xx
       2 xx..xxxxxxxxx
       1 xxx.xxxxxxxx.
       0 xxx....xxx...

Of the 34 windows not judged, 11 lie in the east column (x 113.5 to 123.0 um),
12 along the south and north edges (row 0, and rows 18 and 19), 9 in columns 2
and 3 (x 18.9 to 37.8 um), over and beside the SRAM column at x 20 to 28 um,
and 2 inside the die, at column 4 and column 10 of row 3. The draws favour
some windows over others: the east column and column 2, which SRAMs cover to
88% in most rows, were drawn far less often than the logic between the SRAM
columns, and the twelve draws after seed 33 added 4 windows. The router's own
check, which covers the whole die, left no marker (run 10), but no DRC deck has
judged these 34 windows.
