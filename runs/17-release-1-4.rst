Run 17: release 1.4, the mended layout at 900 MHz
=================================================

Release 1.2, the release then offered for integration at 900 MHz, kept the
child bank's old issue order, so ``rep_ready`` still fell at full load at the
required clock. Run 17 offers release 1.3's routed layout, which carries the
new order, at 900 MHz as release 1.4, and signs it off with 900 MHz
constraints against release 1.2's limits. No layout stage ran for it.

The fault at 900 MHz
--------------------

``tests/rcs_rep_ready_tb.sv``, the README's workload at full load, ran at
1,111 ps on release 1.2's RTL (the patched sources of release 1.1, which
release 1.2 did not change) and on the RTL of releases 1.3 and 1.4, seeds 1
to 4, with ``make rep-ready-bench`` and its sources and period given on the
command line for the first:

.. list-table:: Sampled edges with rep_ready low, 100,000 a seed, 1,111 ps
   :header-rows: 1
   :widths: 50 50

   * - RTL
     - Seeds 1, 2, 3, 4
   * - Release 1.2
     - 4, 10, 5, 7
   * - Releases 1.3 and 1.4
     - 0, 0, 0, 0

Release 1.4's sign-off runs the bench with seeds 1 to 4 as an extra bench, and
its fault, which puts the old order back, must make ``make rep-ready-bench
REP_READY_PERIOD_NS=1.111`` fail; it failed with the same 4, 10, 5 and 7 low
edges.

Why release 1.3's layout
------------------------

The mend is a change of the issue logic in all eight child banks. As an ECO on
release 1.2's routed layout it would have needed new cones in each bank and a
new routing of their nets, with its own sign-off. Release 1.3's layout already
carries it, in the outline, pins and pin order of releases 1.0 to 1.2, and met
setup at 1,000 ps with +79.6 ps, so at 1,111 ps it needs only constraints. Its
constraints in ``grade/1ghz_at_900mhz/`` are release 1.2's port budgets with
release 1.3's output hold budgets, 80 ps on ``clk`` and 65 ps on ``pclk``,
which follow its own clock tree (the plan, Release 1.4).

Its sign-off configuration reads release 1.3's synthesized netlist, DEF and
GDS. ``make at900-layout`` copies the grade's routed files into
``build/grade/1ghz_at_900mhz/flow/``, where the views and the project's checks
read them with the 900 MHz constraints.

The first trial of the project's checks there re-synthesized the grade's
netlist at 900 MHz and began a new layout in the copy's folder: make does not
pass ``-o`` to the make calls below it, and each own check runs in one. The run
was stopped at the clock tree, the grade's netlist was restored from a clean
build of commit 2b370a3 (the grade's floorplan stamp then matched again), and
the copy's folder was removed. ``COPIED_LAYOUT`` now names the copied files to
every make call below, and synthesis or a stage asked for in such a folder
stops with an error.

The slice harness
-----------------

The harness set ``clk`` to 1,111 ps in functional mode for every release, so
release 1.3's harness had timed its ports at 900 MHz. It now reads both
periods from the views' constraints of the mode and fails when they give none.
Input and output hold bound every window, so the windows did not move; release
1.3's port setup margins at SS fell by 111 ps (``cmp_`` inputs from 562.6 to
451.6 ps), and release 1.4's are the 562.6 ps that release 1.3 showed before.

Sign-off and checks
-------------------

``signoff run signoff/rcs_1ghz_at_900mhz.toml --record`` on the working build
passed, 30 checks, and wrote release 1.4's rows of ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS          0.13556 ns (at least 0), cmp_valid[13] to u_cmp_group_3/st_cnt[5]$_SDFF_PP0_/D
   hold/func/FF           0.009059 ns (at least 0), u_parent_bank_1/s2_cword_q[5]$_SDFF_PP0_/QN to u_parent_bank_1/cr_head_q[2]$_SDFFE_PP0P_/SI
   output_hold/func/SS    0.12998 ns (at least 0), u_cmp_group_1/credit_q[3]$_SDFF_PP0_/QN to cmp_credit[7]
   output_hold/func/FF    0.02673 ns (at least 0), u_rep_intake/handles_q[23]$_SDFF_PP0_/QN to rep_handles[23]
   drop/VDD               1.721 % (at most 2.5), 12 mV at u_parent_bank_2/u_sram/u_macro (85.018, 75.264)
   drop/VSS               1.3529 % (at most 2.5), 9.47 mV at u_parent_bank_3/u_sram/u_macro (85.018, 25.2)
   total                  175.8 mW on the run test=workload, mode func, corner TT
   faults                 the command exited with 2 and printed 'FAIL rep_ready low'
   SIGNOFF PASS rcs_1ghz_at_900mhz: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks on release 1.4's constraints and views passed: the clock
report (``clk`` 332.9 ps, skew 25.4 ps, ``pclk`` 346.0 ps at SS), the port
window in both modes at SS and FF (narrowest at FF ``cmp_``, 147.4 to 258.3 ps
against the neighbours' 205 ps), the Vt mix, the slice harness (model within
2.6 ps of the flat block but for the two listed shift checks of release 1.3,
worst output hold +52.7 ps at FF), the abstract and GDS read-back, and the
path budget at 1,111 ps:

.. code-block:: text

   class                       slack  arrival   macro stages  start -> end
   1 bank read                 196.5   1156.4   239.8     19  u_child_bank_6/u_sram/u_macro/rdata_out[5] -> u_child_bank_6/free_count[8]$_SDFF_PP1_/D
   2 fifo read                 217.4   1139.4   239.8     17  u_cmp_group_3/u_fifo/u_macro/rdata_out[25] -> u_cmp_group_3/r_room$_SDFF_PP1_/D
   4 child to parent           211.6   1131.4       -     17  u_child_bank_3/done_parent[2]$_SDFFE_PP0P_/QN -> u_parent_bank_0/room[3]$_SDFF_PP0_/D
   6 in cmp_*                  134.1   1183.2       -      7  cmp_valid[13] -> u_cmp_group_3/st_cnt[5]$_SDFF_PP0_/D
   6 out cmp_credit            142.5    669.5       -     12  u_core_reset_sync/second$_DFF_P_/QN -> cmp_credit[8]

Clean build and release runs
----------------------------

``make signoff`` ran from a clean checkout of commit 519b0ef, in an empty build
folder and with an empty home folder, without a stop, in 1 h 11 min, and
exited 0. It built the layouts of releases 1.0 and 1.3, each final DEF
identical to the working build's, and then signed off the three releases side
by side:

.. code-block:: text

   release-signoff: SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade-signoff:   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   at900-signoff:   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

Every project script and view check passed on the three layouts. Release
1.4's figures equal those of the working build, every recorded figure within
the record check's bounds, and its ``[frozen]`` table found no change of
ports, pins, pin order or outline against release 1.0.

In the same checkout and build, ``signoff run signoff/rcs_1ghz.toml --release``
and ``signoff run signoff/rcs_1ghz_at_900mhz.toml --release`` then ran side by
side:

.. code-block:: text

   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

Their bench, coverage and mutants count the locked testbench alone, as a
release run does: lines 99.46%, branches 99.34%, mutants 28 of 30 and 20 of
20, on the RTL of releases 1.3 and 1.4.

The ECOs of releases 1.1 and 1.2 did not run in this ``make signoff``; it last
ran them from a clean checkout of commit 2b370a3 (run 16).
