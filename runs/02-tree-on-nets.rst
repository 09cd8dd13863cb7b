Run 02: clock tree built net by net
===================================

The first tree was built on the root buffer's net and on the output nets of
the sixteen bank clock gates, each listed to the tree builder by name. Every
listed net got a tree of its own, and no tree waited for another, so the gated
registers came one gate and one whole subtree later than the free ones.

.. list-table:: Trees of run 02, SS, as the tree builder reported them
   :header-rows: 1

   * - Net
     - Sinks
     - Latency (ps)
     - Own skew (ps)
   * - Root buffer's net
     - 3,445
     - 190 to 202
     - 12
   * - ``u_child_bank_0`` gate's net
     - 388
     - 197 to 199
     - 1
   * - All ``clk`` registers, by the timer, derates included
     - 9,405
     - 179 to 589
     - 410

The tree is now built from the clock port, in one call without a list of
nets. The root buffer and the twenty macro leaf buffers are placed first and
kept, so the builder treats their inputs as sinks and balances the gated
branches against the free registers and the macros.

.. list-table:: Clock tree on the placement estimate, SS, derates included
   :header-rows: 1

   * - Quantity
     - Run 02
     - Run 03
   * - Insertion delay, earliest to latest (ps)
     - 179 to 589
     - 261 to 322
   * - Skew (ps)
     - 410
     - 61
   * - Setup WNS after the tree, before repair (ps)
     - -237
     - +24
   * - Hold WNS after the tree, before repair (ps)
     - -308
     - -22

Nothing was routed in this run.
