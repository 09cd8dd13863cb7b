Conflict depth from the first synthesis
=======================================

The first synthesis of the full RTL ran at ``CONFLICT_DEPTH`` 4, the least
depth at which the throughput estimate holds. The plan sets the depth within 4
to 8 to bring the first synthesis nearest the planned 50,000 cells, so the same
RTL was synthesized at depths 6 and 8 with the same script and settings.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 4
     - 42,389
     - 8,724
     - 11,509
   * - 6
     - 44,364
     - 9,092
     - 11,791
   * - 8
     - 45,860
     - 9,428
     - 12,021

Each step of one in depth adds about 770 cells and 180 registers, in the
sixteen conflict queues and their read multiplexers. Depth 8 comes nearest the
planned size, 8% under it, and is taken. It also gives the most room to absorb a
hammered parent bank. The planned size is kept as an estimate: the design holds
about 46,000 cells at synthesis, and scan, repair and the clock tree add more.

The placed run at depth 8 (synthesis, floorplan, grid, scan swap, global
placement, stitch, detailed placement) met the placed target with ideal clocks:

.. code-block:: text

   worst setup slack 20.3 ps, TNS 0.0 ps, worst hold slack 35.7 ps
    slack ps  stages  start                                       end
        20.3      15  u_cmp_group_3/u_fifo/u_macro/rdata_out[27]  u_cmp_group_3/lane_q[1]/D

The worst path is the token FIFO read into the lane buffer (edge 4 of the
latency table): 240 ps of macro read with its 10% derate, the token's parity
and port check, and the lane buffer's load multiplexers. It is the first path
to watch once the clock tree gives the macros their real clock arrival.
