Run 19: every counted event into a core reset
=============================================

After run 18, three more one-line faults in the APB register block passed
every bench that ``make test`` runs: the resets of ``e_empty`` (empty
requests), ``e_popped`` (free-list reads) and ``n_pop`` (the count stage of the
free-list reads) removed. No test had an empty request or a free-list read on
its way to the counts when the core entered reset. The resets of
``e_port_clear`` and ``e_child_parity`` were caught only because their unknown
power-up value reached a register read in the four-state simulator, and no
trial carried errors 3 or 4 into a reset. Run 19 adds a bench that carries
every kind of counted event into a core reset, plants the three faults in the
sign-off of releases 1.0, 1.3 and 1.4, and removes every reset assignment of
the RTL in turn to see what the reset benches catch. No RTL and no layout
changed.

The bench
---------

``tests/rcs_reset_events_tb.sv`` runs eleven kinds of trial, each a stream of
one counted event kept going at every edge until the senders stop:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Events
   * - overrun
     - Tokens on every port at every edge regardless of credit (errors 1 and 2)
   * - format
     - Tokens with bad parity (error 0)
   * - child_invalid
     - Good tokens for children that are not live (error 2)
   * - port_clear
     - Tokens for live children that owe only port 15, from ports 0 to 14 (error 3)
   * - child_parity
     - Tokens for eight children written with bad parity through INJECT (error 4)
   * - parent_invalid
     - Children that complete and name a parent that was never created (error 5)
   * - parent_parity
     - Children that complete and name a parent written with bad parity (error 7)
   * - empty
     - Empty requests (error 8)
   * - traffic
     - Creates, tokens that clear bitmap bits, completions and releases
   * - release
     - Releases from a backlog built with ``rel_ready`` low
   * - free_list
     - Creates that read the free lists, after 1,900 children were created and freed

Each kind first runs once without a reset, and the registers must count its
events exactly, as the bench counts them at the ports. Then four trials run it
into a core reset, with ``rst_n`` low for one to four cycles at four phases of
the clock period. The senders stop at the first edge at which ``rst_n`` is
sampled low, or in every other trial at the next edge, at which the core enters
reset, since a neighbour may still send in that cycle. Two of the release
trials hold ``rel_ready`` low into the reset, so that the release arbiter holds
releases when the core enters reset. A trial fails if the kind's events did not
reach the ports at each of the eight edges before the senders stopped. From the
second edge in reset to the end of the sweep, ``rep_handles`` must read zero and
``rel_valid`` and ``rep_ready`` low. After the sweep ERR_FLAGS, ERR_COUNT,
CMP_COUNT, REL_COUNT, CHILD_COUNT, POP_COUNT and INJECT must read zero, INJECT
having been written with both bits before a reset with nothing else on its
way, and no release may follow. With ``+err_first=1`` ERR_FIRST must read zero
too, and hold the kind's error after a counted run; without it the address is
refused, as in release 1.0. Error 6 (parent count zero) cannot be reached from
the ports.

The counted runs on the RTL of releases 1.3 and 1.4 (the figures on release
1.0's RTL are the same):

.. code-block:: text

   overrun, counted: 0 requests, 0 children, 0 bits cleared, 0 children completed, 0 releases, 368 errors (164 overruns)
   port_clear, counted: 16 requests, 32 children, 0 bits cleared, 0 children completed, 0 releases, 336 errors (0 overruns)
   parent_parity, counted: 67 requests, 118 children, 182 bits cleared, 118 children completed, 0 releases, 118 errors (0 overruns)
   empty, counted: 39 requests, 0 children, 0 bits cleared, 0 children completed, 0 releases, 39 errors (0 overruns)
   traffic, counted: 199 requests, 398 children, 619 bits cleared, 398 children completed, 199 releases, 0 errors (0 overruns)
   free_list, counted: 1150 requests, 2300 children, 3445 bits cleared, 2300 children completed, 1150 releases, 0 errors (0 overruns)
   free_list, counted: POP_COUNT reads 268

``make reset-events-bench`` runs the bench on release 1.0's RTL at 1,111 ps and
on that of releases 1.3 and 1.4 at 1,000 ps with ``+err_first=1``, and ``make
test`` runs that target. Every release's sign-off configuration has it as an
extra bench, which enters the coverage and mutant checks.

.. list-table:: The bench on each RTL, and on bad inputs
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Release 1.0's RTL, simulator and a two-state build with sign-off's bench options
     - passed: 11 counted runs and 44 reset trials, about 88,000 edges
   * - RTL of releases 1.1 and 1.2, simulator, run by hand
     - passed
   * - RTL of releases 1.3 and 1.4, simulator and two-state build
     - passed; the counted figures are the same in both
   * - Release 1.0's RTL, each kind's stimulus cut to three edges before the reset
     - failed, 201 failures: every kind's entry check (6 to 30 failures each),
       and the counted runs of overrun and free_list found no overrun and no
       free-list read
   * - The three faults below
     - failed, as the table below gives
   * - Reset of the release arbiter's skid valid bit, of the returned handles'
       register or of ``rep_ready``'s register removed
     - failed in both simulators: a release of parent 0 after the sweep, or
       ``rep_handles`` nonzero in reset; all three passed the bench before its
       output checks and held-release trials

.. list-table:: Faults planted by sign-off, each under ``make reset-events-bench``
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Says
   * - ``tests/faults/empty_event_no_reset.patch``
     - ERR_FLAGS reads 0x00000100, expected 0x00000000
   * - ``tests/faults/popped_event_no_reset.patch``
     - POP_COUNT reads 0x00000002, expected 0x00000000
   * - ``tests/faults/pop_stage_no_reset.patch``
     - POP_COUNT reads 0x00000002, expected 0x00000000

Each is a [[fault]] of ``signoff/rcs.toml``, ``signoff/rcs_1ghz.toml`` and
``signoff/rcs_1ghz_at_900mhz.toml``, beside run 18's credit fault.

Reset lines probe
-----------------

``tests/reset_fault_probe`` removes one assignment at a time from the reset
branches (``if (reset)``) of the RTL and runs both reset benches on each copy:
in the four-state simulator through make, and the reset events bench also in a
two-state build from a start of zeros, where an unknown power-up value cannot
stand in for a lost reset. ``--grade`` does the same on the made RTL of
releases 1.3 and 1.4. The probe writes its table to ``DIR/table.md``; the
figures below come from the probe of commit 830e8bf, whose benches are those
of 3f01c8f, on the files of ``design.json`` and their made copies. A first attempt filled the disk with the
assertion messages of faulty copies, so the probe keeps the first 2,000 lines
of each log and deletes each build, and the bench prints its first 50
failures.

.. list-table:: Reset assignments caught, of all in the RTL
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL
     - Lines
     - Events bench, four states
     - Events bench, two states
     - Overrun bench, four states
   * - Release 1.0
     - 137
     - 85
     - 74
     - 54
   * - Releases 1.3 and 1.4
     - 142
     - 88
     - 77
     - 54

Every reset of the event and count stages of the APB register block is caught
in two states except ``e_parent_zero``, which only error 6 sets. Of the rest,
the four-state simulator alone catches, by an unknown value read after power-up,
the resets of the sweep address and the swept flag, the valid bits of the
banks' create registers, the parent bank's count-zero error register, the
completion group's read start pointer, the release arbiter's round-robin start,
the intake's bank pointer and the running flag.

No bench fails on 52 removals in release 1.0 (54 in releases 1.3 and 1.4):

- Data and address registers beside a valid bit that is reset, so their value
  should not be used before it is loaded. This was read from the RTL for the
  create registers, stage 2 and ERR_FIRST, and the rest are grouped by their
  role: the staging slots' data, the create
  registers' entry, parent, bitmap, count, head, queue and bad-parity bits,
  stage 2's entry, one-hot, word, forward and error bits, the read results
  and their parity flags, the completion hand-off registers, the release
  data registers, the held request, the lane data, and the conflict queues'
  entries, ports and error bits. ERR_FIRST's error and source, whose valid bit
  is reset, reload every cycle while it is low, so they are zero again before
  the sweep ends.
- Registers that are loaded at every edge, so that a lost reset lasts one
  cycle after the reset, at the start of the sweep: the queues' room counts,
  the stage 2 create bits and ``lane_valid_q``. A stale stage 2 write in that
  cycle loses the table's write port to the sweep. The other effects of the
  stage 2 create bits and of ``lane_valid_q`` were not examined.
- Round-robin start pointers of the two crossbars and of the completion
  group's write, whose reset value is one legal start among others.
- The free list's head pointer, which is read only by a free-list read, and a
  bank issues one only after its sweep and while the list's length, which is
  reset, is nonzero.
- ``req_seen`` in the APB register block: a request that rises while the core
  is in reset is refused either way, since the core is not running during the
  sweep; only the time at which the access ends can differ.

Except where the list gives a reason from the RTL, these were not shown to be
unobservable at the ports, and no bench was written for them.

Sign-off
--------

``signoff run signoff/rcs.toml --only lock,design,bench,coverage,mutants``
passed with both reset benches in: coverage 99.4% of lines and 99.3% of
branches, 28 of 30 and 20 of 20 mutants, as before. ``--only faults`` on
``signoff/rcs.toml`` passed its four faults in 29 s.

``make signoff`` ran from a clean checkout of commit 3f01c8f, in an empty
build folder and with an empty home folder, and exited 0 in 1 h 29 min, beside
the reset line probe:

.. code-block:: text

   release-signoff: SIGNOFF PASS rcs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   grade-signoff:   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   at900-signoff:   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

The faults checks passed 4 faults for release 1.0 and 5 each for releases 1.3
and 1.4. Coverage and mutants are unchanged (releases 1.3 and 1.4: 99.46% of
lines, 99.34% of branches, 28 of 30 and 20 of 20 mutants), and every project
script and view check passed. The figures repeat run 18's: release 1.4's setup
+135.6 ps at 1,111 ps, hold +9.1 ps and 175.8 mW; release 1.0's setup
+120.3 ps and hold +9.4 ps; release 1.3's setup +79.6 ps and hold +9.1 ps.

In the same checkout and build, ``signoff run signoff/rcs_1ghz.toml --release``
and ``signoff run signoff/rcs_1ghz_at_900mhz.toml --release`` then ran side by
side, in 32 and 34 min, and each passed its faults check with all five faults:

.. code-block:: text

   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

A release run counts the design's own bench alone in coverage and mutants, as
in run 18. The ECOs of releases 1.1 and 1.2 did not run; their sign-off
configurations hold the reset events bench too, which passed on their RTL in
the simulator by hand.
