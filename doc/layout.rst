Glarus-RCS layout
=================

The ``rcs`` block is laid out flat in ASAP7, from the synthesized netlist
through detailed placement with scan. The core clock ``clk`` runs at 1,111 ps
and the APB clock ``pclk`` at 10 ns, both timed at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation. The twenty ``fakeregfile_128x64``
macros stand in five columns of four, and the logic fills the bands between
them. This guide tells you how to run the flow, how its sizes are derived and
what it checks. The tools that run each step are listed in the Tools guide,
under Steps.

Running the flow
----------------

Every target runs from the project's root. A stage runs again only when the
content of what it reads changes: its script, the stage before it, the
constraints and the settings it uses. Each stage saves its database under
``build/flow/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make synth``
     - ``build/synth/rcs.v`` and the synthesis reports beside it
   * - ``make floorplan``
     - Outline, macros, halos, pins, taps and tracks (``floorplan.odb``, ``floorplan.def``)
   * - ``make pdn``
     - Power grid (``pdn.odb``)
   * - ``make place``
     - Scan swap, global placement, scan stitch, detailed placement and the placed
       timing report (``detail_place.odb``, ``.def``, ``.v``, ``reports/placed_timing.txt``)
   * - ``make picture``
     - ``build/flow/detail_place.png``
   * - ``make equivalence``
     - Proof that the placed netlist equals the RTL with ``scan_en`` low
   * - ``make early``
     - Sign-off's early checks (constraints and taps) on the placed DEF
   * - ``make flow-check``
     - The floorplan and scan check of the placed layout
   * - ``make flow-check-cases``
     - The same check on bad inputs from ``tests/cases/``, each of which must fail
   * - ``make ci-flow``
     - The flow through global placement and the stitch, then the flow checks

The settings are in ``flow/settings.mk``, grouped by stage. Logs go to
``build/flow/logs/`` and reports to ``build/flow/reports/``. To run a script of
your own in the flow's environment, use ``make tcl SCRIPT=FILE``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Stage
     - Script
     - Work
   * - Synthesis
     - ``tools/synth.tcl``
     - LVT cells at SS, registers kept by name and polarity, the bank clock gates kept
   * - Floorplan
     - ``flow/floorplan.tcl``
     - Outline from the synthesized area, bands, macros, halos, pins, taps, tracks
   * - Power grid
     - ``flow/pdn.tcl``
     - Rails, straps and the SRAM grids
   * - Scan swap
     - ``flow/scan_swap.tcl``
     - Every ``DFFHQNx<n>`` becomes ``SDFHx<n>`` with its enable on ``scan_en``
   * - Global placement
     - ``flow/global_place.tcl``
     - Timing-driven placement, which also buffers ``scan_en``
   * - Scan stitch
     - ``flow/scan_stitch.tcl``
     - Chains by place, scan ports wired in place of the ties
   * - Detailed placement
     - ``flow/detail_place.tcl``
     - Port buffers, electrical repair, legal placement, grid check
   * - Placed timing
     - ``flow/report_placed.tcl``
     - Slack at SS with ideal clocks and the placement wire estimate

Floorplan
---------

Outline
~~~~~~~

The core holds the standard cells, taps and macros at 54% utilization, and the
outline is 1.6 times as tall as wide. With ``A`` the cell, tap and macro area
and ``m`` the 2.16 um margin between die and core, the core width ``w`` solves

.. math::

   w \, (1.6\,w + 1.2\,m) = A / 0.54

and the core height is ``A / (0.54 w)``. The width is rounded to the 0.054 um
site and the height to a pair of 0.27 um rows. The margin of 2.16 um is a
common multiple of the row height, the site and the 0.048 um M4 pitch, so that
macros placed on a 2.16 um grid sit on row edges and their pins on M4 tracks.
The tap area is known only once the taps are placed, so the floorplan is made
twice: the second pass includes the tap area measured in the first.

.. list-table:: Floorplan of the current RTL
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells
     - 6,005.3 um2
   * - Macros (20 x 8.36 x 33.6 um)
     - 5,617.9 um2
   * - Taps (7,068)
     - 206.1 um2
   * - Core
     - 116.208 x 188.460 um
   * - Die
     - 120.528 x 192.780 um (height/width 1.5995)
   * - Utilization
     - 54.01%

Bands
~~~~~

The core is cut into vertical bands, west to east. Each macro column is
12.44 um wide: the macro's 8.36 um, a 1.08 um halo on its back and 3.0 um on
its pin side, where hold buffers and the 210 pin wires need room. The logic
bands share the rest of the width in proportion to the area of their units,
measured from the synthesized netlist. A band whose share comes out under
4.32 um gets 4.32 um as a routing channel. Cells are assigned by the name
patterns in ``flow/settings.mk``. Synthesis keeps each gate's unit in its
name, so every gate counts towards its unit.

.. list-table:: Bands of the current RTL
   :header-rows: 1

   * - Band
     - Contents
     - Area (um2)
     - Width (um)
   * - Port strip
     - ``u_cmp_group_*``
     - 1,881.9
     - 13.89
   * - FIFO column
     - FIFO macros 0 to 3, R0, pins west
     -
     - 12.44
   * - Crossbar strip
     - ``u_cmp_xbar``
     - 1.2
     - 4.32
   * - Child column A
     - Child macros 0 to 3, MY, pins east
     -
     - 12.44
   * - Child channel
     - ``u_child_bank_*``
     - 1,906.2
     - 14.07
   * - Child column B
     - Child macros 4 to 7, R0, pins west
     -
     - 12.44
   * - Center strip
     - ``u_chain_xbar``, ``u_rep_intake``, ``u_apb_regs``, top-level logic
     - 425.9
     - 4.32
   * - Parent column A
     - Parent macros 0 to 3, MY, pins east
     -
     - 12.44
   * - Parent channel
     - ``u_parent_bank_*``, ``u_release_arb``
     - 1,772.9
     - 13.09
   * - Parent column B
     - Parent macros 4 to 7, R0, pins west
     -
     - 12.44
   * - East strip
     - ``u_release_arb/rel_*`` (output and skid registers)
     - 17.2
     - 4.32

Both crossbars are little more than wiring once synthesis has merged their
logic into the banks and groups, so the crossbar strip and the center strip
stay at the channel width.

Macros
~~~~~~

Each column holds four macros, bank 0 (or 4) at the north. Macro row ``r`` is
centered on the ``r``-th quarter of the core height from the north, so that
FIFO macro ``g`` lies beside completion ports ``4g`` to ``4g+3``. The macros are
found by the instance patterns ``u_cmp_group_*/u_fifo/u_macro``,
``u_child_bank_*/u_sram/u_macro`` and ``u_parent_bank_*/u_sram/u_macro`` and
ordered by their bank number. The rows are cut 1.08 um clear of each macro and
a placement blockage covers the same halo.

Pins
~~~~

West and east pins are on M4, north and south pins on M5, each on a track.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``cmp_valid[p]``, ``cmp_token[32p+31:32p]``, ``cmp_credit[p]`` for each port ``p``
     - Sixteen equal spans, port 0 at the north, valid first
   * - North
     - ``rep_valid``, ``rep_data``, ``rep_ready``, ``rep_handles``
     - Over the center strip
   * - East
     - ``rel_valid``, ``rel_data``, ``rel_ready``
     - At mid height, 0.19 um apart
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``pclk``, ``presetn``, ``apb_*``, ``scan_in[23]``, ``scan_out[23]``
     - Under the center strip
   * - South
     - ``scan_in[k]``, ``scan_out[k]`` for the core chains 0 to 22
     - In chain order west to east, on both sides of the center group

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on the rows
     - 0.018
     - 0.54
   * - M5
     - Straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - Straps, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4
   * - M8
     - Straps, one net in each 5.4 um period between the M6 pairs
     - 1.6
     - 10.8
   * - M9
     - Straps and the block's supply pins
     - 1.6
     - 10.8
   * - M5 over each SRAM
     - Macro grid on the M4 supply stripes, joined to M6
     - 0.12
     - 1.92

M7 carries no strap: M8 is joined to the M5 straps by via stacks through M6
and M7 with a cut pitch of 0.078 um, and M8 to M9 with 0.114 um. Signals use
M2 to M7, and M8 and M9 carry only the supplies.

Scan
----

Every flop becomes a scan flop of the same drive after the power grid is built.
``SDFHx<n>`` has only the inverted output, so the chains invert at each stage.
After global placement the flops are stitched by place.

- The ``clk`` flops are sorted west to east and cut into 23 stripes of equal
  count, chains 0 to 22. Each chain runs north up the west half of its stripe
  and back south down the east half, so that both ends lie near its scan ports.
- The ``pclk`` flops form chain 23 in the same way.
- A synchronizer's first stage is followed in its chain by its second stage,
  and no chain ends on a first stage.
- Each ``scan_out`` port takes the place of the tie cell that held it low in
  the RTL. The scan ports get their buffers with the other ports.

Global placement has already buffered ``scan_en``. The stitch adds the port's
own buffer, because port buffering passes over an input held by case analysis.

.. list-table:: Scan of the current RTL
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 21
     - ``clk``
     - 377
   * - 22
     - ``clk``
     - 367
   * - 23
     - ``pclk``
     - 63

The ``scan_en`` tree has 367 buffers in 14 levels, with a fan-out of 64 at
most, to 8,724 scan flops and the 16 clock gates.

Checks
------

``scripts/check_floorplan`` reads ``flow/settings.mk``, the floorplan DEF and
the placed DEF, and holds them to the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Settings
     - Utilization 54, aspect 1.6, signals on M2 to M7, supplies on M8 and M9,
       23 core chains of at most 500 flops, a macro halo
   * - Outline
     - The die is 1.6 times as tall as wide, within 1%
   * - Floorplan utilization
     - Cells, taps and macros fill 54% of the core, within 0.5
   * - Placed
     - Every component of the placed DEF has a place
   * - Macro keep-outs
     - Each macro's halo is blocked and holds no row and no cell
   * - Macro bands
     - Five columns west to east in their orientations, banks north to south
   * - Pins
     - Each pin on its edge and layer, completion ports in order, each FIFO
       macro beside its four ports, releases at mid height
   * - Layers
     - No signal wiring outside M2 to M7, supply straps on M8 and M9, supply pins on M9
   * - Scan chains
     - 24 chains from ``scan_in[k]`` to ``scan_out[k]``, each on one clock, none
       over 500 flops or ending on a synchronizer's first stage, every flop once

``make flow-check-cases`` runs the check on each case in ``tests/cases/``. A
case moves a pin in a copy of the placed DEF or overrides a setting, and names
the checks that must fail. It passes only when the check exits with an error
and every named check has failed.

``make ci-flow`` runs the flow through the scan stitch and then
``flow/ci_checks.tcl``, which fails on a constraint that matches nothing, an
endpoint that neither a clock nor a ``set_max_delay`` bounds, a macro that is
not fixed, lies outside the core, overlaps another or has pins off the M4
tracks, and a supply pin that is not on its net or a grid that is not whole.
Cells are not yet on their rows after global placement, so the grid is judged
alone there, and with the cells after detailed placement.

Results
-------

.. list-table:: Placed layout of the current RTL, SS, ideal clocks
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis
     - 42,389 (8,724 registers)
   * - Placed cells, taps aside
     - 45,263
   * - Placed area, macros included
     - 12,702 um2 (58% of the core)
   * - Setup slack on ``clk``
     - +57.2 ps (TNS 0)
   * - Setup slack on ``pclk``
     - +5,666.7 ps
   * - Crossing and reset bounds (1,111 ps)
     - +495.5 ps
   * - Hold slack
     - +24.4 ps

The worst ``clk`` path runs from the read data of FIFO macro 3
(``u_cmp_group_3/u_fifo/u_macro/rdata_out[63]``) through the token parity
check to ``u_cmp_group_3/lane_q[0]``, in 16 stages. The macro's
clock-to-output alone takes 240 ps with its 10% derate. Clocks are still
ideal, so the macros' clock arrivals after the tree will move this path.
