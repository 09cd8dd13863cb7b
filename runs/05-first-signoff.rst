Run 05: first sign-off of the routed layout
===========================================

Run 05 is the first routed layout that sign-off timed. Its timing checks ran
alone (``--only slack,electrical,clocks``) and then, on the next layout with
the fixes below, the whole sign-off.

Slack and the clock checks passed, with 120.5 ps of setup slack at SS and
8.8 ps of hold slack at FF. Four pins broke the 320 ps slew limit at SS by
2.3 ps at most, on nets that the layout tool's own extraction had just inside
the limit:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst rebuffer5/A 0.3223 ns (at most 0.32), rebuffer6/A 0.3222 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1054 s
   figures: period_ns=1.111 setup_slack_ns=0.12046 hold_slack_ns=0.008801

The routed DEF also showed that the tree builder had built a small tree behind
each macro leaf buffer, with one more buffer for ``rclk`` and one for
``wclk``, so that each macro hung on three buffers instead of one.

Fixes:

- Repair keeps 10% of each slew and capacitance limit in hand, and the routed
  repair also runs where the extraction finds a limit broken.
- The macro leaf nets are left out of the builder (``set_cts_config
  -skip_nets``).

The whole sign-off of the next layout then passed slack, clocks and routing,
and failed these:

.. code-block:: text

   fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   fail rule/M6.W.2: 148 of 'Max. vertical width of M6 : 640nm' at (78.06, 102.11) in rcs, ...
   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (13.26, 176.93) ...
   fail drop/VDD: 4.384 % (at most 2.5), 30.7 mV at u_child_bank_1/u_sram/u_macro (37.66, 122.784)
   fail drop/VSS: 4.4166 % (at most 2.5), 30.9 mV at u_child_bank_3/u_sram/u_macro (37.66, 25.2)
   fail paths: 2 of 22 exceptions match no path in any mode: set_max_delay at constraints/rcs_func.sdc:72, set_false_path at constraints/rcs_func.sdc:73

Run 06 takes up the grid, the drop and the port buffers. The scan outputs had
just been gated with ``scan_en`` in the scan stitch, which left them driven by
an AND gate held constant in functional mode: port buffering passes over such
an output, and the two exceptions on ``scan_out`` no longer match a path.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 05
     - With the fixes
   * - Setup WNS at SS, sign-off (ps)
     - +120.5
     - +135.4
   * - Hold WNS at FF, sign-off (ps)
     - +8.8
     - +9.2
   * - Pins over the slew limit
     - 4
     - 0
   * - Buffers on each macro's clock
     - 3
     - 1
