Glarus-RCS integration notes
============================

``rcs`` is a hard block of 123.012 by 197.100 um, taller than it is wide, with
its completion ports on the west edge, replication on the north edge, buffer
release on the east edge, and clocks, resets, APB and scan on the south edge.
This note tells you what the slice top needs to place it, feed it, clock it and
time it without retiming any port. The ports, formats and protocols are in the
interface document. Figures are from run 08, release 1.0. Figures on paths
through the SRAMs, the macros' power and the IR drop rest on the macro's
abstract, typical-only model and are estimates.

Release 1.1
-----------

Release 1.1 is release 1.0 with the ERR_FIRST register at 0x024, added as an
ECO on release 1.0's routed layout. For the slice top it changes the following:

- Software can read ERR_FIRST (see the interface, First error). In release 1.0
  a read of 0x024 ends with ``apb_pslverr``.
- The block's views are those of the ECO layout, which ``make eco-views``
  writes into ``build/eco/err_first/flow/views/``: the same files as below,
  with new timing models, SPEF, netlist, DEF and GDS. Read the release 1.1
  timing models in place of release 1.0's.

It changes none of the following: ports, pin shapes and places, pin order,
outline, macro places, supply pins and grid, port budgets and the window of
neighbour clock arrivals that each interface tolerates at SS and FF. The
abstract LEF is unchanged but for the ECO's cells, which it does not show.
The scan chains keep their ports, and 11 of them grow, to at most 409
registers.

The ECO adds 200 sinks to the clock tree. At SS the latest ``clk`` sink moves
from 341.6 to 345.0 ps and the mean register arrival from 305.7 to 309.7 ps, and
at FF the mean from 178.5 to 181.3 ps. The windows of neighbour arrivals in
the tables below move by 4.8 ps at most (the lower end for ``rel_`` at SS, now
228.0 ps), and the narrowest, the APB outputs at FF, still ends at 207.0 ps.
Figures of release 1.1 are from runs 10 and 11.

Release 1.1.1
-------------

Release 1.1.1 re-issues release 1.1's views, with nothing else changed. Its
timing models carry the derates in the output and clock tree arcs and a margin
of 12 ps on input setup checks, and there are models of scan shift too. Its
abstract covers M1 to M7 but for the pins' access. Read the release 1.1.1 views
in place of release 1.1's. The sections below describe them and the checks that
read them back (run 12).

Release 1.2
-----------

Release 1.2 holds every output at a neighbour register clocked at the 350 ps
insertion cap, 205 ps at FF, with that register's own hold time counted, so
that you need neither earlier neighbour clocks nor hold delay at the top. It
is an ECO on release 1.1's routed layout: 164 HB4xp67 delay cells stand in
front of the port buffers of 127 of the 128 outputs, one or two each, within
4.9 um of the buffer. ``rep_ready`` needed none. No cell of release 1.1 moved, and the clock tree, its sinks, the
pins and the outline are release 1.1's. ``make hold-views`` writes its views
into ``build/eco/port_hold/flow/views/``.

For the slice top it changes the following:

- The block's constraints give each output a hold budget of 66 ps on ``clk``
  and 65 ps on ``pclk`` past the mean register arrival, in place of zero (the
  plan, Port hold). Output setup, input budgets and all else are release 1.1's.
- Each output switches later than in release 1.1, by 30 to 50 ps at FF and
  70 to 100 ps at SS. Output setup slack in the harness falls by up to 83 ps
  at SS and stays over 680 ps.
- Every output's window of neighbour arrivals now holds the cap with 26 to
  50 ps to spare at FF (table below). Inputs are unchanged.
- The timing models correct input setup at its cause, the full adder arcs that
  the model writer leaves out (Tools, Hand-off views), in place of the 12 ps margin of
  release 1.1.1.
- The GDS draws every pin's shape as metal, the 25 unread inputs' too.

.. list-table:: Window of neighbour arrivals each group tolerates in the harness, flat block, in ps (run 14)
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Ports
     - Clock
     - SS, at 350
     - FF, at 205
     - Output hold at FF
   * - ``cmp_``
     - ``clk``
     - 156.3 to 444.0
     - 113.8 to 244.7
     - 39.7
   * - ``rep_``
     - ``clk``
     - 140.0 to 445.6
     - 106.7 to 249.1
     - 44.1
   * - ``rel_``
     - ``clk``
     - 137.6 to 458.7
     - 104.6 to 254.2
     - 49.2
   * - ``apb_``
     - ``pclk``
     - 161.8 to 425.8
     - 109.0 to 231.1
     - 26.1
   * - ``scan_`` in shift
     - ``clk``
     - 158.2 to 436.8
     - 111.8 to 243.0
     - 38.0
   * - ``scan_`` in shift
     - ``pclk``
     - 145.5 to 452.1
     - 100.5 to 243.6
     - 38.6

Each window's lower end is set by input hold and its upper end by output hold.
The model gives the same windows within 2.5 ps.

Release 1.3
-----------

Release 1.3 is the 1 GHz grade of release 1.2: the same ports, pin shapes and
places, pin order and outline, with ``clk`` at 1,000 ps. It takes release 1.2's
place in the slice. Its function is release 1.2's but for the order in which a
child bank issues its work: a free-list read goes ahead of token operations, so
that ``rep_ready`` stays high under full load (the interface, Replication
requests). Its layout is new from synthesis on, so its
cells, clock tree, macro clock leaves and grid connections differ from release
1.2's; the macros stand where they stand in every release. ``make grade-views``
writes its views into ``build/grade/1ghz/flow/views/``, the same files as
below. For the slice top it changes the following:

- ``clk`` runs at 1,000 ps at SS. ``pclk``, APB and scan are unchanged.
- The core ports keep their share of the period, so their outside budgets
  shrink: ``cmp_`` 500 ps (was 555), ``rep_`` 400 ps (445) and ``rel_`` 450 ps
  (500), in and out. APB and scan keep 4 ns. Keep these budgets at the top.
- Output hold budgets are 80 ps on ``clk`` and 65 ps on ``pclk`` past the mean
  register arrival (the plan, The 1 GHz grade), in place of release 1.2's 66
  and 65 ps, since the grade's tree arrives earlier on average.
- Crossings and the asynchronous inputs are bounded by 1,000 ps.
- Each macro is taken at 3.34 mW for the IR drop, the specification's 3 mW at
  900 MHz scaled to 1 GHz.

Its clock tree is its own. The mean register arrival of ``clk`` at SS is
296.2 ps, 13.5 ps earlier than release 1.2's, its latest sink 332.9 ps and its
skew 25.4 ps; at FF the mean is 172.8 ps. ``pclk``'s mean is 323.1 ps at SS,
14 ps later than release 1.2's, and its latest sink 346.0 ps (views'
constraints, port window and clock report, run 16).

.. list-table:: Port budgets of release 1.3
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Output hold budget
   * - ``cmp_*`` in and out
     - 500 ps
     - 80 ps
   * - ``rep_*`` in and out
     - 400 ps
     - 80 ps
   * - ``rel_valid``, ``rel_data``, ``rel_ready``
     - 450 ps
     - 80 ps
   * - ``apb_*`` on ``pclk``
     - 4 ns
     - 65 ps
   * - ``scan_*`` in shift, at 10 ns
     - 4 ns
     - 80 ps on ``clk``, 65 ps on ``pclk`` (chain 23)

.. list-table:: Window of neighbour arrivals each group of release 1.3 tolerates in the harness, flat block, in ps (run 16)
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Ports
     - Clock
     - SS, at 350
     - FF, at 205
     - Output hold at FF
   * - ``cmp_``
     - ``clk``
     - 141.3 to 459.3
     - 105.4 to 257.7
     - 52.7
   * - ``rep_``
     - ``clk``
     - 119.8 to 468.1
     - 93.0 to 259.6
     - 54.5
   * - ``rel_``
     - ``clk``
     - 137.4 to 483.1
     - 98.7 to 268.9
     - 63.9
   * - ``apb_``
     - ``pclk``
     - 175.4 to 496.7
     - 116.4 to 271.9
     - 66.8
   * - ``scan_`` in shift
     - ``clk``
     - 133.9 to 483.1
     - 100.6 to 265.8
     - 60.8
   * - ``scan_`` in shift
     - ``pclk``
     - 161.3 to 515.8
     - 109.5 to 278.1
     - 73.1

Each window's lower end is set by input hold and its upper end by output hold.
The model gives the same windows within 3 ps, but for the setup of
``scan_in[11]`` and ``scan_in[19]`` in shift mode, which the model reads
7.9 ps kinder than the flat block at SS and up to 4.0 ps at FF; they have
9.6 ns of slack, and the cause is not found (README, Known limits). ``make
grade-port-window``, which takes the neighbour's setup and hold times from its
Liberty at the block's own slews, gives these windows at FF: ``cmp_`` 147.4 to
258.3 ps, ``rep_`` 134.8 to 262.3 ps, ``rel_`` 140.5 to 270.1 ps and ``apb_``
158.5 to 275.7 ps.

The workload's power at 1 GHz is 195.0 mW by sign-off, against release 1.2's
175.5 mW at 900 MHz (runs 16 and 14, typical corner):

.. list-table:: Power on the workload, typical corner, in mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.2, 900 MHz
     - Release 1.3, 1 GHz
     - Ratio
   * - Macros, Liberty on the workload and the specification's share
     - 159.6 (4.98 + 3.00 each)
     - 177.2 (5.52 + 3.34 each)
     - 1.11
   * - Cells, internal, switching and leakage
     - 15.9
     - 17.7
     - 1.11
   * - of which leakage
     - 2.64
     - 2.65
     - 1.00
   * - of which the clock network
     - 3.90
     - 4.61
     - 1.18
   * - Total
     - 175.5
     - 195.0
     - 1.11

Dynamic power scales with the clock, and leakage stays, since the grade's
cells are about as many and as LVT as release 1.2's (2.6% SLVT). The static IR drop
is 1.91% on VDD with 3.34 mW a macro, against 1.72% for release 1.2 and the
specification's 2.5%.

Neighbour clock transition
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 on, each output's hold budget counts the neighbour register's
own hold time as the worst entry of DFFHQNx1's table for data transitions up to
80 ps and clock transitions up to 40 ps: 23.0 ps at SS and 14.3 ps at FF. The
budgets, and the windows in this note, therefore rest on a neighbour whose
leaf buffers switch its port registers' clock within 40 ps. A slower leaf needs
more hold time at the neighbour, which comes out of the output hold slack:

.. list-table:: Neighbour register hold time by its clock transition, DFFHQNx1, data up to 80 ps, in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock transition at the neighbour's leaf
     - Hold at SS
     - Lost at SS
     - Hold at FF
     - Lost at FF
   * - up to 40 ps (the budgets)
     - 23.0
     - 0
     - 14.3
     - 0
   * - 80 ps
     - 27.0
     - 3.9
     - 15.7
     - 1.4
   * - 160 ps
     - 33.5
     - 10.5
     - 18.0
     - 3.7

The worst output hold slack with a neighbour at the cap in the slice harness is
26.1 ps at FF (APB) and 75.8 ps at SS (APB) in release 1.2 (run 14), and
52.7 ps at FF and 109.3 ps at SS (both ``cmp_``) in releases 1.3 and 1.4 (runs
16 and 17). A leaf of 160 ps at the neighbour therefore still holds every
output of these releases, with 22 ps to spare in release 1.2 and 49 ps in
releases 1.3 and 1.4 at FF.
Releases 1.0 to 1.1.1 miss output hold at such a neighbour already at 40 ps
(section Reading the views back).

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with constraints at 900 MHz, the
release to integrate at that clock. Cells, clock tree, pins, abstract, GDS and
the extracted wires are release 1.3's; ``make at900-views`` writes its views,
with the timing models and constraints at 900 MHz, into
``build/grade/1ghz_at_900mhz/flow/views/``. Against release 1.2 it changes the
following for the slice top:

- ``rep_ready`` stays high at full load with uniformly spread handles (the
  interface, Replication requests).
- Output hold budgets are release 1.3's, 80 ps on ``clk`` and 65 ps on
  ``pclk`` past the mean register arrival, in place of 66 and 65 ps. The
  outside delays are release 1.2's: ``cmp_`` 555 ps, ``rep_`` 445 ps and
  ``rel_`` 500 ps, in and out, APB and scan 4 ns. Crossings and the
  asynchronous inputs are bounded by 1,111 ps.
- The clock tree is release 1.3's (section Release 1.3): ``clk`` mean at SS
  296.2 ps, latest sink 332.9 ps, ``pclk`` latest sink 346.0 ps.
- The workload's power at 900 MHz is 175.8 mW by sign-off at the typical
  corner, against release 1.2's 175.5 mW, and the static IR drop 1.72% on VDD
  and 1.35% on VSS with 3 mW a macro (run 17, estimates).

The window of neighbour arrivals that each group tolerates in the slice
harness is release 1.3's, in the table of section Release 1.3, since input and
output hold bound every window, and hold does not depend on the period. The
port setup margins are 111 ps larger than release 1.3's at 1,111 ps (``cmp_``
inputs 562.6 ps at SS, run 17). The model gives the same checks within 3 ps
but for the two setup checks of ``scan_in[11]`` and ``scan_in[19]`` in shift
mode that release 1.3 lists.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the
routed database, and ``make signoff`` builds them too. Each timing model is
written in a session with only its own corner loaded, on the wires extracted
for that corner, and from the mode's constraints without their port drivers,
because a model would otherwise count the driver of the clock port into every
arc. The layout tool's model writer leaves the constraints' derates out of the
output and clock tree arcs, and ``flow/model_corrections.py`` puts them back
(0.95 early, 1.05 late). The writer also times input setup without the arcs
that start at another output of a cell, so that the checks of the completion
valid inputs, whose cones pass full adders, came out up to 9.3 ps kinder than
the block. Releases 1.0 to 1.1.1 add 12 ps to every input setup check for it.
Release 1.2's views session times those inputs with and without the arcs, and
the corrections add the difference by data slew. The abstract's obstructions cover M1 to M7 whole, but
for an opening of two track pitches round each pin, and the M8 supply straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``final.odb``
     - Routed database, filled
   * - ``rcs.lef``
     - Abstract: outline, pins, supply pins on M9, and obstructions
   * - ``final.gds``
     - Layout, merged with the cells' layouts (the SRAM macros are abstract)
   * - ``final.def``, ``final.v``
     - Routed layout and its netlist
   * - ``rcs_slow.lib``, ``rcs_fast.lib``
     - Timing models of functional mode at SS (0.63 V, 100 C) and FF
   * - ``rcs_shift_slow.lib``, ``rcs_shift_fast.lib``
     - Timing models of scan shift at SS and FF, with ``scan_en`` high and
       both clocks at 10 ns
   * - ``rcs_slow.spef``, ``rcs_fast.spef``
     - Extracted parasitics (ASAP7 has one set of RC rules for both corners)
   * - ``rcs_func.sdc``, ``rcs_shift.sdc``
     - The block's constraints in each mode, with every port budget counted
       from a named register clock pin of the routed netlist

The constraints are plain SDC and need no other file. Each port budget counts
from the clock at one register's clock pin, the one nearest the mean arrival of
that clock's registers at SS and FF, and each file gives those means in a
comment. Read a mode's file after ``final.v`` is linked and the SPEF of the
corner is read, to time the block alone. The file propagates the clocks.
``make view-sdc`` writes both files from a session with SS and FF loaded, reads
each back in another without the sign-off tool, and fails unless every port's
setup and hold slack equals that of the flow's constraints. A slice top that places
the block as its timing models does not read these files: the models hold the
block's side of every port path, and the top's own constraints time the rest.

Time the scan and APB ports of a slice top in shift mode with the shift models,
and the functional ports with the functional ones. In the shift models the
functional ports have no checks, and in the functional models the scan ports
have none, as the block's constraints of each mode leave them static.

Reading the views back
----------------------

Four checks read the views back, on the views of each release, and ``make
signoff`` runs them all on the views of releases 1.0, 1.3 and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make view-timing``
     - Times the block in a slice harness twice, once as its timing model and
       once flat as its routed netlist with its SPEF, for each mode at each
       corner, and compares the slack through every port. It fails where the
       model is kinder than the flat block by more than 3 ps at any port,
       where the SPEF names a net or pin that the netlist lacks or leaves a
       driven net without parasitics, and where a group's window of neighbour
       arrivals misses the neighbours' figure. For releases 1.0 to 1.1.1
       it lists that last miss rather than fail on it.
   * - ``make abstract-check``
     - Reads the abstract with the kit's technology LEF: outline, one pin for
       each port of the routed netlist, pin shapes, sides and order against
       the routed DEF, no signal pin above M7 and nothing above M7 but the
       supply straps, and M1 to M7 closed but for the pins' access. It then
       places the block in an empty die and routes every pin to the die's
       edge on M2 to M7.
   * - ``make gds-abstract-check``
     - The GDS against the abstract: outline, pin shapes, each pin's label on
       a shape of its own pin, and each pin shape wholly on drawn metal of its
       layer. For releases 1.0 to 1.1.1 it reports the 25 unread inputs, which
       have no metal under their pins, as a listed fault.
   * - ``make view-cases``
     - Seven bad views that the checks must refuse: a pin moved and one
       missing, a pin on the wrong edge, a label off its pin, a pin without
       metal under it, a model arc 10% faster, model hold arcs of ``rel_`` 10%
       faster and a SPEF without one net.

The harness clocks one outside register (DFFHQNx1) for each port bit at the
neighbours' figure, 350 ps at SS and 205 ps at FF. Each input is driven
through a BUFx2 and each wire carries the constraints' 10 fF, as the block's
constraints assume, and each clock pin is driven through a BUFx2 too. The
harness's own wires have no parasitics, and the flat run times the SPEF's port
nets up to the port only, so the model reads output hold up to 2.4 ps kinder
and output setup up to 3.7 ps harsher than the flat block. The tolerance of
3 ps covers that. In release 1.1.1 input setup reads 11 to 17 ps harsher in
the model, which is the added margin. In release 1.2 the model reads it from
1.2 ps kinder to 10.0 ps harsher than the flat block at SS (``apb_pwrite``),
where the harness's input slews fall between the model's table points. The
inputs have over 500 ps of setup slack there.

.. list-table:: Worst slack in the harness, flat block of release 1.1.1, in ps (run 12)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``cmp_`` in / out
     - 556.5 / 777.7
     - 193.7 / 24.1
     - 795.0 / 905.8
     - 91.2 / 7.8
   * - ``rep_`` in / out
     - 720.6 / 689.2
     - 210.0 / 6.3
     - 892.4 / 872.7
     - 98.3 / 1.5
   * - ``rel_`` in / out
     - 683.1 / 828.8
     - 212.4 / 6.4
     - 869.8 / 945.2
     - 100.4 / -1.4
   * - ``apb_`` in / out
     - 9532.9 / 9831.5
     - 188.2 / -0.2
     - 9723.8 / 9906.8
     - 96.0 / -10.3
   * - ``scan_`` in / out, shift
     - 9632.2 / 9793.8
     - 190.8 / 18.6
     - 9788.2 / 9875.6
     - 92.7 / 2.1

In releases 1.0 to 1.1.1 the outputs hold only a few ps at the neighbours'
figure. The APB outputs miss it by 10.3 ps at FF and 0.2 ps at SS, and ``rel_``
by 1.4 ps at FF. Release 1.0's views give figures within 12 ps of these, and
the same hold misses within 1.2 ps. The port window of run 08 left room there,
because it took the neighbour's hold time as zero. It now takes the
neighbour's setup and hold times from the Liberty at the block's own output and
clock slews, and on release 1.1 it shows the same misses, 7.4 ps for the APB
outputs and 0.5 ps for ``rel_`` at FF (run 14). It stays a few ps kinder than
the harness, which clocks the neighbour through a buffer with an ideal clock
slew. Clock the APB master's port
registers no later than 194 ps at FF and 349 ps at SS and the buffer manager's
no later than 203 ps at FF, or add hold delay on those outputs at the top, if
you use one of those releases. Release 1.2 needs neither (section Release 1.2).
A top that you time with the models sees the same figures within the
tolerance.

Placement and pins
------------------

Place the block in R0, so that its edges face the neighbours as the table
shows. Completion port 0 is at the north end of the west edge and port 15 at
the south end, each port's token bits, valid and credit together, in the egress
schedulers' port order.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``cmp_valid``, ``cmp_token``, ``cmp_credit``
     - Egress schedulers, on M4
   * - North
     - ``rep_valid``, ``rep_data``, ``rep_ready``, ``rep_handles``
     - Ingress, on M5, over the center of the block
   * - East
     - ``rel_valid``, ``rel_data``, ``rel_ready``
     - Buffer manager, on M4, at mid height
   * - South
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - Clock, reset and test control, on M5

Signals use M2 to M7 inside the block. M8 and M9 carry only power, so you can
route over the block on those layers only with supply straps.

Clocks and port timing
----------------------

The block's trees are built toward the figure that the egress schedulers and
the buffer manager build to, 350 ps at SS, so that their port registers and
this block's see nearly the same edge. Delay buffers at the ``clk`` and
``pclk`` pins hold each tree's latest sink under 350 ps.

.. list-table:: Clock arrivals at this block's registers, from the clock pin
   :header-rows: 1

   * - Clock
     - Mean at SS (ps)
     - Latest at SS (ps)
     - Skew at SS (ps)
     - Mean at FF (ps)
     - Latest at FF (ps)
   * - ``clk``
     - 305.7
     - 341.6
     - 20.2
     - 178.5
     - 198.8
   * - ``pclk``
     - 309.0
     - 330.9
     - 1.1
     - 172.4
     - 184.1

The mean is midway between early and late arrival at the flops, which is what
the port budgets count from. The latest and the skew are late arrivals with
the 5% derate, over every flop and macro clock pin.

The ports tolerate a neighbour whose clock reaches its port registers anywhere
in the windows below. Build the neighbours' trees inside them and no port needs
a skew budget. A neighbour tree of 350 ps at SS arrives at about 205 ps at FF,
by the ratio of this block's own tree (the plan, section Neighbour clock
arrivals). ``make port-window`` gives the windows with the neighbour's setup
and hold times from its Liberty.

.. list-table:: Outside clock arrivals that the ports of release 1.2 tolerate, port window (run 14)
   :header-rows: 1
   :widths: 28 12 30 30

   * - Interface
     - Clock
     - SS (ps)
     - FF (ps)
   * - ``cmp_``
     - ``clk``
     - 246.7 to 447.6
     - 155.7 to 248.0
   * - ``rep_``
     - ``clk``
     - 230.5 to 458.3
     - 148.6 to 250.0
   * - ``rel_``
     - ``clk``
     - 228.0 to 471.2
     - 146.4 to 255.8
   * - ``apb_``
     - ``pclk``
     - 253.1 to 442.3
     - 151.2 to 235.1
   * - ``scan_`` in shift
     - ``clk``
     - 248.6 to 452.5
     - 153.7 to 245.5
   * - ``scan_`` in shift
     - ``pclk``
     - 236.2 to 471.7
     - 142.4 to 248.7

The narrowest point is the APB outputs at FF, where a ``pclk`` tree later than
235.1 ps at the APB master's registers misses output hold. In release 1.1 the
same windows end at 197.6 ps for the APB outputs and 204.5 ps for ``rel_`` at
FF, short of 205 ps, and in release 1.0 at 197.6 and 203.5 ps. The run 08
windows of release 1.0, with the neighbour's hold time taken as zero, ended at
207.0 ps. The windows hold with the port budgets below, which you must keep.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Inside the block
   * - ``cmp_*`` in and out
     - 555 ps
     - A register within a few um of the pin
   * - ``rep_*`` in and out
     - 445 ps
     - A register within a few um of the pin
   * - ``rel_valid``, ``rel_data``, ``rel_ready``
     - 500 ps
     - ``rel_ready`` loads the output register directly
   * - ``apb_*`` on ``pclk``
     - 4 ns
     - APB registers
   * - ``scan_*`` in shift, at 10 ns
     - 4 ns
     - First and last register of each chain

``pclk`` is asynchronous to ``clk``. ``rst_n`` and ``presetn`` are asynchronous
and are synchronized inside, so they need no timing beyond a bound of one core
period.

Clock report
------------

``make clock-report`` gives insertion, skew and hold cells by sink group. The
release run's report is in its run record. In summary:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Hold cells (um2)
   * - 40 SRAM clock pins
     - 341.6
     - 6.3
     - 192.9
     - 86.3
   * - Free flops of the four completion groups (2,900)
     - 328.8 to 330.4
     - 8.5
     - 194.8
     - 31.5
   * - Flops behind the eight child bank gates (8 x 349)
     - 328.9 to 340.8
     - 10.5
     - 197.9
     - 32.7
   * - Flops behind the eight parent bank gates (8 x 264)
     - 328.2 to 337.9
     - 5.5
     - 198.8
     - 20.0
   * - Other free ``clk`` flops (APB core side, intake, crossbars, release, reset)
     - 324.8 to 333.9
     - 12.4
     - 194.4
     - 18.5
   * - ``pclk`` flops (63)
     - 330.9
     - 1.1
     - 184.1
     - 0.6

Over all 8,333 ``clk`` sinks the insertion is 341.6 ps and the skew 20.2 ps at
SS. Hold cells take 255.8 um2, 3.6% of the cell area.

Resets
------

``rst_n`` is the slice datapath reset. While it is low, the egress schedulers
must clear their credits and drop the completions they owe, ingress must drop a
request in progress and take back every parent handle, the buffer manager must
take back every buffer that the block held, and the fabric copies of the block's
children must be flushed. The edge at which the core enters reset, two ``clk``
edges after ``rst_n`` falls, is the last at which transfers take place: a
request or token taken there is forgotten, and a release handed over there
counts. After ``rst_n`` rises the block sweeps its tables, and the interface
document, section Resets, gives the edge at which the credits and ``rep_ready``
come.

``presetn`` resets the APB side alone, and an access in progress is dropped
while the core goes on. A core reset alone
leaves the APB side running, and an access that meets it ends with
``apb_pslverr``. The interface document, section Resets, gives every case.

Power
-----

VDD and VSS come in on M9 straps 1.9 um wide across the whole block. The static
drop was signed off with the supplies fed from a flip-chip bump array with
43.2 um between bumps of one rail, VSS rows half a pitch north of VDD rows and
5.4 um east, each bump a 16 um pad that lands on the two M9 straps of its net
beside it at five points 4 um apart. Give the block feed points at that pitch
or closer.

.. list-table:: Power and drop at TT (0.7 V) on the workload run
   :header-rows: 1

   * - Quantity
     - Value
   * - Total power
     - 175.2 mW
   * - Cells
     - 15.6 mW (internal, switching and leakage)
   * - SRAM macros, 20
     - 159.6 mW, 7.98 mW each: 4.98 mW from the macro's typical Liberty on
       the workload, and the specification's 3 mW, which sign-off adds on top
   * - Static drop, VDD
     - 1.71% (12.0 mV), worst under parent macro 2
   * - Static drop, VSS
     - 1.35% (9.5 mV), worst under parent macro 3

The drop takes 7.98 mW in each macro, more than the specification's 3 mW, so it
is the larger of the two readings. It is this block's share of the 2.5% limit,
and the chip grid above the block adds its own.

Test
----

The block has 24 scan chains of at most 361 registers: chains 0 to 22 on
``clk`` and chain 23 on ``pclk`` (63 registers). Shift both clocks at 10 ns with
``scan_en`` high. The chains invert data wherever the scan cells do, and the
scan outputs are held low while ``scan_en`` is low. A shift leaves every
register and the table contents random, so apply both resets after a scan
shift before functional use. The reset sweeps the tables clean.

What was run and what was not
-----------------------------

The release run covers sign-off's checks of the bench, coverage and mutants,
equivalence, crossings, timing in both modes at SS and FF, the power grid, IR
drop, DRC and LVS of the merged GDS, and the project's scripts: the floorplan
and scan check, scan shift through every chain, the four-state reset
simulation on the RTL and on the synthesized and placed netlists, the clock
report, the port window and the Vt mix.

The DRC deck judges 52 of the die's 260 windows in a run. 44 draws with
different seeds on release 1.1's GDS, all clean, judged 226 windows together;
34 were not judged, most along the die's edges and over the SRAM column at
x 20 to 28 um (run 13). Twelve compare points of the RTL-to-netlist check, in
the APB error counters, rest on 20,000 random cycles rather than a proof. The
view checks above read back the abstract, the timing models and the SPEF, and
time the block flat in a slice harness, but not in the real slice top, whose
wires and neighbours are not known here. The SRAM macros have no layout, so the GDS holds them as empty
cells and neither DRC nor LVS looks inside them. The drop is static, and the
power comes from a simulation without cell delays, which leaves out glitches.

For release 1.3 the same checks ran on the grade's layout (run 16), with the
reset simulation of the routed netlist and the workload bench at full load as
well. Its DRC rests on sign-off's default draw of 52 windows. Twelve compare
points of the RTL-to-netlist check rest on random cycles, as in the earlier
releases. Two model checks of the slice harness, the setup of ``scan_in[11]``
and ``scan_in[19]`` in shift mode, are listed rather than met (section
Release 1.3).

For release 1.4 sign-off ran every check on release 1.3's synthesized netlist,
DEF and GDS with the 900 MHz constraints and limits, the workload bench at full
load and the fault with the old issue order among them (run 17). Of the
project's scripts the clock report, port window, Vt mix, path budget, slice
harness and the abstract and GDS read-back ran on its constraints and views;
the floorplan and scan check, scan shift and reset simulation read only the
netlist and placed layout, which are release 1.3's, and were not run again for
it.
