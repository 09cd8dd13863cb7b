Run 12: hand-off views read back, release 1.1.1
===============================================

Run 12 reads the hand-off views of releases 1.0 and 1.1 back before the slice
top takes them, and re-issues release 1.1's views as release 1.1.1. The layout,
RTL, pins and budgets are those of release 1.1. The checks are ``make
view-timing``, ``make abstract-check``, ``make gds-abstract-check`` and ``make
view-cases``, and ``make signoff`` runs them on both releases' views.

``make signoff`` rebuilt both releases from a clean checkout of commit 58e3b32,
in an empty build folder and with an empty home folder, and passed in 102.8
minutes on a machine shared with other runs:

.. code-block:: text

   make signoff (102.8 min, commit 58e3b32)
   SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan check, clock report, port window, vt mix, scan shift, reset sim: passed
   view timing: passed (func SS 2.4, func FF 2.2, shift SS 1.8, shift FF 0.7 ps at most kinder)
   abstract check: passed; gds abstract check: passed; view cases: 5 passed, 0 failed
   SIGNOFF PASS rcs_err_first: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock report (clk 345.0 ps, skew 21.4 ps at SS), port window, vt mix, scan shift, reset sim: passed
   view timing: passed (2.4, 2.2, 1.8, 0.7 ps); abstract check: passed; gds abstract check: passed

The routed layouts are those of runs 08 and 10, so sign-off's figures are
unchanged. The checkout then moved to commit 43b4c8c, which changes only the
testbench and its release 1.1 patch. On the same build, sign-off's lock,
design, bench, coverage and mutant checks of release 1.0 passed (99.42% of
lines, 99.30% of branches, 28 of 30 and 20 of 20), and the release run of
release 1.1.1 passed:

.. code-block:: text

   signoff run signoff/rcs_err_first.toml --release (55.7 min, commit 43b4c8c)
   PASS  coverage     3 of 3 items passed   (99.46% lines, 99.34% branches)
   PASS  mutants      2 of 2 items passed   (28 of 30, 20 of 20)
   SIGNOFF PASS rcs_err_first: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed from a clean clone of commit 43b4c8c in 20.3 minutes,
on a machine shared with the release run.

Timing models against the flat block
------------------------------------

The slice harness gives each port bit an outside register (DFFHQNx1) clocked at
the neighbours' figure, 350 ps at SS and 205 ps at FF. Each input is driven
through a BUFx2, each wire carries 10 fF, and each clock pin is driven through a
BUFx2. The block is timed once as its model and once flat as its routed netlist
with its SPEF, and the slack through every port is compared.

The first harness run on release 1.0's views found each output 18 to 30 ps
kinder in the model than in the flat block at SS, setup and hold alike:

.. code-block:: text

   group  clock port check      model      flat  model-flat      (func, SS, first harness)
   cmp_   clk   out  setup      858.4     832.1        26.2
   rep_   clk   out  setup      783.7     753.6        30.0
   apb_   pclk  out  hold       -19.1     -38.3        19.2
   cmp_   clk   out  hold         5.9     -14.1        20.1

The differences equal the flat path's delay times 0.05: the model writer leaves
the constraints' derates out of the output arcs (``cmp_credit[11]``: 372.4 ps
early in the model, 353.2 ps flat, and 353.2 / 0.95 = 371.8). The clock tree
arcs are also written without them, while the port checks carry them. The
views now scale those arcs by 0.95 and 1.05 after writing
(``flow/model_corrections.py``).

Compared port by port, the setup checks of five completion inputs were still
kinder, by 3.3 to 9.8 ps at SS and up to 5.7 ps at FF (``cmp_valid[0]``,
``[5]``, ``[6]``, ``[7]``, ``[15]``). The writer's table for ``cmp_valid[5]``
gives 43.5 ps at zero slews where the layout tool's own timing of the same path
gives 52.8 ps, so the fault lies in the writer, not in the harness. The
corrections add 12 ps to every input setup check. In shift mode the first
harness left the 23 core chains' inputs untimed in the flat run, since the timer
stops the clock at a clock gate whose test enable is held at 1, and the harness
now leaves ``scan_en`` free in that mode.

After the corrections, with release 1.1.1's views (release 1.0's differences
agree within 0.1 ps):

.. list-table:: Model against flat block: the kindest port, and model minus flat over the groups' worst slacks (ps)
   :header-rows: 1

   * - Mode, corner
     - Port checks
     - Kindest port
     - Output setup
     - Output hold
     - Input setup
     - Input hold
   * - func, SS
     - 1,490
     - 2.4 (``cmp_credit[13]`` hold)
     - -3.7 to -2.7
     - 0.9 to 1.9
     - -16.9 to -11.5
     - -1.8 to -0.8
   * - func, FF
     - 1,490
     - 2.2 (``cmp_credit[12]`` hold)
     - -1.8 to -1.3
     - 0.4 to 1.0
     - -13.8 to -11.4
     - -0.8 to -0.4
   * - shift, SS
     - 96
     - 1.8 (``scan_out[23]`` hold)
     - -2.4 to -2.3
     - 1.0 to 1.8
     - -11.5 to -11.0
     - -1.3 to -0.7
   * - shift, FF
     - 96
     - 0.7 (``scan_out[23]`` hold)
     - -1.8 to -0.9
     - 0.3 to 0.7
     - -11.9 to -11.6
     - -0.6 to -0.4

With the margin, ``cmp_valid[5]`` is the input whose setup check is least
harsh in the model, by 2.2 ps at SS and 6.3 ps at FF.

The tolerance is 3 ps. At every output the model reads hold a little kinder and
setup a little harsher than the flat block (up to 2.4 and 3.7 ps), as a slower
output edge in the model would give. The flat run annotates the block's port
nets up to the port only and the harness's own wires carry no parasitics, so
the two runs see the last fF at each output differently.

.. code-block:: text

   rcs timing model against the flat block, func mode, fast corner, neighbours at 205 ps  (release 1.1.1)
   group  clock port check      model      flat  model-flat  kindest port  port
   apb_   pclk  out  hold        -9.6     -10.3         0.7           0.7  apb_prdata[18]
   rel_   clk   out  hold        -1.0      -1.4         0.4           0.5  rel_data[18]
   cmp_   clk   in   setup      783.6     795.0       -11.4          -6.3  cmp_valid[5]
   1490 port checks; the model is kinder than the flat block by at most 2.2 ps at any port

The SPEF check found every SPEF name in the routed netlist and parasitics on
every driven net of the block, with 876 unread adder outputs that have no wire.

The harness also shows that the outputs hold only a few ps at the neighbours'
figure: APB outputs miss by 10.3 ps at FF and 0.2 ps at SS, and ``rel_`` by
1.4 ps at FF. The port windows of the integration notes come from the
constraints, which take the neighbour's hold time as zero. The integration
notes now give the earlier arrivals that these ports need.

Abstract and GDS
----------------

The abstract that the layout tool wrote failed three checks on both releases.
Its obstructions were the block's own wiring, grown to merge, which left this
share of each layer open inside the outline (release 1.0):

.. list-table::
   :header-rows: 1

   * - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 13.6%
     - 10.9%
     - 25.1%
     - 29.2%
     - 29.7%
     - 58.9%
     - 66.0%

775 of the 798 signal pins lay under an obstruction of their own layer, and the
trial route of all pins out of an empty die left one spacing violation beside
``apb_prdata[27]``. The writer's options did not cure it (Tools, Hand-off views), so
``flow/views.tcl`` now writes the obstruction section itself: M1 to M7 whole
but for two track pitches round each pin of the layer, and the M8 supply
straps. With it both releases pass, and the trial route reaches all 798 pins
with no violation. The GDS check passed on both releases from the start. It
notes 25 input pins (``apb_paddr[1:0]``, ``apb_pwdata[31:9]``) that the block
does not read, whose pin shapes have no drawn metal under them.

Above M7 the abstract holds the VDD and VSS pins on M9 and the M8 straps as
obstructions, since the grid reaches M9 by design. The check requires every
shape above M7 to lie on a supply strap of the routed layout and no signal pin
above M7.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Refused by
   * - ``pin_moved_and_missing``
     - ``cmp_valid[3]`` 60 um south, ``rep_data[7]`` removed
     - ports, pin shapes, pin order west (and the cover and route checks)
   * - ``pin_on_north_edge``
     - ``rel_data[5]`` moved to the north edge
     - pin sides, pin shapes
   * - ``label_off_pin``
     - label of ``rel_data[3]`` 1 um off its pin
     - labels
   * - ``faster_arc``
     - late arc of ``cmp_credit[3]`` 10% faster in the SS model
     - model (view timing)
   * - ``dropped_net``
     - ``net3319`` left out of the SS SPEF
     - spef (view timing)

Survivors of other mutant draws
-------------------------------

Sign-off's mutants were drawn with seeds 2 to 6 on release 1.1's bench before
and after commit 43b4c8c, which adds bench checks written from the interface
for the behaviour that the survivors pointed at. The default draw, which
sign-off uses, still catches 28 of 30 and 20 of 20 on both releases, with
coverage of 99.42% of lines and 99.30% of branches on release 1.0.

.. list-table:: Caught, of all modules (30) and of the control logic (20)
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 2
     - 24, 20
     - 25, 20
   * - 3
     - 30, 18
     - 30, 18
   * - 4
     - 24, 19
     - 24, 20
   * - 5
     - 23, 15
     - 26, 17
   * - 6
     - 27, 16
     - 29, 17

Seeds 2 and 4 stay under the bar of 26 of 30. Caught after the new checks:
``read_parity_ok_hi`` of a child bank (seed 2), a crossbar lane compare of
seed 4's control draw, ``hit_kinds[0]`` and the core reset of ``e_completed``
in the APB registers, a child bank's parity result and two of its pop
controls (seed 5), and the APB reset synchronizer, a crossbar lane compare,
``room_ge[11]`` and a child bank's create parity select (seed 6). Seed 6's
control draw holds one mutant after that it did not hold before (90). The
survivors that remain, by kind:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Seeds (mutant)
     - Mutation
     - Fate, with the interface section that leaves it free
   * - 3 (107, 108), 4 (5), 5 (24, 107), 6 (90)
     - Crossbar lane compares (``ahead``, ``ge2``, ``ge3``)
     - Not visible: a lane is granted later but never beyond the room, and
       order and timing between ports are free (Completions).
   * - 5 (91), 6 (95)
     - A child bank's gate enable and a parent bank's ``pulse_any`` held at 1
     - Not visible: the clock gate then only saves less power.
   * - 2 (16), 4 (14)
     - Two-token read of a completion group (``r_two_ok``, ``w_two_ok``)
     - Not visible: one-token reads deliver the same tokens in the same
       per-port order at one a cycle, and credit timing near a full FIFO is
       not given (Completions).
   * - 5 (28)
     - ``rd_two`` held at 0 in ``first_hi``
     - Equivalent: a two-token read always has ``rd_half`` at 0.
   * - 2 (6), 2 (14), 4 (15, 20, 24), 5 (17)
     - Reset values of ``from``, ``cq_port_q``, ``rd_start`` and reset
       addresses of conflict-queue entries
     - Not visible: each is written before it is read, or sets only which
       bank or port goes first, which is free (Resets, Replication requests).
   * - 2 (0)
     - A child bank's ``hand_entry`` without its reset
     - Not visible: the sweep rewrites it at every edge of reset, and no
       handle goes out before the block runs (Resets).
   * - 2 (28)
     - Bit 2 of ``cr_bitmap_q`` flipping while held
     - Not visible: every create issues in the cycle after it is loaded.
   * - 4 (23)
     - ``d_parity_ok`` held at 1 in ``err_invalid``
     - Not visible: an invalid entry never holds bad parity, since injection
       marks only valid children and the sweep writes good parity (Registers,
       INJECT; Errors).
   * - 5 (22)
     - ``~p_busy`` held at 0 in ``p_req``
     - Not visible as a fault: ``apb_pready`` comes one ``pclk`` later, and
       the access time is given only as about five cycles (Registers).
   * - 6 (21)
     - ``s2_dec_q`` held at 1 in a parent bank's ``rel_has_room``
     - Not visible: it adds latency under release backpressure only, which
       is not specified (Completions).
   * - 6 (93)
     - ``ack_low`` held at 1 in the APB registers
     - Not reached from the ports: a dropped request's acknowledge has fallen
       before the APB side leaves its reset (Resets). 200 drop timings in a
       scratch sweep passed on it.
   * - 5 (93)
     - A child bank's ``popped`` held at 0
     - Not caught, a miss of the bench: POP_COUNT then reads lower, but the
       interface does not fix when or in which bank the free list is read, so
       the model does not predict POP_COUNT.

Each new check was shown to fail on its mutant, applied by hand to a copy of
each release's RTL, and to pass on the real RTL. The seed 6 mutant 90 was
caught before only by chance of timing, and a later form of the stalled-bank
check that aligns its phases with the lane rotation catches it, but that form
was not committed in this run. The RTL and the draws are unchanged.

DRC over the whole die
----------------------

Each run of sign-off's DRC judges 52 of the die's 260 windows, and ``--seed``
draws others. Draws with seeds 10 to 33 on the release 1.1 GDS, which release
1.1.1 keeps, each with its own out folder and two at a time, all passed with no
marker beyond a stock block's. With the release run's draw and seeds 2 to 9
(run 11), ``scripts/drc_windows`` counts the distinct windows, comparing the
window layouts with their time stamps left out:

.. code-block:: text

   draw                new windows   judged
   release run                  52       52
   2                            38       90
   3                            21      111
   4                            20      131
   5                            14      145
   6                            13      158
   7                             7      165
   8                             4      169
   9                             3      172
   10                            6      178
   11                            6      184
   12                            6      190
   13                            4      194
   14                            4      198
   15                            2      200
   16                            3      203
   17                            1      204
   18                            3      207
   19                            5      212
   20                            0      212
   21                            1      213
   22                            2      215
   23                            1      216
   24                            1      217
   25                            1      218
   26                            0      218
   27                            1      219
   28                            1      220
   29                            1      221
   30                            0      221
   31                            0      221
   32                            0      221
   33                            1      222

Together the 33 draws judged 222 of the 260 windows, all clean, and 38 were
not judged. The draws are not uniform: the first ten added 178 windows and the
last fourteen added 10, with five adding none, so further draws would judge
the rest only slowly. Which windows remain is not known, since a window layout
does not name its place.

What was not run
----------------

The harness is a stand-in for the slice top: one register for each port bit
and 10 fF of wire, with no parasitics of its own. The real top's wires, its
neighbours' registers and its clock tree are not known here, and no top was
timed flat. The model writer's fault at the completion inputs is covered by the
margin, and its cause was not found.
