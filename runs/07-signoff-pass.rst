Run 07: whole sign-off from a clean checkout
============================================

Run 07 rebuilt the block from a clean checkout of commit 9cd9827 with
``make signoff``, in a fresh build folder and with an empty home folder. The
layout is the same as run 06: the grid, feed and port-buffer fixes of run 06,
the frozen outline, and the scan outputs gated by ``scan_en``, without the two
scan-output exceptions that no longer matched a path. The exception count in
``runs/signoff.csv`` had been renewed with ``--record`` beforehand, since
dropping them had failed the ``record`` check of the run before:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail exceptions: 20, recorded as 22 (within 0.02)

Run 07 passed every check that applies. The flow took about 2 minutes and the
sign-off 28:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's own scripts, the bad-input cases of the scan shift
simulation stopped with a Python error: the gated scan outputs reach their
ports through ``assign`` statements, which the chain trace did not read, so
every trace ended at the port. The shift simulation itself had passed, because
the chains have no inverting buffers and the polarity that the broken trace
assumed happened to be right. Commit 3abe2cb reads the assigns and fails the
scan shift target when a chain does not trace as the stitch reported. The
whole ``make signoff`` was then run again on that commit, on the same build,
whose stages did not change.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 07
   * - Setup WNS, SS / TT / FF
     - +132.3 / +249.2 / +309.1 ps
   * - Hold WNS, FF / TT / SS
     - +9.2 / +16.3 / +27.3 ps
   * - Shift mode, setup at SS / hold at FF
     - +410.4 / +9.2 ps
   * - Clock insertion and skew at SS (own report)
     - 313.9 ps, 26.8 ps
   * - Hold cells
     - 258.2 um2, 3.3% of cell area
   * - Static IR drop (estimate)
     - 1.70% (11.9 mV)
   * - Power on the workload (estimate)
     - 176.2 mW, 159.6 mW of it in the macros
   * - Router violations, deck markers judged
     - 0, 0
