route3: routing channels at the row ends, clock tree and global route
=====================================================================

Each row now ends 30 um inside the core, so that its keep-outs reach both core edges, and the gaps are 65.9 um. The keep-outs are no longer clipped at the row ends, so the core grew to 2,241.12 by 1,602.08 um (1.40:1) at 45.7%, and the L1 channel, the L5 channel and the edge strips got 33 um more height between them. The placer found more room than in route2 (minimum feasible density 0.56 against 0.62), and timing held through legalization:

.. code-block:: text

   [INFO FLW-0002] 5_repair worst slack: clk_core 0.460, clk_smp 10.404, clk_ahb 3.871; tns 0.000
   [ERROR DPL-0036] Detailed placement failed.

The first legalization failed on 53 repair buffers that the incremental global placement had put over the middle of the south and north macros, more than 200 um (73 rows) from any row. The vertical limit of legalization is now 400 um, in the tree stage too:

.. code-block:: text

   max displacement          462.8 u
   [INFO FLW-0002] 6_legal worst slack: clk_core 0.095, clk_smp 10.416, clk_ahb 3.780; tns 0.000

Clock tree
----------

Each clock enters through a clkbuf_16 at its pin, fixed there. The unit gates stand at the die's centre line, one in the L1 channel and one in the L5 channel. The SRAM clock pins leave their nets for the build and join, afterwards, the leaf net of the register tree with the nearest register (35 to 305 um away). The tree builder inserted 277 delay buffers to balance the gated branches. At the slow corner, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency, ns
     - Skew, ns
     - Limit
   * - clk_core, SRAM clock pins included
     - 5.790 to 8.678
     - 2.888
     - 3.5 ns, 0.6 ns
   * - clk_smp
     - 3.868 to 4.850
     - 0.983
     -
   * - clk_ahb
     - 3.394 to 4.311
     - 0.917
     -

After the tree the constraints were read again with the built tree, and repair met setup on every clock group and hold at both corners with 702 hold buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 702 hold buffers.
   [INFO FLW-0002] 7_cts worst slack: clk_core 0.036, clk_smp 10.209, clk_ahb 1.932; tns -0.000
   [INFO FLW-0006] 7_cts worst hold slack: -0.000

The port and crossing paths are another matter. With the clk_core mean latency near 7 ns, the scan inputs, whose input delay counts from that mean, miss the 12.218 ns bound of the clk_core to clk_smp crossing into the first flop of chain 0 by 2.102 ns (``scan_in[0]`` to ``u_capture.done_epoch_reg[6]_reg``), and the report's total negative slack is -3.135 ns, all in that group.

Global route
------------

With adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4 and 30 congestion iterations (18 min 37 s), the route did not close:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            351524        283667           80.70%             8 /  2 / 15952
   met2            280692        301819          107.53%             1 / 11 / 76032
   met3            229717        149863           65.24%             8 /  2 / 4907
   met4            152819         91230           59.70%             1 /  6 / 14187
   Total          1014752        826579           81.46%            18 / 21 / 111078
   [INFO GRT-0018] Total wirelength: 7675077 um

The same route with 15 iterations ended at 97,406 (usage 71.2%, 6.26 m of wire), so the further iterations only lengthened the detours. The wire grew from 5.68 m before the tree (route2) to 6.26 m at 15 iterations and 7.68 m at 30. A trial of the same database with no adjustment at all gave 57.7% usage and still 58,432 of overflow (met2 43,234, met4 13,987). Of the overflow that the trial lists, 82% lies over the macros, spread through their whole area, on vertical edges. The rest is vertical, in the gaps of the north row, at the row ends, and in the open parts of the middle row (up to 240 a 100 um square between the surfaces, where the scheduler and combiner sit). Horizontal overflow outside the macros is small. The block has enough wiring resource in total, but not enough vertical resource where wires cross the macro rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - route1
     - route2
     - route3
   * - core, um
     - 2,241.12 x 1,569.44
     - 2,241.12 x 1,569.44
     - 2,241.12 x 1,602.08
   * - gaps, row ends
     - 89 um (29 um of rows), flush
     - 89 um (29 um of rows), flush
     - 65.9 um, 30 um
   * - clk_core worst slack at legal placement, ideal clocks
     - -1.942 ns
     - -0.473 ns
     - +0.095 ns
   * - clk_core worst slack after the tree and repair
     - not run
     - -4.236 ns
     - +0.036 ns
   * - global route
     - trial, 10 iterations, before the tree
     - trial, 10 iterations, before the tree
     - 30 iterations, after the tree
   * - usage, overflow
     - 72.1%, 105,036
     - 70.1%, 96,403
     - 81.5%, 111,078

The stage then stopped. Repair on the global-route parasitics took 45 minutes (904 buffers, 958 cells resized), and the legalization after it failed on 65 of the new buffers, which again lay over macros beyond the default reach of the detailed placer:

.. code-block:: text

   [INFO RSZ-0038] Inserted 904 buffers in 1187 nets.
   [ERROR DPL-0036] Detailed placement failed.
   Error: groute.tcl, 36 DPL-0036

Both legalizations in the global route stage now have the 400 um reach of the other stages. That change has not run. A second session on the same tree database routed with 15 iterations and went straight to antenna repair, without timing repair. Its first round found 2,205 antenna violations and inserted 713 jumpers on 650 nets, which left 1,758. The legalization inside the antenna repair then failed on one register (``u_capture.first_epoch[9]_reg``), so that session wrote no database either:

.. code-block:: text

   [INFO GRT-0012] Found 2205 antenna violations.
   [INFO GRT-0302] Inserted 713 jumpers for 650 nets.
   [INFO GRT-0012] Found 1758 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [ERROR DPL-0036] Detailed placement failed. No detailed route, antenna check after routing, fill or GDS exists for this floorplan, and no router DRC count. The streaming step was tried on a DEF of the clock tree database: all cells and SRAMs found their layouts, with no warning, and the power vias were written.
