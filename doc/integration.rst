Glarus-RCS integration notes
============================

``rcs`` is a hard block of 123.012 by 197.100 um, taller than it is wide, with
its completion ports on the west edge, replication on the north edge, buffer
release on the east edge, and clocks, resets, APB and scan on the south edge.
This note tells you what the slice top needs to place it, feed it, clock it and
time it without retiming any port. The ports, formats and protocols are in the
interface document.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the
routed database. Each timing model is written in a session with only its own
corner loaded, and from the constraints without their port drivers, because a
model would otherwise count the driver of the clock port into every arc.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rcs.lef``
     - Abstract: outline, pins and obstructions
   * - ``final.gds``
     - Layout, merged with the cells' layouts (the SRAM macros are abstract)
   * - ``final.def``, ``final.v``
     - Routed layout and its netlist
   * - ``rcs_slow.lib``, ``rcs_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF
   * - ``rcs_slow.spef``, ``rcs_fast.spef``
     - Extracted parasitics (ASAP7 has one set of RC rules for both corners)
   * - ``rcs_func.sdc``, ``rcs_shift.sdc``
     - The block's constraints in each mode

Timing figures through the SRAMs rest on the macro's typical-only Liberty and
are estimates.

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

The ports are timed from the mean clock arrival at the block's registers, so
the neighbours, built to the same insertion delay, need no skew budget. At SS
the mean arrival of ``clk`` is 280 ps from the ``clk`` pin, the insertion delay
to any register or macro clock pin is at most 314 ps, and the skew is 27 ps.

.. list-table::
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

``pclk`` is asynchronous to ``clk``. ``rst_n`` and ``presetn`` are asynchronous
and are synchronized inside, so they need no timing beyond a bound of one core
period.

Resets
------

``rst_n`` is the slice datapath reset. While it is low, the egress schedulers
must clear their credits and drop the completions they owe, ingress must drop a
request in progress and take back every parent handle, the buffer manager must
take back every buffer that the block held, and the fabric copies of the block's
children must be flushed. After ``rst_n`` rises the block sweeps its tables for
about 130 cycles before it returns credits and raises ``rep_ready``. The
interface document, section Resets, gives every case.

Power
-----

VDD and VSS come in on M9 straps 1.9 um wide across the whole block. The static
drop was signed off with feed points under bumps at a pitch of 43.2 um for each
rail, and came to 1.70% of the 0.7 V supply at 176 mW (60 mW of it the macros'
3 mW each). That is this block's share of the 2.5% limit. The chip grid above
the block adds its own drop, so give the block feed points at that pitch or
closer.

Test
----

The block has 24 scan chains of at most 408 registers: chains 0 to 22 on
``clk`` and chain 23 on ``pclk``. Shift both clocks at 10 ns with ``scan_en``
high. The scan outputs are held low while ``scan_en`` is low. Apply both
resets after a scan shift before functional use.
