Run 16: rep_ready at full load, and constraints that stand alone
===============================================================

Run 16 mends two faults in release 1.3, the 1 GHz grade: ``rep_ready`` fell
now and then at full load, and the views' constraints could not be read
without the sign-off tool. The grade's layout is new from synthesis on; the
layouts of releases 1.0 to 1.2 are unchanged, and only their views are written
again.

rep_ready at full load
----------------------

The interface says that ``rep_ready`` stays high with uniformly spread handles
and no release backpressure. ``tests/rcs_rep_ready_tb.sv`` runs the README's
workload at full load: every child owes four ports, all sixteen ports send a
token in every cycle in which they hold a credit, ingress sends a request of
one or two children whenever fewer than about 1,100 children are held, and
``rel_ready`` is always high. After 3,000 cycles of warm-up it samples
``rep_ready`` at 100,000 edges and fails at any edge where it is low. It also
checks every handle, release and credit, at least 250 releases and children in
every 1,000 edges, and that the block drains.

A child bank issued a free-list read only in a cycle that no create or token
operation took, and never in the cycle after a token operation. A bank busy
with tokens then ran its free-handle buffer dry while its list held entries,
and when five buffers were dry at once ``rep_intake`` loaded ``rep_ready`` low.
The rule after a token operation guarded against nothing: a token operation
moves the list head only when it links a freed entry while the buffer is full,
and a read is wanted only with one handle or none. Over seeds 1 to 100:

.. list-table:: Sampled edges with rep_ready low, 100,000 a seed
   :header-rows: 1
   :widths: 50 16 34

   * - Child bank issue order
     - Seeds failing
     - Low edges on a failing seed
   * - Release 1.2: read only in an idle cycle, never after a token operation
     - 98
     - 1 to 18
   * - Read also after a token operation, still behind tokens
     - 11
     - 1 or 2
   * - Read ahead of token operations (release 1.3)
     - 0
     - none

Dropping the rule alone left rare misses, so ``grade/1ghz/rtl.patch`` also lets
a wanted read go ahead of a token operation. Reads stay at most every other
cycle, behind a create, and only with one handle or none in the buffer. A new
assertion, ``a_pop_head``, holds that a read never issues while a free moves
the list head; with the buffer threshold opened to four handles as a trial it
fired in bank 0 at once. The grade's sign-off runs the bench with seeds 1 to 4
as an extra bench, ``make rep-ready-bench`` runs it in the simulator, and the
grade's fault puts release 1.2's issue order back into the patch, where the
bench fails on every seed (4, 10, 5 and 7 low edges). With the locked
testbench the grade's bench passed all 16 runs, with 3,987 completions per
1,000 cycles (3,998 before).

Constraints that stand alone
----------------------------

The views' ``rcs_func.sdc`` and ``rcs_shift.sdc`` were copies of the flow's,
which source the sign-off tool's helper and take every port budget from its
mean clock arrival. ``make view-sdc`` now writes them from the routed netlist
and both SPEFs: each budget's clock and reference pin written out, the means
as a comment, and the clocks propagated. A second session that never loads the
helper reads them back and must time every port as the flow's constraints do:

.. code-block:: text

   view sdc: build/eco/port_hold/flow/views/rcs_func.sdc times all 798 ports as the flow's constraints do
   view sdc: build/eco/port_hold/flow/views/rcs_shift.sdc times all 798 ports as the flow's constraints do

It passed on the views of all four layouts. With one budget of the written
file edited by 1 ps it failed on 65 ports.

The grade's clock tree
----------------------

The new synthesis (43,507 cells, 8,556 registers) gave a tree whose latest
``clk`` sink the placement estimated at 362.8 ps with three delay buffers at
the pin, under the figure of 365 ps. Routed, it came out 12 ps under the
estimate, not 20 ps as release 1.0's figure allows for, and the clock report
failed:

.. code-block:: text

   u_child_bank_5 gated            357      350.8     11.8      203.2      9.2        6.6
   FAIL insertion: clk 350.8 ps over 350 ps

The grade's figure is now 357 ps, so that it takes two buffers. The latest sink
is 332.9 ps and the skew 25.4 ps at SS. Every ``clk`` arrival moved earlier:
the mean at SS from 312.9 to 296.2 ps, so a neighbour at the 350 ps cap with
23.0 ps of hold needs 76.8 ps of output hold. The ``clk`` budget rose from 73 to
80 ps by the plan's rule; ``pclk``'s mean of 323.1 ps needs 49.9 ps and keeps
65 ps.

The slice harness found a script fault on the new netlist: a full adder's SN
output drives no net, and the flat block's annotation check stopped on it. It
now counts such a pin as an unread output. The harness then read the setup of
``scan_in[11]`` in shift mode 7.9 ps kinder in the model than flat at SS and
4.0 ps at FF, as ``scan_in[19]`` already was. Both reach a scan input through
an input buffer and two delay cells, 140 ps, with 9.6 ns of slack. The cause
was not found, and both are listed in ``grade/1ghz/view_timing_known.txt``.

Figures of the final layout
---------------------------

.. list-table:: Release 1.3, run 15 against run 16
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 15
     - Run 16
   * - Setup slack at SS, sign-off
     - +78.5 ps
     - +79.6 ps
   * - Hold slack, sign-off
     - +9.1 ps
     - +9.1 ps
   * - ``clk`` latest sink and skew at SS
     - 333.7 ps, 23.1 ps
     - 332.9 ps, 25.4 ps
   * - ``clk`` output hold budget
     - 73 ps
     - 80 ps
   * - Worst output hold in the slice harness
     - +43.3 ps (``rep_`` at FF)
     - +52.7 ps (``cmp_`` at FF)
   * - Cells at synthesis, cell area
     - 42,965, 7,313.7 um2
     - 43,487, 7,361.8 um2
   * - SLVT cells
     - 0.75%
     - 2.55% (1,299 of 50,863)
   * - Hold cells
     - 3.81%
     - 3.88% (285.2 um2)
   * - Worst path class at SS, layout tool's extraction
     - bank forward, +73.7 ps
     - ``cmp_`` input, +78.1 ps
   * - Workload power, typical corner
     - 194.6 mW
     - 195.0 mW

``signoff run signoff/rcs_1ghz.toml --record`` with the checks whose figures
had moved (size, placement, slack, routing, bench, exceptions, constrained and
power) wrote the grade's rows of ``runs/signoff.csv`` (commit 1e9f86a): the
wire length had grown by 2.2%, over the record check's 2%.

Clean build and release run
---------------------------

The first ``make signoff`` from a clean checkout, of commit 1e9f86a, failed in
the grade's part alone, on its fault: the grade's sign-off ran inside the
grade's own make call, whose settings reached the fault's make commands
through the environment, so that ``make rep-ready-bench`` had no rule:

.. code-block:: text

   ERROR faults       0 of 1 items passed, 0 s
           error rep_ready_token_first: the command fails without the fault: make[2]: *** No rule to make target 'rep-ready-bench'.  Stop.
   SIGNOFF FAIL rcs_1ghz (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check of the grade passed there, and release 1.0's part passed;
the run was stopped. Commit 2b370a3 runs the grade's sign-off from the
top-level make. ``make signoff`` then ran from a clean checkout of commit
2b370a3, in an empty build folder and with an empty home folder, without a
stop, in 1 h 59 min, and exited 0. It built all four layouts, each final DEF identical to the working
build's, and every part passed:

.. code-block:: text

   release-signoff: SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco-signoff:     SIGNOFF PASS rcs_err_first: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold-signoff:    SIGNOFF PASS rcs_port_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   grade-signoff:   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

The project's scripts and view checks passed on all four layouts. On the
grade's:

.. code-block:: text

   output_hold/func/SS    0.12998 ns (at least 0), u_cmp_group_1/credit_q[3]$_SDFF_PP0_/QN to cmp_credit[7]
   output_hold/func/FF    0.02673 ns (at least 0), u_rep_intake/handles_q[23]$_SDFF_PP0_/QN to rep_handles[23]
   output_hold/shift/SS   0.14497 ns (at least 0), u_cmp_group_3/st_data[423]$_SDFFE_PP0P_/QN to scan_out[6]
   output_hold/shift/FF   0.032661 ns (at least 0), u_cmp_group_3/st_data[423]$_SDFFE_PP0P_/QN to scan_out[6]
   ir drop/VDD            1.9107 % (at most 2.5), 13.4 mV at u_parent_bank_2/u_sram/u_macro (85.018, 75.264)
   ir drop/VSS            1.5024 % (at most 2.5), 10.5 mV at u_parent_bank_3/u_sram/u_macro (85.018, 25.2)
   mutants all            93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control        100 % (at least 70), 20 of 20 caught
   coverage lines         99.463 % (at least 90), 741 of 745 covered
   coverage branches      99.342 % (at least 90), 302 of 304 covered

``signoff run signoff/rcs_1ghz.toml --release`` then ran in the same checkout
and build, beside release 1.2's part, and passed:
``SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels``.
Its bench, coverage and mutants count the locked testbench alone, as a release
run does; the survivors are mutants 8 and 14, as in release 1.2. Its DRC deck
judged 52 of the die's 260 windows, the default draw; no other draw was made
on the grade's GDS.
