Run 09: release 1.0
===================

Run 09 is the release run. It rebuilt the block from a clean checkout of
commit d213734, in an empty build folder and with an empty home folder, with
``make signoff``, and then ran ``signoff run signoff/rcs.toml --release`` on
the same build. Both passed. The routed DEF and every project report equal run
08's, since d213734 changed only documents.

.. code-block:: text

   make signoff (29.9 min)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock report: passed
   port window: passed (func and shift, SS and FF)
   vt mix: passed
   scan shift: 25 passed, 0 failed
   reset sim: 11 passed, 0 failed (RTL, synthesized and placed netlists)

   signoff run signoff/rcs.toml --release (20.6 min)
   PASS  drc          3 of 3 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  ir           2 of 2 items passed, 1001 s
   SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every bad-input case of the project's scripts was refused as it should be:
the three floorplan cases, the clock, port window and Vt cases, the three scan
shift cases and the reset case. signoff/pending is empty.

Clock report
------------

The release's clock report by sink group (``make clock-report``), late
arrivals from the clock pin with the 5% derate:

.. code-block:: text

   group                         sinks  SS ins ps  SS skew  FF ins ps  FF skew   hold um2
   SRAM clock pins                  40      341.6      6.3      192.9      6.4       86.3
   pclk flops                       63      330.9      1.1      184.1      1.0        0.6
   top free                          1      324.8      0.0      187.2      0.0        0.1
   u_apb_regs free                 316      333.9     12.4      191.8      6.4        9.7
   u_chain_xbar free                 7      326.0      1.6      188.6      0.9        0.2
   u_child_bank_0 gated            349      340.8     10.5      197.9     10.0        3.5
   u_child_bank_1 gated            349      333.3      6.3      195.0      5.4        3.1
   u_child_bank_2 gated            349      338.8      9.2      197.3      8.3        5.5
   u_child_bank_3 gated            349      328.9      4.1      192.4      4.0        3.3
   u_child_bank_4 gated            349      334.1      9.1      194.5      5.4        4.4
   u_child_bank_5 gated            349      336.6      5.1      195.5      4.9        4.8
   u_child_bank_6 gated            349      334.4      5.0      193.8      4.3        3.9
   u_child_bank_7 gated            349      330.2      4.2      192.9      4.3        4.2
   u_cmp_group_0 free              725      330.2      6.2      194.8      5.5        7.5
   u_cmp_group_1 free              725      330.4      8.5      192.6      4.9        9.2
   u_cmp_group_2 free              725      328.9      6.9      191.8      4.6        7.7
   u_cmp_group_3 free              725      328.8      5.7      191.5      6.0        7.1
   u_cmp_xbar free                   3      325.2      0.4      188.5      0.4        0.2
   u_core_reset_sync free            2      333.6      8.4      191.6      3.1        0.1
   u_parent_bank_0 gated           264      337.9      3.0      198.8      3.4        2.8
   u_parent_bank_1 gated           264      337.5      3.0      198.3      3.1        2.0
   u_parent_bank_2 gated           264      333.6      3.0      194.7      3.3        2.1
   u_parent_bank_3 gated           264      329.0      4.1      191.1      4.2        3.4
   u_parent_bank_4 gated           264      328.2      3.5      192.8      3.4        2.3
   u_parent_bank_5 gated           264      332.6      5.5      193.9      4.1        2.3
   u_parent_bank_6 gated           264      331.3      2.8      193.3      3.1        2.7
   u_parent_bank_7 gated           264      329.2      4.0      190.8      3.9        2.4
   u_release_arb free               62      328.3      4.3      189.8      3.3        1.5
   u_rep_intake free                98      326.9      4.6      194.4      7.0        6.7

   clk at slow: insertion 341.6 ps, skew 20.2 ps over 8333 sinks
   clk at fast: insertion 198.8 ps, skew 13.5 ps over 8333 sinks
   pclk at slow: insertion 330.9 ps, skew 1.1 ps over 63 sinks
   pclk at fast: insertion 184.1 ps, skew 1.0 ps over 63 sinks
   hold cells 255.8 um2, 3.60% of 7100.5 um2 of cells

Port window
-----------

.. code-block:: text

   window cmp_   clk   outside arrival from 245.4 to 405.1 ps   (SS)
   window rep_   clk   outside arrival from 229.3 to 388.3 ps   (SS)
   window rel_   clk   outside arrival from 223.2 to 387.1 ps   (SS)
   window apb_   pclk  outside arrival from 252.9 to 383.3 ps   (SS)
   window cmp_   clk   outside arrival from 154.9 to 222.0 ps   (FF)
   window rep_   clk   outside arrival from 147.8 to 217.8 ps   (FF)
   window rel_   clk   outside arrival from 144.3 to 214.5 ps   (FF)
   window apb_   pclk  outside arrival from 151.1 to 207.0 ps   (FF)

What the release did not check
------------------------------

Sign-off's notes name what its checks left out:

.. code-block:: text

   drc     the deck ran on 52 of the die's 260 windows; --seed draws others
   drc     26389 markers lie in 12 rules that stock blocks break too, and are not judged
   rtl     not a full proof: 12 of 28092 compare points rest on 20000 random cycles
           (u_apb_regs.n_err_b[1], u_apb_regs.n_err_b[2], u_apb_regs.n_err_c[0] and 9 more)
   lvs     asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
           and no device was extracted
   slack   paths that touch fakeregfile_128x64 are estimates: the timing views are typical only

The DRC deck therefore judged a fifth of the die in this run, and twelve
compare points of the RTL-to-netlist check in the APB error counters rest on
simulation rather than proof. The SRAM macros have no layout, so DRC and LVS do
not look inside them. No tool read back the abstract LEF, the timing models or
the SPEF views.
