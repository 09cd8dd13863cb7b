# Glarus-RCS

Glarus-RCS is the multicast replica completion scoreboard of one network
processor packet slice. Ingress creates a parent for each multicast packet and
children for its fabric copies. Completion tokens from sixteen egress ports
clear each child's port bitmap, a finished child decrements its parent, and a
parent that reaches zero hands its buffer back to the buffer manager. The block
is one flat ASAP7 level, `rcs`, with a 900 MHz core clock, a 100 MHz APB clock,
about 43,500 cells at synthesis (50,900 routed) and twenty SRAM macros.

<img src="doc/images/rcs_1ghz_routed.png" width="300" alt="Routed layout of rcs, releases 1.3 and 1.4">

Release 1.4 is the one to integrate at 900 MHz (section Release 1.4). It is
the routed layout of release 1.3, the block's 1 GHz grade, signed off with
constraints at 900 MHz against the 900 MHz limits. Its child banks read their
free lists ahead of token operations, so that `rep_ready` stays high at full
load, as the interface requires. `make signoff` from a clean checkout of commit
3f01c8f gives SIGNOFF PASS for it, and the project's own scripts pass (run 19,
which repeats run 17's figures). The table gives each target against run 17. Release 1.3 is the same layout
at 1 GHz (section Release 1.3). Releases 1.0 to 1.2 are the earlier releases at 900 MHz: release
1.0 is the first layout, and releases 1.1 and 1.2 are ECOs on it. The hand-off
constraints of releases 1.3 and 1.4, as `make signoff` builds them, read
without the sign-off tool.

| Target | Limit | Measured, release 1.4 | Source |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1,111 ps, 5% OCV | slack at least 0 | +135.6 ps | sign-off, run 17 |
| Hold at FF and SS, inside the block | slack at least 0 | +9.1 ps | sign-off, run 17 |
| Both modes (`func`, `shift`) | met | met at SS and FF | sign-off, run 17 |
| Output hold in both modes, at SS and FF | `-min` at most -50 ps, slack at least 0 | `-min` -80 ps (`clk`), -65 ps (`pclk`); +130.0 ps at SS, +26.7 ps at FF | sign-off, run 17 |
| Outputs at a real neighbour register at 350 ps (SS) and 205 ps (FF) | slack at least 0 | +52.7 ps worst (`cmp_` at FF) | slice harness, run 17 |
| `rep_ready` high at full load, uniform handles, no release backpressure | every edge | every edge of 100,000 on seeds 1 to 4 | workload bench, sign-off, run 17 |
| Clock insertion delay, every flop and macro pin | at most 350 ps | 332.9 ps (`clk`), 346.0 ps (`pclk`) at SS | clock report, run 17 |
| Clock skew | at most 80 ps | 25.4 ps at SS | clock report, run 17 |
| Ports beside neighbours built to 350 ps, no retiming | met at SS and FF | met, narrowest window 147.4 to 258.3 ps at FF (`cmp_`) against 205 ps | port window, run 17 |
| Hold buffers | under 10% of cell area | 3.9% (285 um2) | clock report, run 17 |
| SLVT share of cells | at most 28% | 2.6% (1,299 of 50,863) | Vt mix, run 17 |
| Static IR drop per rail, 3 mW a macro | at most 2.5% | 1.72% VDD, 1.35% VSS (estimate) | sign-off, run 17 |
| Signals on M7 and below, M8 and M9 power | met | met | sign-off, and floorplan check of release 1.3, run 17 |
| Outline | 1.6:1, 54% at RTL freeze, then fixed | 123.012 x 197.100 um, 52.3% at the floorplan | floorplan of release 1.3, run 17 |
| Scan chains | at most 500 flops | 24 chains, 370 at most | scan shift simulation of release 1.3, run 17 |
| Clock gating in every bank engine | 16 gates | 16 gates | RTL |
| Sustained completions per 1,000 cycles | at least 3,500 | 3,988 | bench `workload`, sign-off, run 17 |
| Completion to release, uncontended | at most 14 cycles | 11 | bench `latency`, sign-off, run 17 |
| Router and deck violations | none | 0 | sign-off, run 17 |

The RTL was frozen with the outline at 118.692 by 192.780 um of core (see the
plan, section RTL freeze). A later change, ordered by review row S6, reduced
each bank's create queue to one register, and the outline stayed. SRAM timing,
macro power and IR figures rest on the macro's abstract, typical-only model and
are estimates. The design is flat, so flat timing across a hierarchy does not
arise inside it.

## Release 1.0

Release 1.0 is the routed block of run 08 with its hand-off views, which
`make views` (and `make signoff`) builds: the routed database, GDS, abstract
LEF, Liberty and SPEF at SS and FF, the routed netlist and the constraints of
both modes. The integration notes tell the slice top how to place, clock, feed
and time it, and give the window of neighbour clock arrivals that every port
tolerates. `make signoff` from a clean checkout of commit 1ef6efc gave SIGNOFF
PASS, and the project's own scripts passed (run 08). The release run, `make
signoff` and then `signoff run signoff/rcs.toml --release` on a clean checkout
of the release commit d213734, passed both (run 09), with the same layout as
run 08. Nothing is pending in signoff/pending. What stays open is listed under
known limits.

<img src="doc/images/rcs_routed.png" width="300" alt="Routed layout of rcs, release 1.0">

| Target | Limit | Release 1.0 | Source |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1,111 ps, 5% OCV | slack at least 0 | +120.3 ps | sign-off, run 08 |
| Hold at FF and SS | slack at least 0 | +9.4 ps | sign-off, run 08 |
| Both modes (`func`, `shift`) | met | met at SS and FF | sign-off, run 08 |
| Clock insertion delay, every flop and macro pin | at most 350 ps | 341.6 ps (`clk`), 330.9 ps (`pclk`) at SS | clock report, run 08 |
| Clock skew | at most 80 ps | 20.2 ps at SS | clock report, run 08 |
| Ports beside neighbours built to 350 ps, no retiming | met at SS and FF | met, narrowest window 207.0 ps at FF against 205 ps | port window, run 08 |
| Hold buffers | under 10% of cell area | 3.6% (256 um2) | clock report, run 08 |
| SLVT share of cells | at most 28% | 1.0% (503 of 48,826) | Vt mix, run 08 |
| Static IR drop per rail, 3 mW a macro | at most 2.5% | 1.71% VDD, 1.35% VSS (estimate) | sign-off, run 08 |
| Signals on M7 and below, M8 and M9 power | met | met | sign-off and floorplan check, run 08 |
| Outline | 1.6:1, 54% at RTL freeze, then fixed | 123.012 x 197.100 um, 51.6% now | floorplan check, run 08 |
| Scan chains | at most 500 flops | 24 chains, 361 at most | scan shift simulation, run 08 |
| Clock gating in every bank engine | 16 gates | 16 gates | RTL |
| Sustained completions per 1,000 cycles | at least 3,500 | 3,998 | bench `workload`, RTL |
| Completion to release, uncontended | at most 14 cycles | 11 | bench `latency`, RTL |
| Router and deck violations | none | 0 | sign-off, run 08 |

## Release 1.1

Release 1.1 adds the ERR_FIRST register at 0x024, which holds the error
number and source (port, child handle or parent handle) of the first error
counted since the last read (see the interface, First error). It was made as an
ECO on the routed layout of release 1.0: the frozen RTL, testbench and scripts
still build release 1.0, the RTL and testbench changes are the patches in
`eco/err_first/`, and `make eco-route` applies the change to release 1.0's
routed database (see the layout guide, Functional ECO). The ECO's own sign-off
configuration, `signoff/rcs_err_first.toml`, holds the same locked limits, a
`[frozen]` table against release 1.0's layout and the ECO's goals. Pins, pin
order, outline, placement, budgets and the clock window are unchanged.

Release 1.1 is signed off: `make signoff` from a clean checkout of commit
cf65f47 gave SIGNOFF PASS for `signoff/rcs.toml` and `signoff/rcs_err_first.toml`,
and every project script passed on both layouts. `signoff run
signoff/rcs_err_first.toml --release` then passed on commit 19cc6ca, which adds
three testbench checks (run 11). The layout is run 10's layout d, and
`make eco-views` writes its hand-off views. Nothing is pending in
signoff/pending.

<img src="doc/images/rcs_eco_routed.png" width="300" alt="Routed layout of rcs, release 1.1">

| Target | Limit | Release 1.1 (runs 10, 11) | Release 1.0 (run 08) |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack at least 0 | +116.5 ps | +120.3 ps |
| Hold at FF and SS | slack at least 0 | +4.5 ps | +9.4 ps |
| Both modes (`func`, `shift`) | met | met at SS and FF | met |
| Clock insertion delay | at most 350 ps | 345.0 ps (`clk`), 331.2 ps (`pclk`) at SS | 341.6 ps, 330.9 ps |
| Clock skew | at most 80 ps | 21.4 ps at SS | 20.2 ps |
| Ports beside neighbours at 350 ps (SS) and 205 ps (FF) | met | met, narrowest window 207.0 ps at FF | met, 207.0 ps |
| Hold buffers | under 10% of cell area | 3.6% (259 um2) | 3.6% (256 um2) |
| SLVT share of cells | at most 28% | 1.1% (568 of 49,782) | 1.0% |
| Static IR drop per rail | at most 2.5% | 1.72% VDD (estimate) | 1.71% |
| Scan chains | at most 500 flops | 24 chains, 409 at most | 361 at most |
| No cell of release 1.0 moved (ECO goal) | 0 | 0 | |
| Cells added (ECO goal) | at most 1,500 | 1,089 (133 removed, 0 resized, 2,190 nets rerouted) | |
| Router and deck violations | none | 0 | 0 |

The equivalence checks prove the ECO's routed netlist against the
resynthesized patched RTL, and check it against the patched RTL. Twelve compare
points of the latter, release 1.0's population counts of the error pulses in
the APB registers, rest on 20,000 random cycles, and none of them is a register
that the ECO adds or changes (run 10).

## Release 1.1.1

Release 1.1.1 re-issues the hand-off views of release 1.1. The layout, RTL,
pins, budgets and the figures in the table above are release 1.1's. Reading
the views back (run 12) found three faults in how they were written, and the
views now mend them:

- The layout tool's model writer leaves the derates out of the output and
  clock tree arcs, so the output arcs were 18 to 30 ps kinder than the flat
  block. They are now scaled by the derates after writing.
- Its setup checks of five completion inputs came out up to 9.8 ps kinder than
  the block. Every input setup check now carries 12 ps more.
- The abstract's obstructions were the block's own wiring, which left up to
  66% of a signal layer open to a top's router and most pins under an
  obstruction. They now cover M1 to M7 whole, but for the pins' access.

The views also gain timing models of scan shift at SS and FF. Four checks read
them back on the views of both releases, and `make signoff` ran them. `make
signoff` from a clean checkout of commit 58e3b32 gave SIGNOFF PASS for both
configurations, and every project script and view check passed on both
layouts (run 12). Commit 43b4c8c then added bench checks, and on it the bench,
coverage and mutant checks of release 1.0 and `signoff run
signoff/rcs_err_first.toml --release` passed. Commit bb74ebe added two more
bench checks (POP_COUNT against its floor, and the stalled-bank phases) and
stated the free-handle buffer that POP_COUNT's floor rests on in the interface;
on it the bench, coverage and mutant checks of both releases passed (run 13).
Nothing is pending in signoff/pending.

| Check | Result on release 1.1.1 (release 1.0 alike) |
| --- | --- |
| Timing models against the flat block with its SPEF, in a slice harness at the neighbours' figure, both modes at SS and FF | model kinder by at most 2.4 ps at any of 1,490 port checks, tolerance 3 ps |
| SPEF and routed netlist read by the timer | every name matched, every driven net annotated |
| Abstract against the routed netlist and DEF, and its 798 pins routed out of an empty die | passed, no violation, none open |
| GDS against the abstract: outline and each pin's label on its pin | passed |
| Five bad views (pin moved and one missing, pin on the wrong edge, label off its pin, faster model arc, SPEF without a net) | each refused |

## Release 1.2

Release 1.2 holds every output at a neighbour register clocked at the 350 ps
insertion cap (205 ps at FF), with that register's own hold time counted, so
that the block drops beside its neighbours without earlier neighbour clocks or
hold delay at the slice top. Releases 1.0 to 1.1.1 miss it: with real
registers at the neighbours their APB outputs miss hold by 10.3 ps at FF and
the release outputs by 1.4 ps. Release 1.2's constraints give each output a
hold budget of 66 ps on `clk` and 65 ps on `pclk` past the mean register
arrival, derived in the plan (Port hold), against the specification's 50 ps at
least. It is an ECO on release 1.1's routed layout, `make hold-route`, which
puts 164 delay cells in front of the port buffers of 127 of the 128 outputs and routes the
changed nets; no cell of release 1.1 moves (see the layout guide, Output hold
ECO). Its sign-off configuration is `signoff/rcs_port_hold.toml`, with its
constraints in `eco/port_hold/`, a `[frozen]` table against release 1.1's
layout and the ECO's goals. RTL, pins, pin order, outline, placement, clock
tree and input budgets are release 1.1's.

Its views also mend two faults that reading back release 1.1.1 found: every
pin of the abstract now has drawn metal under it in the GDS, the 25 unread
inputs' too, and the timing models correct input setup at its cause, a full
adder arc that the model writer leaves out, in place of a flat 12 ps.

<img src="doc/images/rcs_port_hold_routed.png" width="300" alt="Routed layout of rcs, release 1.2">

| Target | Limit | Release 1.2 (run 14) | Release 1.1 (runs 10, 11) |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack at least 0 | +116.5 ps | +116.5 ps |
| Hold at FF and SS, inside the block | slack at least 0 | +4.5 ps | +4.5 ps |
| Output hold in both modes, at SS and FF | `-min` at most -50 ps, slack at least 0 | `-min` -66 ps (`clk`), -65 ps (`pclk`); +93.4 ps at SS, +12.5 ps at FF | `-min` 0 |
| Outputs at a real neighbour register at 350 ps (SS) and 205 ps (FF), slice harness | slack at least 0 | +26.1 ps worst (APB at FF) | -10.3 ps (APB at FF) |
| Clock insertion delay | at most 350 ps | 345.0 ps (`clk`), 331.2 ps (`pclk`) at SS | 345.0 ps, 331.2 ps |
| Clock skew | at most 80 ps | 21.5 ps at SS | 21.4 ps |
| Hold buffers | under 10% of cell area | 3.8% (276 um2) | 3.6% (259 um2) |
| SLVT share of cells | at most 28% | 1.1% (568 of 49,946) | 1.1% (568 of 49,782) |
| Static IR drop per rail | at most 2.5% | 1.72% VDD (estimate) | 1.72% |
| No cell of release 1.1 moved (ECO goal) | 0 | 0 | |
| Cells added (ECO goal) | at most 256 | 164 (0 removed, 0 resized, 294 nets rerouted) | |
| Router and deck violations | none | 0 | 0 |

Release 1.2 is signed off: `make signoff` from a clean checkout of commit
7cb187a gave SIGNOFF PASS for `signoff/rcs.toml`, `signoff/rcs_err_first.toml`
and `signoff/rcs_port_hold.toml`, and every project script and view check
passed on the three layouts, with output hold met at SS and FF in both modes
(+12.5 ps at FF, APB). `signoff run signoff/rcs_port_hold.toml --release` then
passed on the same layout (run 14). Nothing is pending in signoff/pending.

## Release 1.3

Release 1.3 is the 1 GHz grade of release 1.2: the same ports, pins, pin order
and outline, with the core clock at 1,000 ps, so that it drops into the place
of releases 1.0 to 1.2 in the slice. Its RTL is release 1.2's (the frozen RTL with
ERR_FIRST) with one change, `grade/1ghz/rtl.patch`: a child bank's free-list
read goes ahead of its token operations, so that `rep_ready` stays high at full
load (run 16). It is a new layout from synthesis to GDS, `make grade-all`, under
`build/grade/1ghz/`, with release 1.0's floorplan bands, macro places and power
grid (see the layout guide, The 1 GHz grade: release 1.3). Its sign-off
configuration is `signoff/rcs_1ghz.toml`, with its constraints, settings and
design description in `grade/1ghz/`, a `[frozen]` table that holds the ports,
pins, pin order and outline of releases 1.0 to 1.2 against release 1.0's
routed layout, the workload bench at full load as an extra bench, and a fault
that puts the issue order of releases 1.0 to 1.2 back and must make that bench
fail. The plan (The 1 GHz grade) gives the period budget of the
worst paths. Its flow holds every output at the neighbours' registers itself,
with budgets of 80 ps on `clk` and 65 ps on `pclk` derived from its own clock
tree.

| Target | Limit | Release 1.3, 1 GHz (run 16) | Release 1.2, 900 MHz (run 14) |
| --- | --- | --- | --- |
| Setup at SS, `func`, with 5% OCV and 35 ps uncertainty | slack at least 0 | +79.6 ps at 1,000 ps | +116.5 ps at 1,111 ps |
| Hold at FF and SS, inside the block | slack at least 0 | +9.1 ps | +4.5 ps |
| Output hold in both modes, at SS and FF | `-min` at most -50 ps, slack at least 0 | `-min` -80 ps (`clk`), -65 ps (`pclk`); +130.0 ps at SS, +26.7 ps at FF | `-min` -66 ps, -65 ps; +93.4 ps, +12.5 ps |
| Outputs at a real neighbour register at 350 ps (SS) and 205 ps (FF), slice harness | slack at least 0 | +52.7 ps worst (`cmp_` at FF) | +26.1 ps worst (APB at FF) |
| `rep_ready` high at full load, uniform handles, no release backpressure | every edge | every edge of 100,000, seeds 1 to 100 | (Known limits) |
| Core port budgets outside | 500, 400, 450 ps (`cmp_`, `rep_`, `rel_`) | met | 555, 445, 500 ps |
| Clock insertion delay | at most 350 ps | 332.9 ps (`clk`), 346.0 ps (`pclk`) at SS | 345.0 ps, 331.2 ps |
| Clock skew | at most 80 ps | 25.4 ps at SS | 21.5 ps |
| Hold buffers | under 10% of cell area | 3.9% (285 um2) | 3.8% (276 um2) |
| SLVT share of cells | at most 28% | 2.6% (1,299 of 50,863) | 1.1% (568 of 49,946) |
| Static IR drop per rail | at most 2.5%, 3.34 mW a macro (3 mW at 900 MHz) | 1.91% VDD, 1.50% VSS (estimate) | 1.72% VDD (estimate) |
| Signals on M7 and below | met | met | met |
| Outline, pins and pin order of releases 1.0 to 1.2 | unchanged | unchanged (sign-off `[frozen]`) | |
| Scan chains | at most 500 flops | 24 chains, 370 at most | 24 chains, 409 at most |
| Clock gating in every bank engine | 16 gates | 16 gates | 16 gates |
| Sustained completions per 1,000 cycles | at least 3,500 | 3,987 | 3,998 |
| Completion to release, uncontended | at most 14 cycles | 11 | 11 |
| Workload power, typical corner | | 195.0 mW (estimate) | 175.5 mW |
| Router and deck violations | none | 0 | 0 |

Release 1.3 is signed off. `make signoff` from a clean checkout of commit
519b0ef gave SIGNOFF PASS for `signoff/rcs_1ghz.toml`, and every project script
and view check passed on its layout, the same as run 16's, with its final DEF
identical to the working build's. `signoff run signoff/rcs_1ghz.toml --release` then passed in the same checkout
and build, 31 checks, with the bench, coverage and mutants of the locked
testbench alone (run 17). Nothing is pending in signoff/pending.

## Release 1.4

Release 1.4 is release 1.3's routed layout signed off at 900 MHz. Its RTL,
netlist, layout, GDS, pins and clock tree are release 1.3's, and its
constraints give the core ports release 1.2's budgets with release 1.3's output
hold budgets (the plan, Release 1.4). It takes release 1.2's place in the slice
as the release to integrate at 900 MHz, and its figures are in the table at
the top. Its sign-off configuration, `signoff/rcs_1ghz_at_900mhz.toml`,
includes release 1.2's locked limits and reads release 1.3's synthesized
netlist, DEF and GDS, with the constraints, settings and design description in
`grade/1ghz_at_900mhz/`, a `[frozen]` table that holds the ports, pins, pin
order and outline of releases 1.0 to 1.2 against release 1.0's routed layout,
and release 1.3's workload bench at full load and its fault. `make
at900-signoff` writes the views into `build/grade/1ghz_at_900mhz/flow/views/`
and runs the sign-off and the project's checks (see the layout guide, Release
1.4).

For the slice top it differs from release 1.2 in these ways:

- `rep_ready` stays high at full load, so ingress can send a request in every
  cycle with uniformly spread handles.
- Each output on `clk` has a hold budget of 80 ps past the mean register
  arrival, in place of 66 ps; `pclk` keeps 65 ps. Input budgets and output
  setup budgets are release 1.2's.
- The clock tree is release 1.3's: the mean register arrival of `clk` at SS is
  296.2 ps, 13.5 ps earlier than release 1.2's, and at FF 172.8 ps. The views
  are written from its layout with the 900 MHz constraints.
- The workload's power is 175.8 mW at the typical corner by sign-off, against
  release 1.2's 175.5 mW (runs 17 and 14, estimates).

Release 1.4 is signed off. From a clean checkout of commit 519b0ef, with an
empty build folder and an empty home folder, `make signoff` built the layouts of
releases 1.0 and 1.3, each final DEF identical to the working build's, and gave
SIGNOFF PASS for `signoff/rcs.toml`, `signoff/rcs_1ghz.toml` and
`signoff/rcs_1ghz_at_900mhz.toml` in 1 h 11 min, and every project script and
view check passed (release 1.0 lists its known hold misses, releases 1.3 and
1.4 their two model misses). `signoff run signoff/rcs_1ghz_at_900mhz.toml
--release` then passed in the same checkout and build, 31 checks (run 17).
From a clean checkout of commit fb1debd, which adds the reset overrun bench and
its fault, `make signoff` gave the same three passes in 1 h 18 min, and
`--release` passed again for releases 1.3 and 1.4 (run 18). From a clean
checkout of commit 3f01c8f, which adds the reset events bench and its three
faults, `make signoff` gave the same three passes in 1 h 29 min, and
`--release` passed again for releases 1.3 and 1.4 (run 19).
Nothing is pending in signoff/pending.

The ECOs that made releases 1.1 and 1.2, with their scripts, patches,
constraints and sign-off configurations, stay in the tree, but releases 1.3 and
1.4 need neither, so they are outside `make signoff` and `make test`. `make
signoff` ran them last from a clean checkout of commit 2b370a3 (run 16), and
they run from a checkout of that commit. Release 1.1's patches to the RTL and
testbench still give the RTL of releases 1.3 and 1.4.

## Known limits

- Releases 1.0 to 1.2 let `rep_ready` fall at full load, against the
  interface. With the README's workload (four owed ports a child, all sixteen
  ports sending whenever they hold a credit, about 1,100 children live,
  `rel_ready` high) it was low at 1 to 18 of 100,000 sampled edges on 98 of 100
  seeds, for one or two cycles at a time, while every bank held free entries on
  its list (run 16). Their child banks read the free list only in a cycle that
  no token operation wants and never right after one, so a bank busy with
  tokens runs its free-handle buffer dry. Ingress then waits a cycle; no
  request, token or release is lost. Releases 1.3 and 1.4 carry the mend;
  releases 1.0 to 1.2 keep their layouts and are not mended.
- Two mutants survive within the bars (run 08, 28 of 30 and 20 of 20 caught).
  Mutant 8 changes the completion crossbar's room compare for child bank 6, so
  that a lane waits one cycle more. It changes only the order between ports in
  that bank's queue and release timing under contention, which the
  specification leaves free. Mutant 14 changes the reset value of one
  conflict-queue slot's port field, which is never read before a push writes
  it. No check from the ports can see either.
- Error 6 (a child completing on a live parent whose count is already zero)
  and a free-list read that finds bad parity cannot be provoked from the ports,
  so no bench run reaches them. The free-list branch is the only RTL branch
  that the bench does not cover.
- The child bank's clock enable holds a refill term for the free-handle buffer.
  A probe with that term removed still passed every run, because the pulse
  outputs of the last token operation keep the gate open until the free-list
  read issues. The term is kept, and the freelist run's idle-refill case does
  not tell the two apart.
- The reset line probe (run 19) removes each reset assignment of the RTL in
  turn. In two states from zeros the reset events bench catches 74 of release
  1.0's 137 and 77 of the 142 of releases 1.3 and 1.4. Eleven more, among them
  the sweep counters, the banks' create valid bits and the running flag, fail
  only in the four-state simulator, by an unknown value read after power-up.
  No reset bench fails on the other 52 (54): mostly data beside a reset valid
  bit, round-robin start pointers and registers loaded at every edge. Run 19
  gives the reason from the RTL where one was read; the rest were not shown to
  be unseen from the ports. The reset of the error 6 event register is caught
  only in four states, since error 6 cannot be provoked.
- The specification bounds neither latency nor throughput under contention and
  says nothing of crossbar fairness between ports.
- The cells fill 51.6% of the frozen core, against 54% at RTL freeze, since the
  create queues shrank after the freeze and the outline stays fixed.
- Releases 1.0 to 1.1.1 do not hold their outputs at a neighbour register at
  the 350 ps cap. With real registers at the neighbours (run 12) the APB
  outputs miss hold by 10.3 ps at 205 ps at FF and the release outputs by
  1.4 ps, so a slice top that uses them must clock those neighbours earlier or
  add hold delay (the integration notes, Reading the views back). The port
  window, which now takes the neighbour's hold time from its Liberty, shows the
  same misses (7.4 and 0.5 ps on release 1.1, run 14), and `make signoff`
  lists them for those releases rather than failing on them. Release 1.2 mends
  this.
- The IR drop takes 7.98 mW in each macro: 4.98 mW from its typical Liberty on
  the workload, and the specification's 3 mW, which sign-off adds on top.
- Macro timing, power and IR drop rest on the abstract, typical-only SRAM model.
- In the release run the DRC deck judged 52 of the die's 260 windows, and 12
  compare points of the RTL-to-netlist check, in the APB error counters, rest
  on 20,000 random cycles rather than a proof (run 09). They are population
  counts of 16 and 24 error pulses, which synthesis builds as adder trees.

Release 1.1 adds these:

- The interface gives no count latency from a cause at the ports to the edge
  at which an error is counted, so the ranking of errors of different numbers
  is tested only where the count edge is known: errors of one number at one
  edge, and errors far enough apart (review row S12). Format errors of several
  ports of one completion group at one edge are accepted in any order, since
  the interface leaves that order open.
- The source of a free-list read with bad parity cannot be provoked from the
  ports, like the error itself.
- Hold at FF is 4.5 ps, on the scan links between new registers that the ECO
  stitched next to each other, against 9.4 ps in release 1.0.
- The project's floorplan check judges a placed layout, which the ECO does not
  have. The ECO's outline, pins, pin order and placement are held by sign-off's
  `[frozen]` check instead.
- The equivalence checker ended without a verdict on the ECO's routed netlist (Tools, Functional ECO),
  so the ECO's equivalence rests on sign-off's checks.
- Mutant draws with seeds 2 to 6 catch 25, 30, 24, 26 and 29 of 30, and 20,
  18, 20, 18 and 18 of 20, after the bench checks of commits 43b4c8c and
  bb74ebe (runs 12 and 13). Seeds 2 and 4 stay under the bar of 26. Every
  survivor left is listed in run 12 with the interface section that leaves it
  unseen from the ports: crossbar lane order, clock enables, the two-token
  read, reset values written before they are read, and latency under
  backpressure. The default draw, which sign-off uses, catches 28 of 30 and 20
  of 20.
- POP_COUNT is checked only against a floor: the free-list reads that the
  handles handed out again since its last quiet read needed (Registers). The
  floor is loose where children are freed between two reads.
- 44 DRC draws on the release 1.1 GDS, all clean, together judged 226 of the
  die's 260 windows; 34 were not judged: 11 in the east column, 12 along the
  south and north edges, 9 over and beside the SRAM column at x 20 to 28 um and
  2 inside (run 13). The twelve draws after seed 33 added 4 windows.

Release 1.1.1 adds these:

- Every input setup check of the timing models carries 12 ps of margin, for a
  fault of the model writer whose cause run 12 did not find. Run 14 found it
  (a full adder arc that the writer leaves out), and release 1.2's models
  correct it; those of releases 1.0 to 1.1.1 keep the margin. The inputs have
  over 500 ps of setup slack in the slice harness.
- The slice harness stands for the slice top with one register for each port
  bit and 10 fF of wire. The real top's wires and neighbours are not known here.
- 25 inputs that the block does not read (`apb_paddr[1:0]`, `apb_pwdata[31:9]`)
  have pin shapes with no drawn metal under them in the GDS of releases 1.0 to
  1.1.1. The GDS check lists them for those releases; release 1.2 draws them.

Release 1.2 adds these:

- The neighbour register's hold time in the budgets is the worst entry of
  DFFHQNx1's table for data transitions up to 80 ps and clock transitions up
  to 40 ps. A neighbour whose leaves switch more slowly needs more hold time
  than the budget allows for, about 4 ps more at a clock transition of 80 ps
  at SS.
- Each output switches 30 to 50 ps later at FF and 70 to 100 ps later at SS
  than in release 1.1, which the outputs' setup slack of over 680 ps in the
  harness carries.
- The model reads some input setup checks up to 10.0 ps harsher than the flat
  block (`apb_pwrite` at SS), where the harness's input slews fall between the
  model's table points.
- Nine DRC draws on release 1.2's GDS (sign-off's default and seeds 2 to 9),
  all clean, judged 172 of the die's 260 windows; 88 were not judged, most of
  them in the east column, along the north edge and over the SRAM columns
  (runs 14 and 15). The 44 draws of run 13 were made on release 1.1's GDS.

Release 1.3 adds these:

- The setup of `scan_in[11]` and `scan_in[19]` in shift mode reads 7.9 ps
  kinder in the timing model than in the flat block at SS, and up to 4.0 ps at
  FF, over the slice harness's tolerance of 3 ps. Each path is an input buffer
  and two delay cells to a scan input, with 9.6 ns of slack; the cause was not
  found, and `grade/1ghz/view_timing_known.txt` lists both (run 16). Every
  other port of both modes is within 3 ps.
- The models' input setup corrections read up to 12.3 ps harsher than the flat
  block (shift mode at SS, `cmp_valid[0]`), where the model writer counted part
  of the left-out full adder arcs' delay already (run 16).
- The grade's clock tree figure, 357 ps, rests on its routed tree coming out
  12 ps under the placement estimate of the latest sink. Three delay buffers
  put that sink at 350.8 ps, over the cap; with two it is 332.9 ps (run 16).
- The output hold budgets rest on neighbour clock transitions up to 40 ps at
  the leaf, as in release 1.2; the integration notes give the margin lost at
  80 and 160 ps.
- DRC of the grade's GDS rests on sign-off's default draw of 52 of the die's
  260 windows.
- Macro timing, power and IR drop rest on the abstract, typical-only SRAM
  model, as in every release; the macros' 3.34 mW at 1 GHz is the
  specification's 3 mW scaled with the clock.

Release 1.4 has the limits of release 1.3 above, which hold for its layout
unchanged but for the clock, and adds these:

- Its scan shift and reset simulations, floorplan check and equivalence run on
  release 1.3's netlist and placed layout, which are its own; they are not
  repeated for it. Its clock report, Vt mix, port window, path budget, slice
  harness and view checks run on its own constraints and views (run 17).
- Its layout was closed at 1,000 ps. At 900 MHz it keeps release 1.3's cells,
  SLVT cells and clock tree, which a layout closed at 1,111 ps would not need
  (release 1.2 has 568 SLVT cells, release 1.4 1,299).

## Building

You need the installed `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists, with OpenROAD, Verilator, KLayout and
the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link to a folder outside
the checkout before the first run.

The test command is `make test`. It runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan and
scan check, equivalence of the placed netlist with the RTL, and sign-off's
early checks on the placed layout; sign-off's design and bench checks on the
RTL of releases 1.3 and 1.4 and its design check of release 1.4's
configuration, and the workload bench at full load on that RTL; the reset
overrun and reset events benches on the RTL of releases 1.0, 1.3 and 1.4; and
beside these the 1 GHz grade through placement with its floorplan and scan
check, equivalence and early checks.

The reset overrun bench, `tests/rcs_reset_overrun_tb.sv`, floods every
completion port with tokens regardless of credit and pulses `rst_n` for one to
four cycles into the flood, so that ports overrun their credit at the edge at
which `rst_n` is first sampled low. Those errors are still on their way to the
counters when the core enters reset, and ERR_FLAGS and ERR_COUNT must read zero
once it runs again (interface, Resets and First error). The bench fails if no
port overran its credit at that edge. A flood without a reset, before and
after, must count every overrun and every token taken. Sign-off runs it as an
extra bench of every release, in its coverage and mutant checks. The sign-off
of releases 1.0, 1.3 and 1.4 plants a fault that removes the reset of the credit
overruns' event register in the APB register block, and the bench must fail
on it.

The reset events bench, `tests/rcs_reset_events_tb.sv`, carries every kind of
counted event into a core reset. Each kind keeps one event going at every edge
until the senders stop: credit overruns, tokens of bad format, tokens for
children that are not live, for live children whose port bit is clear and for
children written with bad parity, children that complete and name a parent
that is not live or one with bad parity, empty requests, creates with
completions, releases from a backlog, and creates that read the free lists. The
senders stop at the first edge at which `rst_n` is sampled low, or in every
other trial one edge later, at the edge at which the core enters reset. Two of
the release trials hold `rel_ready` low into the reset instead. From the second
edge in reset to the end of the sweep, `rep_handles` must read zero and
`rel_valid` and `rep_ready` low, and no release may follow the sweep. After the
sweep, ERR_FLAGS, ERR_COUNT, CMP_COUNT, REL_COUNT, CHILD_COUNT, POP_COUNT and
INJECT must read zero, and so must ERR_FIRST from release 1.1 on (release 1.0
refuses it). A trial fails if the kind's events did not reach the ports at
each of the eight edges before the senders stopped. Before its reset trials,
each kind runs once without a reset, and the registers must then count its
events exactly. Error 6 (parent count zero) cannot be reached from the ports,
so no bench carries it into a reset. Sign-off runs the bench as an extra bench
of every release, and the sign-off of releases 1.0, 1.3 and 1.4 plants three
faults that remove the reset of the empty requests' and free-list reads'
event registers and of the free-list reads' count stage, on which the bench
must fail. `tests/reset_fault_probe` removes each reset assignment of the RTL in
turn and shows which of the two reset benches fail, in the simulator and in
two states from a start of zeros (run 19).

| Command | Result |
| --- | --- |
| `make test` | The test command above |
| `make place` | Synthesis, floorplan, grid, scan and placement under `build/flow/` |
| `make all` | Every stage to the routed, filled GDS and the hand-off views |
| `make views` | LEF, Liberty of both modes and SPEF at SS and FF, netlist, DEF, GDS and SDC under `build/flow/views/` |
| `make view-sdc` | The views' constraints of both modes with every port budget's reference pin written out, read back without the sign-off tool (run by `make views`) |
| `make view-timing` | The timing models against the flat block with its SPEF in a slice harness, both modes at SS and FF |
| `make abstract-check`, `make gds-abstract-check`, `make view-cases` | The abstract and the GDS read back, and the bad views that the view checks must refuse |
| `make signoff` | Every layout, the whole sign-off run and the project's own scripts, for releases 1.0, 1.3 and 1.4 |
| `make scan-shift`, `make reset-sim` | Scan shift through every chain, four-state reset simulation |
| `make clock-report`, `make vt-mix` | Clock tree by sink group, Vt mix |
| `make port-window` | Port timing against the neighbours' clock arrivals, both modes at SS and FF |
| `make eco-route`, `make eco-views` | The ERR_FIRST ECO on release 1.0's routed layout, and its hand-off views, under `build/eco/err_first/` |
| `make eco-signoff` | The ECO's sign-off and the project's own scripts on its layout (run by `make signoff` up to commit 2b370a3) |
| `make hold-route`, `make hold-views` | The output hold ECO on release 1.1's routed layout, and its hand-off views, under `build/eco/port_hold/` |
| `make hold-signoff` | The output hold ECO's sign-off and the project's own scripts on its layout (run by `make signoff` up to commit 2b370a3) |
| `make grade-place`, `make grade-all`, `make grade-TARGET` | Any target above for the 1 GHz grade, release 1.3, under `build/grade/1ghz/` |
| `make grade-signoff` | The grade's sign-off and the project's own scripts on its layout (also run by `make signoff`) |
| `make grade-source`, `make rep-ready-bench` | The RTL of releases 1.3 and 1.4 under `build/grade/1ghz/src/`, and the workload bench at full load on it |
| `make reset-overrun-bench`, `make reset-events-bench` | The reset overrun and reset events benches on the RTL of release 1.0 and on that of releases 1.3 and 1.4 |
| `tests/reset_fault_probe --out DIR FILE...` | Each reset assignment of the RTL files removed in turn, against both reset benches (`--grade` for the RTL of releases 1.3 and 1.4) |
| `make grade-bench` | Sign-off's design and bench checks on that RTL, and its design check of release 1.4's configuration |
| `make at900-layout`, `make at900-views`, `make at900-TARGET` | Release 1.3's routed layout copied under `build/grade/1ghz_at_900mhz/flow/`, and any target above that reads a routed layout, for release 1.4 |
| `make at900-signoff` | Release 1.4's views, sign-off and the project's own scripts on it (also run by `make signoff`) |
| `make path-budget` | The worst setup path of each path class at SS on the routed layout |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets, the specification the bench is written from
- [doc/plan.rst](doc/plan.rst): units, pipelines, memories, clocks and budgets
- [doc/layout.rst](doc/layout.rst): the layout flow, floorplan, grid, clock tree and results
- [doc/integration.rst](doc/integration.rst): placing, clocking, feeding and timing the block beside its neighbours
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records
