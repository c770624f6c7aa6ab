route2: middle row aligned at its top, and the first clock tree
================================================================

The floorplan of route1 was kept, except that the middle row now stands on its top edge. The L1 channel grew from 87 to 117 um over the centre and east columns, and the L5 channel over the centre shrank from 122 to 94 um. The trial global route hardly moved:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            323451        216907           67.06%             9 /  1 / 6213
   met2            262644        257731           98.13%             1 /  9 / 73292
   met3            216919        105431           48.60%             4 /  1 / 1439
   met4            143078         83052           58.05%             1 /  4 / 15459
   Total           946092        663121           70.09%            15 / 15 / 96403

The horizontal overflow in the L1 channel fell, but three quarters of the overflow still lay over the macros, now on vertical edges across all three rows. With the outer rows flush against the core edges, a wire from a channel to the far face of a macro (the write face of the south and north rows) can only pass through the two gaps of the row, and the code memories and the east banks have a gap on one side only. The router pushed such wires straight across the macros. The open parts of the middle row, west of the snapshot and between the surfaces, were also overfull in the vertical direction.

Fix, in route3: each row ends 30 um inside the core, so the keep-outs reach the core edges and every row has a vertical channel at both ends, and the gaps are pure keep-out.

The first clock tree was built on this placement with the stock options of the tree builder. The unit gates sat at the middle of the die, one in each correlator's channel, and the SRAM clock pins joined the register tree after it was built. The tree was far from its limits at the slow corner, and setup was missed after repair:

.. code-block:: text

   clk_core latency 4.951 to 7.821 ns, skew 2.870 ns
   [INFO RSZ-0032] Inserted 942 hold buffers.
   [INFO FLW-0002] 7_cts worst slack: clk_core -4.236, clk_smp -1.513, clk_ahb 1.878; tns -0.000

The tree builder put the clk_core root buffer at the middle of the sinks, so the port drove 0.26 pF of wire (0.85 ns). It also balanced the gated branches with chains of up to eighteen delay buffers (0.21 ns each) behind the gates. Clock trials on this placement, without repair, gave these latencies for clk_core at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core latency, ns
     - Skew, ns
   * - stock options, no gate placement
     - 5.100 to 8.106
     - 3.006
   * - root buffer at each pin, gates at the middle
     - 6.666 to 10.347
     - 3.681
   * - the same, built net by net (-clk_nets), no balancing
     - 2.450 to 7.035
     - 4.586
   * - the same, then delay chains on each early leaf (two rounds)
     - 7.322 to 14.522
     - 7.200

The flow keeps the root buffers at the pins, fixed so that the tree builder can't move them, and the stock balancing. Nothing tried met the limits of 3.5 ns and 0.6 ns. The deepest branches pass two gates, the unit gate and a leaf gate from synthesis, and each buffer level at the slow corner costs 0.4 to 0.7 ns.
