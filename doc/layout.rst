Glarus-RCS layout
=================

The ``rcs`` block is laid out flat in ASAP7, from the synthesized netlist
through scan, placement, the clock tree and routing to a GDS. The core clock ``clk`` runs at 1,111 ps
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
   * - ``make cts``
     - Clock tree and timing repair (``cts.odb``, ``timing_repair.odb``)
   * - ``make global-route``
     - Global route with repair on the routes (``global_route.odb``)
   * - ``make route``
     - Detailed route, routed repair and fill (``detail_route.odb``, ``eco.odb``,
       ``final.odb``, ``final.def``, ``final.v``)
   * - ``make gds``
     - ``build/flow/final.gds``, with every stage before it
   * - ``make routed-picture``
     - ``build/flow/rcs_routed.png``, 800 pixels wide
   * - ``make all``
     - Every stage from the RTL to the GDS, the hand-off views and the routed picture
   * - ``make clock-report``
     - Insertion delay, skew and hold cell area by sink group at SS and FF
       (``reports/clock_report.txt``)
   * - ``make vt-mix``
     - Share of each threshold voltage in the routed layout
   * - ``make port-window``
     - Port timing of each interface against the neighbours' clock arrivals, in
       both modes at SS and FF (``reports/port_window/``)
   * - ``make report-cases``
     - The clock report, the port window and the Vt mix on bad inputs from
       ``tests/cases/``, each of which must fail
   * - ``make signoff-timing``
     - Sign-off's slack, electrical and clock checks on the routed layout
       (``build/signoff/timing``)
   * - ``make path-budget``
     - The worst setup path of each path class at SS on the routed layout
       (``reports/path_budget.txt``)
   * - ``make signoff``
     - The whole flow, the whole sign-off (``build/signoff/full``), then the
       project's own checks, for releases 1.0, 1.3 and 1.4 (sections The 1 GHz
       grade: release 1.3 and Release 1.4); it fails if any of them fails

The settings are in ``flow/settings.mk``, grouped by stage. Logs go to
``build/flow/logs/`` and reports to ``build/flow/reports/``. To run a script of
your own in the flow's environment, use ``make tcl SCRIPT=FILE``. The layout
steps run on 8 threads (``NUM_CORES``), and so does a sign-off run of its own.
A whole sign-off run takes 40 to 60 minutes, and uses about five cores on the
average, so ``make signoff`` builds the layouts of releases 1.0 and 1.3 side by
side and then runs the sign-offs of releases 1.0, 1.3 and 1.4 side by side, on
four, seven and four jobs. Four at once outgrew the machine's 48 GB. The ECOs
of releases 1.1 and 1.2 keep their targets (sections Functional ECO and Output
hold ECO) but are outside ``make signoff`` and ``make test``, since releases
1.3 and 1.4 need neither. Between layouts,
``make signoff-timing`` is quicker. Never run ``make -n signoff``: make runs
every recipe line that calls make, and those lines start the sign-off runs.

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
   * - Clock tree
     - ``flow/cts.tcl``
     - Buffers on directly driven output ports, root and macro leaf buffers, the tree
   * - Timing repair
     - ``flow/timing_repair.tcl``
     - Port budgets from the tree, limits, setup, then hold, in both modes at SS and FF
   * - Global route
     - ``flow/global_route.tcl``
     - Routes on M2 to M7 without overflow, repair on the routes
   * - Detailed route
     - ``flow/detail_route.tcl``
     - Routes on the tracks, with the router's check
   * - Routed repair
     - ``flow/eco.tcl``
     - Extraction, and repair in place where a scene still misses
   * - Final layout
     - ``flow/final.tcl``, ``flow/gds.py``
     - Fill, last checks, DEF, database, netlist, GDS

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
twice: the second pass includes the tap area measured in the first. Since RTL
freeze the settings hold the outline that this gave (``CORE_WIDTH`` and
``CORE_HEIGHT``), and the floorplan takes it from there.

.. list-table:: Floorplan at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells
     - 6,517.1 um2
   * - Macros (20 x 8.36 x 33.6 um)
     - 5,617.9 um2
   * - Taps (7,132)
     - 208.0 um2
   * - Core
     - 118.692 x 192.780 um
   * - Die
     - 123.012 x 197.100 um (height/width 1.602)
   * - Utilization
     - 53.94%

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

.. list-table:: Bands at RTL freeze
   :header-rows: 1

   * - Band
     - Contents
     - Area (um2)
     - Width (um)
   * - Port strip
     - ``u_cmp_group_*``
     - 1,880.2
     - 13.48
   * - FIFO column
     - FIFO macros 0 to 3, R0, pins west
     -
     - 12.44
   * - Crossbar strip
     - ``u_cmp_xbar``
     - 1.3
     - 4.32
   * - Child column A
     - Child macros 0 to 3, MY, pins east
     -
     - 12.44
   * - Child channel
     - ``u_child_bank_*``
     - 2,234.1
     - 16.02
   * - Child column B
     - Child macros 4 to 7, R0, pins west
     -
     - 12.44
   * - Center strip
     - ``u_chain_xbar``, ``u_rep_intake``, ``u_apb_regs``, top-level logic
     - 426.6
     - 4.32
   * - Parent column A
     - Parent macros 0 to 3, MY, pins east
     -
     - 12.44
   * - Parent channel
     - ``u_parent_bank_*``, ``u_release_arb``
     - 1,957.8
     - 14.04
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

A macro's pins need the M5 tracks above them to leave the pin edge. The core's
M5 straps come in VDD and VSS pairs 0.312 um wide every 5.4 um, cut around the
macros, and a pair that lines up with a pin column takes those tracks above and
below the macro. The floorplan therefore moves each macro toward its pin side,
one 0.054 um site at a time, until its pin column lies at least one site from
every pair. Only the FIFO column moves (0.108 um west), and its pin halo keeps
2.88 um. Run 03 in ``runs/`` shows the route without this rule.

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
     - 1.9
     - 10.8
   * - M9
     - Straps and the block's supply pins
     - 1.9
     - 10.8
   * - M5 over each SRAM
     - Macro grid on the M4 supply stripes, joined to M6 and to M8
     - 0.12
     - 0.96

M7 carries no strap: M8 is joined to the M5 straps, in the core and over the
SRAMs, by via stacks through M6 and M7 with a cut pitch of 0.078 um, and M8 to
M9 with 0.114 um. A stack has at most eight rows of cuts, so that its M6 pad is
0.6 um tall, under the deck's 0.64 um for M6 across its direction, and its V6
and V7 cuts line up, which gives every V7 cut its M7 enclosure. Signals use M2
to M7, and M8 and M9 carry only the supplies.

Supply feed and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The block is fed from above by a flip-chip bump array with 43.2 um between
bumps of one rail, four M8 and M9 periods. VDD bumps stand in rows at
y = 10.8, 54.0, 97.2, 140.4 and 183.6 um, centered at x = 15.71, 58.91 and
102.11 um. VSS rows lie half a pitch north and 5.4 um east of them. Each bump
is a 16 um pad centered over a strap of the other net, so that it lands on the
two M9 straps of its own net 5.4 um to either side. Sign-off feeds each net at
five points 4 um apart along each of those straps (``[power]`` in
``signoff/rcs.toml``).

The drop limit is 2.5% of the supply on each rail, with 3 mW in each macro.
Sign-off's workload power is 176 mW over 0.024 mm2, about 7 W/mm2, so the drop
is set by the spreading of each bump's current over M9 and M8 and by the
current that the macro model draws at one point of its M4 stripes. The M5
pitch over the SRAMs (0.96 um), the stacks from that grid to M8 and the 1.9 um
top straps answer those three in turn.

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
  the RTL, through an AND gate with ``scan_en``. The gate keeps the port low in
  functional use, as the interface document states, where the chain's last
  register would otherwise show functional data or, for an unreset register,
  an unknown value after reset. The clock tree stage buffers these ports.

Global placement has already buffered ``scan_en``. The stitch adds the port's
own buffer, because port buffering passes over an input held by case analysis.

.. list-table:: Scan at RTL freeze
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 21
     - ``clk``
     - 408
   * - 22
     - ``clk``
     - 389
   * - 23
     - ``pclk``
     - 63

The ``scan_en`` tree has 399 buffers in 12 levels, with a fan-out of 65 at
most, to 9,428 scan flops and the 16 clock gates.

Clock tree
----------

The ``clk`` tree is built from the layout of its sinks. It reaches 8,293
flops, the 16 bank clock gates and the 40 clock pins of the twenty macros.
The gates split the flops into a free part and sixteen gated branches.

.. list-table:: Sinks of ``clk``
   :header-rows: 1

   * - Sinks
     - Count
     - Where
   * - Flops behind the child bank gates
     - 8 x 349
     - Child channel, beside each bank's macro pins
   * - Flops behind the parent bank gates
     - 8 x 264
     - Parent channel
   * - Free flops
     - 3,389
     - Port strip (2,900), center strip (APB, intake, chain crossbar), east strip
   * - Macro clock pins (``rclk``, ``wclk``), 25 fF each
     - 40
     - Top of each macro's pin edge

Structure
~~~~~~~~~

The root buffer (``BUFx16f``) stands at mid height in the center strip, half
way between child column B and parent column A, so that it is about as far from
the port strip as from the east strip and as far from the north end as from the
south end. The ``clk`` pin lies under the strip at the south edge, and the
builder puts one repeater on the 96 um from the pin to the root.

After the tree is built, delay buffers (``BUFx4f``, about 14 ps each at SS) are
added at the ``clk`` and ``pclk`` pins, one at a time, while the latest sink of
that clock, as the placement estimates it at SS, stays within its figure in
``CLOCK_LATEST_TARGET``. The figures stand for 350 ps, the insertion that the
neighbours build to, less 5 ps of margin, plus what the estimate runs over the
routed tree: 20 ps for ``clk``, whose long wires it overrates, and none for
``pclk``. In run 08 ``clk`` took two buffers and ``pclk`` thirteen. The plan,
section Neighbour clock arrivals, gives the reason.

Each macro gets a leaf buffer of its own (``BUFx4f``) in its pin halo, level
with its clock pins, that drives both ``rclk`` and ``wclk``.
Both the root and the macro buffers are placed before the tree, kept
(``set_dont_touch``) and their nets are left out of the builder
(``set_cts_config -skip_nets``). The builder then sees each macro as a single
sink whose delay includes the buffer and its 50 fF load, and balances it with
the flops.

The builder runs once, from the clock port, with LVT buffers from ``BUFx4f``
to ``BUFx16f``. It balances each gated branch (gate, then a subtree of its
own) against the free flops and the macro buffers. The clock gates themselves
are reached about 125 ps before the flops, which is the delay of the gate and
its subtree.

Clock wires are estimated with the resistance and capacitance of M5
(``set_wire_rc -clock -layer M5``), 19 ohm/um against the platform's 51 for an
average clock wire, and are routed on M5 to M7.

Budgets
~~~~~~~

The insertion delay is held to 350 ps and the skew to 80 ps at SS, over every
flop and macro clock pin. Both count the late arrival from the ``clk`` port,
with the 5% derate. The builder is given a skew limit of 40 ps, half the
target. The other half covers the derate between a late and an early arrival
over the unshared part of a path (up to 10% of about 300 ps, or 30 ps) and the
difference between the estimated and the routed clock wires. The builder
reports what it keeps back for legalizing and routing (about 42 ps) within its
limit.

After the tree, the SDC is read again with ``clock_tree_built`` set, so that
every port delay counts from the register nearest the mean clock arrival.

Timing repair
-------------

Every stage from the tree on times four scenes: the functional and the shift
mode, each at SS and FF. The cells are read at both corners in LVT and SLVT,
and the macro's typical Liberty at both, with twice the cells' derate from the
SDC.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - Setup margin
     - 10 ps at the tree and at global route, 0 on the routed layout
   * - Hold margin
     - 10 ps at the tree and at global route, 5 ps on the routed layout
   * - Slew and capacitance margin
     - 10% of the Liberty limits (320 ps at SS)
   * - Cells kept LVT
     - Flops, clock gates, latches, clock buffers and delay cells
   * - Delay cells for hold
     - ``HB1xp67`` to ``HB4xp67``, freed for hold repair alone

Setup repair may use SLVT cells, which must stay under 28% of all cells. The
delay cells are barred from every repair but hold repair, so that none serves
as a plain buffer and the hold area stays a count of delay cells and the
buffers named by hold repair.

Hold at FF is set by the macros and the scan paths. A macro input needs 50 ps
of hold at every corner, and 10 ps of uncertainty, against a launch of about
30 ps from a flop at FF, so many of the 2,880 macro inputs take a delay cell.
In shift mode each scan input is fed straight from the previous flop, and about
1,550 of them take one too.

``flow/eco.tcl`` extracts the routed layout and times it again. Where a scene
misses setup or hold, or a slew or capacitance limit is broken, it repairs the
layout in place, routes the changed nets and extracts again.

Routing
-------

Signals are routed on M2 to M7 and the clock on M5 to M7, where its wires were
estimated. M8 and M9 carry only the supplies. The global router keeps a quarter
of each layer's tracks free (``ROUTING_ADJUSTMENT``) and must end with no
overflow, or the stage stops, so detailed routing never starts on an
overflowing route. Timing is repaired once more on the global routes, and the
changed nets are routed again before the stage ends.

Before global routing, an M5 obstruction covers the pin column of each macro
whose pins face west (the FIFO, child B and parent B columns), 0.1 um to each
side of the pin edge. A pin that the router reaches from an M5 track above gets
an M4 patch that runs into the macro's own M4 supply stripe, 24 nm beyond the
pin. Along a column where the router chose that access it left 611 spacing
faults (run 08), while the mirrored macros, whose pin column lies under an M5
strap of their grid, routed clean. With the obstruction every pin is reached on
M4 from the halo. The final stage removes the obstructions, which serve the
router alone.

The detailed router runs with a time limit of an hour and leaves its markers in
``build/flow/reports/route_drc.rpt``. The stage fails if any marker is left,
and so do the routed repair and the final check. Read the report's places
first, because a count that no longer falls points to fixed shapes (straps,
pins, obstructions) rather than to crowding.

Fill and views
~~~~~~~~~~~~~~

After the routed repair, ``flow/final.tcl`` fills every gap in the rows with
``FILLER`` cells of the row's threshold voltage, checks the placement and the
routes once more, and writes ``final.odb``, ``final.def`` and ``final.v``.
``flow/gds.py`` reads the DEF with the platform's layer map, replaces every
cell's LEF view with its layout from the LVT and SLVT cell libraries, and
writes ``final.gds``. The platform ships no layout of ``fakeregfile_128x64``,
so its cell stays empty, and the script fails on any other cell without a
layout. With ``GDS_PIN_METAL=1`` it maps each layer's pin purpose to the
drawing layer as well, so that every pin's shape is drawn as metal, which the
pins of the 25 unread inputs otherwise lack. ``flow/picture.tcl`` and ``flow/palette.py`` draw
``build/flow/rcs_routed.png``, 800 pixels wide in 256 colors.

``make views`` runs ``flow/views.tcl`` once for each mode at each corner, each
in a session with only that corner's libraries, since a session with both would
give the fast model the slow clock-to-output. The functional session extracts
the routed wires, writes the SPEF, and each session reads it back, since the
timer sees extracted wires only through a SPEF. Each writes the mode's timing
model from its constraints without their port drivers, and
``flow/model_corrections.py`` then puts the derates into the output and clock
tree arcs, which the writer leaves out, and adds 12 ps to every input setup
check (run 12). The writer times input setup without the arcs that start at
another output of a cell, the full adder's CON to SN. With
``MODEL_SETUP_ARCS=1`` each session times the inputs behind such arcs with and
without them, and the corrections add the difference by data slew in place of
the margin (run 14). At the slow corner the functional session also writes the
abstract LEF and replaces its obstructions by a cover of M1 to M7, open two
track pitches round each pin, and the M8 supply straps. The target then copies
the routed database, DEF, netlist and GDS beside them, and ``make view-sdc``
writes the constraints of both modes (``flow/view_sdc.tcl``). It reads the
routed netlist at SS and FF with its SPEFs and the flow's constraints, as the
layout does once the tree stands, and writes them again with each budget's
clock and reference pin in place of the sign-off helper's call, and the clocks
propagated. A second session reads the result without the helper and fails
unless every port's setup and hold slack equals the first's. The integration notes list the views and the checks that read them back
(``make view-timing``, ``make abstract-check``, ``make gds-abstract-check`` and
``make view-cases``).

Functional ECO: ERR_FIRST
-------------------------

Release 1.1 adds ERR_FIRST as an ECO on the routed layout of release 1.0. The
frozen RTL, scripts and settings still build release 1.0, and the ECO starts
from its ``final.odb``. Its targets write under ``build/eco/err_first/``. Its
patches give the RTL of every later release, but its layout stage and sign-off
are outside ``make signoff`` (section Running the flow).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make eco-source``
     - A copy of ``rtl/`` and ``tb/`` with the patches of ``eco/err_first/`` applied (``src/``)
   * - ``make eco-synth``
     - The patched RTL synthesized with the release's script and settings (``synth/rcs.v``)
   * - ``make eco-route``
     - The ECO stage on release 1.0's routed database, then the release's final stage
       (``flow/eco.odb``, ``flow/final.odb``, ``.def``, ``.v``)
   * - ``make eco-gds``, ``make eco-views``, ``make eco-picture``
     - GDS, hand-off views and picture of the ECO layout, as for the release
   * - ``make eco-bench``
     - Sign-off's design and bench checks on the patched RTL and testbench
   * - ``make eco-signoff``
     - The ECO's sign-off (``signoff/rcs_err_first.toml``), then the project's own checks
       on its layout

Synthesis gives new gate and net names to the whole design after any change,
so the ECO does not compare netlists gate by gate. ``flow/eco_cones.py`` takes
the registers that the patched netlist adds, and the registers listed in
``eco/err_first/changed.txt`` whose next state the patch changes (16 read data
bits and the refused flag). It copies each one's fan-in cone from the patched
netlist down to registers, macros and ports, whose names both netlists share,
and leaves out buffers, which repair adds back where the loads need them. It
writes the cells, nets and connections as Tcl lists, and ``flow/functional_eco.tcl``
applies them:

#. The fill is removed and every cell of the start is recorded with its place.
#. The new registers (as scan flops) and gates are created and connected. The
   17 changed registers move onto their new cones, and the gates that then
   drive nothing are removed, back through their inputs.
#. Each new cell is placed at the weighted mean of the pins it connects, over
   twelve rounds, a new register also drawn to its unit's registers. Detailed
   placement then legalizes the new cells with every start cell locked.
#. Each new register takes the clock leaf net of its unit whose buffer is
   nearest, where every new sink already on a leaf counts as 10 um more. The
   tree's cells stay. Taking the nearest register's leaf instead left late
   leaves and put ``clk`` at 360.2 ps at SS.
#. Each unit's new registers are stitched as one run, nearest first, ahead of
   the nearest chain register of that unit on ``clk``, and the chain report is
   written again.
#. Repair for slew, capacitance, setup and hold runs with every start cell
   marked dont-touch, so that it only adds buffers and sizes new cells. No
   start cell may move, or the stage stops.
#. The wires of every net whose pins changed are removed, and the incremental
   global route and the detailed route wire them again with the M5 pin column
   obstructions of the release. The result is extracted and timed.

The release's final stage then fills the rows and writes the layout. Sign-off's
``frozen`` check compares it with release 1.0's ``final.def``: ports, pins, pin
order, outline, placement and clock tree. Its exceptions are the 200 new
registers, which the clock tree gains as sinks, and the 133 gates of the old
read data cones that the ECO removed, each named in the configuration.

Output hold ECO: release 1.2
----------------------------

Release 1.2 holds every output at a neighbour register clocked at the 350 ps
cap, with the hold budgets that the plan derives (Port hold). It starts from
release 1.1's ``final.odb``, and its targets write under
``build/eco/port_hold/``: ``make hold-route``, ``hold-gds``, ``hold-views``,
``hold-picture`` and ``hold-signoff``, which runs ``signoff/rcs_port_hold.toml``
and the project's checks on the layout. The constraints of both modes are in
``eco/port_hold/``, and the make calls of the ECO take them in place of the
release's. The ECO is outside ``make signoff`` (section Running the flow).

``flow/port_hold_eco.tcl`` times the routed start on its extracted wires with
release 1.2's constraints, both modes at SS and FF, and then works output by
output:

#. The fill is removed and every cell of the start is recorded with its place.
#. Each output must be driven by its own port buffer, which drives nothing
   else, or the stage stops.
#. While the output's worst hold slack, over both corners of its mode, is under
   ``PORT_HOLD_MARGIN`` (5 ps), an HB4xp67 is put on the buffer's input net in
   front of the buffer, at the buffer's place, and the output is timed again.
   An output that needs more than ``PORT_HOLD_CELLS_MAX`` (4) cells stops the
   stage.
#. Detailed placement legalizes the delay cells with every start cell locked,
   and the stage stops if any start cell moved.
#. The wires of the changed nets are removed and routed again, as in the
   functional ECO, and the result is extracted and timed by output group.

The buffer stays each output's driver, so the block's output drive and the
sign-off's port buffer check are as in release 1.1. The delay cells hold no
clock pin, and the tree and its sinks are untouched. The GDS of release 1.2 is
written with ``GDS_PIN_METAL=1``, which draws every pin's shape as metal, and
its timing models with ``MODEL_SETUP_ARCS=1`` in place of the 12 ps input setup
margin (section Fill and views).

The 1 GHz grade: release 1.3
----------------------------

Release 1.3 is a new layout of release 1.2's RTL with ``clk`` at 1,000 ps
(the plan, The 1 GHz grade) and one change in the child bank's issue order.
Every target of the table above runs for it as ``make grade-TARGET``, as in
``make grade-place``, ``make grade-all`` or ``make grade-signoff``, with its
stages under ``build/grade/1ghz/flow/``. ``make grade-source`` copies the
patched RTL of release 1.1 (``build/eco/err_first/src/rtl/``) to
``build/grade/1ghz/src/`` and applies ``grade/1ghz/rtl.patch``, which lets a
free-list read go ahead of token operations. The call takes that RTL, the
grade's settings in ``grade/1ghz/settings.mk`` on top of
``flow/settings.mk``, and its constraints, design description and sign-off
configuration (``signoff/rcs_1ghz.toml``). Beside the constraints these
settings differ from release 1.0's:

- ``FLOORPLAN_BANDS`` names release 1.0's band report, and the floorplan takes
  each band's width from it in place of sharing the room by the grade's own
  cell area. The grade's macros, halos, pins and pin order are then release
  1.0's, and so those of releases 1.1 and 1.2, which sign-off's ``[frozen]``
  table holds against release 1.0's routed DEF.
- ``NUM_CORES`` is 7, so that the grade runs beside release 1.0 on a machine
  of 15 cores in ``make signoff`` and ``make test``. The grade always runs on 7
  threads, so that its runs repeat.
- ``KEEP_PORT_DRIVERS`` is 1: the clock tree stage keeps every port's net and
  each input's buffer, so that hold repair puts its delay cells in front of an
  output's port buffer and never turns a port buffer into a delay cell.
- ``CLOCK_LATEST_TARGET`` gives ``clk`` 357 ps in place of 365 ps. The grade's
  routed tree came out 12 ps under the placement estimate of its latest sink,
  not 20 ps, so that three delay buffers put the latest sink at 350.8 ps, over
  the cap. With two it is 332.9 ps (run 16).

The flow and its scripts are release 1.0's. Hold repair from the clock tree on
holds the outputs to the grade's budgets of 80 ps on ``clk`` and 65 ps on
``pclk``, with the rest of hold, so the grade needs no output hold ECO. Its GDS
draws the pin shapes as metal and its timing models correct input setup by
the left-out arcs, as in release 1.2 (section Fill and views).

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with constraints at 900 MHz, the
release to integrate at that clock (the plan, Release 1.4). It has no stage of
its own. ``make at900-layout`` builds the grade's GDS and copies the grade's
``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and ``eco.spef`` to
``build/grade/1ghz_at_900mhz/flow/`` where they differ. Every target of the
table above that reads a routed layout then runs for it as ``make
at900-TARGET``, as in ``make at900-views`` or ``make at900-port-window``, with
the grade's settings and the constraints of ``grade/1ghz_at_900mhz/``, which
``grade/1ghz_at_900mhz/settings.mk`` names. ``make at900-signoff`` writes the
views, runs ``signoff/rcs_1ghz_at_900mhz.toml`` on the grade's synthesized
netlist, DEF and GDS, and then the project's checks that read constraints or
views: clock report, port window, Vt mix, slice harness, abstract and GDS
checks and path budget. The scan, reset and floorplan checks read only the
netlist and the placed layout, which are release 1.3's; they run in release
1.3's checks and not again for release 1.4.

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

Three checks of the routed layout measure what sign-off does not.
``scripts/clock_report.tcl`` reads ``final.def``, extracts its wires and times
it at SS and FF. It sorts the sinks into groups: the free flops of each unit,
the flops behind each bank's clock gate, the 40 macro clock pins and the
``pclk`` flops. For
each group it gives the latest arrival (the insertion delay) and the spread of
arrivals (the skew) at both corners, and the area of the hold cells that feed
the group's inputs, through any further buffers. Hold cells are the delay cells
and the buffers that hold repair names. The report fails when an insertion
delay of either clock at SS is over 350 ps, the skew of either clock at SS is
over 80 ps, the hold cells reach
10% of the cell area, or a sink has no clock arrival. ``scripts/vt_mix`` counts
the cells of each threshold voltage in ``final.def``, taps and fill aside, and
fails when SLVT cells are over 28% of them or a flop, clock gate or clock
buffer is not LVT.

``scripts/port_window.tcl`` (``make port-window``) times the ports of the routed
layout against the neighbours' clocks, in one session for each mode and corner
with only that corner's libraries. It reads the mode's constraints with every
port delay moved onto an outside clock of the same period and uncertainty,
whose latency stands for the neighbour's clock arrival at its port registers.
For each interface (``cmp_``, ``rep_``, ``rel_`` and ``apb_`` in ``func``,
``scan_`` on each clock in ``shift``) it gives the worst input and output setup
and hold slack with the outside clock at this block's earliest register
arrival, at its mean arrival and at the neighbour's (``NEIGHBOUR_ARRIVAL_SLOW``,
350 ps, and ``NEIGHBOUR_ARRIVAL_FAST``, 205 ps). Slack moves one for one with
the outside arrival, so it also prints the window of arrivals that each
interface tolerates. It fails on any negative slack. The reports are in
``build/flow/reports/port_window/``.

``make report-cases`` runs the three on the bad inputs in
``tests/cases/clock_report``, ``tests/cases/port_window`` and
``tests/cases/vt_mix``. The clock case puts six more buffers ahead of one
macro's clock pins. The port window cases put the neighbour at 240 ps at FF and
at 460 ps at SS, beyond every core interface's window. The Vt case is a small
DEF with half its cells SLVT, a scan flop and a clock buffer among them. Each
must fail on the checks that it names.

Results
-------

.. list-table:: First placed layout (conflict depth 4), SS, ideal clocks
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

The routed layout of run 08 (``runs/08-closure.rst``), release 1.0, gave the
figures below. Timing, drop and power are sign-off's, from its own extraction;
the clock groups, the port windows and the Vt mix come from
``make clock-report``, ``make port-window`` and ``make vt-mix``. Figures on
paths through the SRAMs, the macros' power and the drop rest on the macro's
typical-only Liberty and are estimates.

.. list-table:: Routed layout, run 08
   :header-rows: 1

   * - Quantity
     - Value
   * - Setup WNS, functional mode, SS / TT / FF
     - +120.3 ps / +235.1 ps / +298.8 ps (TNS 0)
   * - Hold WNS, functional mode, FF / TT / SS
     - +9.4 ps / +17.4 ps / +29.6 ps
   * - Setup at SS and hold at FF, shift mode
     - +469.9 ps / +9.5 ps
   * - Global route overflow
     - 0
   * - Router markers, DRC deck markers beyond a stock block's
     - 0, 0
   * - Static drop, VDD / VSS
     - 1.71% (12.0 mV) / 1.35% (9.5 mV)
   * - Power of the workload at TT
     - 175.2 mW, 159.6 mW of it in the macros
   * - Cell area, macros, taps and fill aside
     - 7,105 um2
   * - Signal wire
     - 298 mm, on M2 to M7
   * - SLVT cells
     - 503 of 48,826 (1.0%)
   * - Hold cells
     - 256 um2 (3.6% of cell area)

.. list-table:: Clock ``clk`` by sink group, run 08, late arrival from the port
   :header-rows: 1

   * - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Hold cells (um2)
   * - Free flops of the four completion groups
     - 328.8 to 330.4
     - 8.5
     - 194.8
     - 6.0
     - 31.5
   * - Flops behind the 8 child bank gates
     - 328.9 to 340.8
     - 10.5
     - 197.9
     - 10.0
     - 32.7
   * - Flops behind the 8 parent bank gates
     - 328.2 to 337.9
     - 5.5
     - 198.8
     - 4.2
     - 20.0
   * - Other free flops (APB, intake, crossbars, release, resets)
     - 324.8 to 333.9
     - 12.4
     - 194.4
     - 7.0
     - 18.5
   * - SRAM clock pins (40)
     - 341.6
     - 6.3
     - 192.9
     - 6.4
     - 86.3
   * - All 8,333 ``clk`` sinks
     - 341.6
     - 20.2
     - 198.8
     - 13.5
     - 255.2
   * - ``pclk`` flops (63)
     - 330.9
     - 1.1
     - 184.1
     - 1.0
     - 0.6

Group rows give the range of their units' insertion delays and the largest
skew within one unit. Of the hold cells, 86.3 um2 feed SRAM inputs, 83.8 um2
scan inputs, 19.2 um2 flop data inputs and 66.5 um2 gates ahead of flops or
macros. Sign-off measures the tree from the mean arrival of the registers:
306.7 ps at SS, at most 4.3 ps between a port register and the mean, and
28.8 ps of clock slew at TT.
