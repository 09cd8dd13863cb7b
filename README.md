# Glarus-RCS

Glarus-RCS is the multicast replica completion scoreboard of one network
processor packet slice. Ingress creates a parent for each multicast packet and
children for its fabric copies. Completion tokens from sixteen egress ports
clear each child's port bitmap, a finished child decrements its parent, and a
parent that reaches zero hands its buffer back to the buffer manager. The block
is one flat ASAP7 level, `rcs`, with a 900 MHz core clock, a 100 MHz APB clock,
about 46,000 cells at synthesis (52,750 routed) and twenty SRAM macros.

<img src="doc/images/rcs_routed.png" width="300" alt="Routed layout of rcs">

The block is signed off: `make signoff` from a clean checkout gives
SIGNOFF PASS, and the project's own scripts pass (run 07). The table gives each
target against that run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1,111 ps, 5% OCV | slack at least 0 | +132.3 ps | sign-off, run 07 |
| Hold at FF and SS | slack at least 0 | +9.2 ps | sign-off, run 07 |
| Both modes (`func`, `shift`) | met | met at SS and FF | sign-off, run 07 |
| Clock insertion delay, every flop and macro pin | at most 350 ps | 313.9 ps at SS | clock report, run 07 |
| Clock skew | at most 80 ps | 26.8 ps at SS | clock report, run 07 |
| Hold buffers | under 10% of cell area | 3.3% (258 um2) | clock report, run 07 |
| SLVT share of cells | at most 28% | 1.5% | Vt mix, run 07 |
| Static IR drop per rail, 3 mW a macro | at most 2.5% | 1.70% VDD, 1.29% VSS (estimate) | sign-off, run 07 |
| Signals on M7 and below, M8 and M9 power | met | met | sign-off and floorplan check, run 07 |
| Outline | 1.6:1, 54% at the floorplan | 1.6:1, 53.9% | floorplan, run 07 |
| Scan chains | at most 500 flops | 24 chains, 408 at most | scan shift simulation, run 07 |
| Clock gating in every bank engine | 16 gates | 16 gates | RTL |
| Sustained completions per 1,000 cycles | at least 3,500 | 3,998 | bench `workload`, RTL |
| Completion to release, uncontended | at most 14 cycles | 11 | bench `latency`, RTL |
| Router and deck violations | none | 0 | sign-off, run 07 |

The RTL is frozen, with the outline fixed at 118.692 by 192.780 um of core (see the plan, section RTL freeze). Run 07 is the layout of commit 9cd9827, signed off again with the project's scripts at commit 3abe2cb. SRAM timing and IR figures rest on the
macro's abstract, typical-only model and are estimates. The design is flat, so
flat timing across a hierarchy does not arise.

## Known limits

- Error 6 (a child completing on a live parent whose count is already zero)
  cannot be provoked from the ports, so no bench run reaches it.
- A free-list read that finds bad parity cannot be reached from the ports
  either; it is the only RTL branch that the bench does not cover.
- The child bank's clock enable holds a refill term for the free-handle buffer.
  A probe with that term removed still passed every run, because the pulse
  outputs of the last token operation keep the gate open until the free-list
  read issues. The term is kept, and the freelist run's idle-refill case does
  not tell the two apart.
- Five mutants survive within the bars (run 07): the completion crossbar's room
  compare, one conflict queue's port bit, and three resets of create queue
  registers. The room compare changes only when a lane waits. The create queue
  resets matter only for a core reset while a create is queued, or for the
  second slot of a child create queue, which never fills because a create issues
  in the cycle after it arrives.
- Macro timing, power and IR drop rest on the abstract, typical-only SRAM model.

## Building

You need the installed `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists, with OpenROAD, Verilator, KLayout and
the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link to a folder outside
the checkout before the first run.

The test command is `make test`. It runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan and scan check,
equivalence of the placed netlist with the RTL, and sign-off's early checks on
the placed layout.

| Command | Result |
| --- | --- |
| `make test` | The test command above |
| `make place` | Synthesis, floorplan, grid, scan and placement under `build/flow/` |
| `make all` | Every stage to the routed, filled GDS and the hand-off views |
| `make views` | LEF, Liberty and SPEF at SS and FF, netlist, DEF, GDS and SDC under `build/flow/views/` |
| `make signoff` | `make all`, the whole sign-off run and the project's own scripts |
| `make scan-shift`, `make reset-sim` | Scan shift through every chain, four-state reset simulation |
| `make clock-report`, `make vt-mix` | Clock tree by sink group, Vt mix |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets, the specification the bench is written from
- [doc/plan.rst](doc/plan.rst): units, pipelines, memories, clocks and budgets
- [doc/layout.rst](doc/layout.rst): the layout flow, floorplan, grid, clock tree and results
- [doc/integration.rst](doc/integration.rst): placing, clocking, feeding and timing the block beside its neighbours
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records
