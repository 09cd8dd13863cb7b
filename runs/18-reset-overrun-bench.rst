Run 18: credit overruns into a core reset
=========================================

A fault that removed the reset of ``e_credit``, the register in the APB
register block that holds the credit overruns of one cycle before they are
counted, passed every bench run. The register holds an overrun only if a port
overruns its credit at the edge at which ``rst_n`` is first sampled low, the
edge before the core enters reset, and from a start of zeros a lost reset shows
nowhere else. With the fault, the overrun survives the reset and is counted
once the core leaves it. Run 18 adds a bench for that case, plants the fault in
the sign-off of releases 1.0, 1.3 and 1.4, and runs ``make signoff`` again. No
RTL and no layout changed; the testbench of release 1.0 is frozen and stays as
it is.

The bench
---------

``tests/rcs_reset_overrun_tb.sv`` drives every completion port at every edge
with a token of good format to a random handle, without regard to its credit,
and follows the credits as the interface's Completions section gives them. It
pulses ``rst_n`` for one to four cycles into the flood, in eight trials at
eight phases of the clock period, and from the first edge at which ``rst_n`` is
sampled low the senders clear their credits and send nothing (interface,
Resets). Once the four credits of every port are back and the block has
drained, STATUS must read running and ERR_FLAGS and ERR_COUNT zero, since an
error still on its way to the count is lost with the reset (interface, First
error). A trial fails if no port overran its credit at the entry edge. A flood
of 24 edges without a reset, before the trials and after them, must count
every overrun and every token taken, each of which names a child that is not
live: 164 overruns and 204 tokens taken, ERR_COUNT 368 and ERR_FLAGS 0x6.

.. list-table:: The bench on each RTL, and on bad inputs
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Release 1.0's RTL, 1,111 ps, simulator and a build with sign-off's bench options
     - passed; 8 or 12 ports overran at each entry edge
   * - RTL of releases 1.1 and 1.2, 1,111 ps, simulator, run by hand
     - passed
   * - RTL of releases 1.3 and 1.4, 1,000 ps, simulator
     - passed
   * - Release 1.0's RTL with the reset of ``e_credit`` removed
     - failed in all eight trials: ERR_FLAGS 0x00000002, ERR_COUNT 8 or 12
   * - Bench with the flood held to ports that hold a credit
     - failed in all eight trials: no port overran at the entry edge; and the
       floods without a reset found no overrun

``make reset-overrun-bench`` runs it on release 1.0's RTL and on that of
releases 1.3 and 1.4, and ``make test`` runs that target. Sign-off runs it as an
extra bench of every release, in its coverage and mutant checks. Each of
``signoff/rcs.toml``, ``signoff/rcs_1ghz.toml`` and
``signoff/rcs_1ghz_at_900mhz.toml`` has the fault
``tests/faults/credit_event_no_reset.patch``, under which ``make
reset-overrun-bench`` must fail with ERR_FLAGS reading 0x2. ``signoff run
signoff/rcs.toml --only lock,design,bench,coverage,mutants`` passed with the
bench in: 28 of 30 and 20 of 20 mutants caught, as before.

Clean build and release runs
----------------------------

``make signoff`` ran from a clean checkout of commit fb1debd, in an empty
build folder and with an empty home folder, without a stop, in 1 h 18 min, and
exited 0:

.. code-block:: text

   release-signoff: SIGNOFF PASS rcs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   grade-signoff:   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   at900-signoff:   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's sign-off now has its faults check (one fault), and each of the
three faults checks passed. Every project script and view check passed on the
three layouts, and every recorded figure was within the record check's bounds.
Release 1.4's figures repeat run 17's: setup +135.6 ps at 1,111 ps, hold
+9.1 ps, 175.8 mW; release 1.0's setup +120.3 ps and hold +9.4 ps, and release
1.3's setup +79.6 ps and hold +9.1 ps.

In the same checkout and build, ``signoff run signoff/rcs_1ghz.toml --release``
and ``signoff run signoff/rcs_1ghz_at_900mhz.toml --release`` then ran side by
side, in 55 and 58 min, and each passed its faults check with both faults:

.. code-block:: text

   SIGNOFF PASS rcs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rcs_1ghz_at_900mhz: 31 passed; not applicable: antenna, rebuilt, levels

A release run counts the design's own bench alone in coverage and mutants, so
the new bench does not enter them there. The ECOs of releases 1.1 and 1.2 did
not run; their sign-off configurations now hold the extra bench too, which
passed on their RTL by hand.
