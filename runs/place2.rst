place2: legal placement, and the first congestion map
=====================================================

With the fixes of place1, the flow reached legal placement. The netlist had 43,000 cells and 309,300 um2 with scan flops, which set a core of 2,169.36 by 1,498.72 um at 46.0%. The widest macro row (2,169.3 um) set the width, so the core came out at 1.45:1 and the macros of the outer rows stand flush with the east and west core edges. Repair inserted 1,998 buffers and resized 2,226 cells, against 8,814 and 7,580 in place1, and detailed placement moved no cell out of reach:

.. code-block:: text

   [INFO FLW-0003] stitched 4766 scan flops into 8 chains with 2 lockup latches
   [INFO FLW-0002] 5_repair worst slack: clk_core 0.234, clk_smp 10.528, clk_ahb 3.038; tns 0.000
   max displacement          572.0 u
   [INFO FLW-0002] 6_legal worst slack: clk_core 0.106, clk_smp 10.520, clk_ahb 2.990; tns 0.000

Timing is at ss_100C_1v60 with ideal clocks, 5% derates (10% on the SRAM macros), the setup uncertainties and estimated wires. The worst clk_core paths are all inside the L1 butterfly multiplier, from the twiddle and operand registers of edge 2 to the partial-product registers of edge 3 (``u_corr_l1.u_fft.u_butterfly.coef_im_2[12]_reg`` to ``partial_im_3[89]_reg``, +0.106 ns). The worst clk_ahb paths run from ``ahb_haddr[5]`` into the AHB front end (``u_regs.state[2]_reg``, +2.99 ns), and the sample bus has over 10 ns to spare. The worst hold slack before the clock tree is +0.047 ns, on the sample bus inputs.

A global route on met1 to met4 of this placement, which is not yet a flow stage, shows that the floorplan cannot be routed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            152216        188389          123.76%            15 /  2 / 57813
   met2            151018        234728          155.43%             2 / 16 / 98444
   met3            164699        152870           92.82%            13 /  3 / 26073
   met4            105943        105808           99.87%             2 /  9 / 35009
   Total           573876        681795          118.81%            32 / 30 / 217339

The SRAM LEFs block met1 to met4 over each whole macro and no signal may use met5, so every wire runs in the channels, strips and gaps, about 0.87 mm2 of the core. The global route needs 6.33 m of wire there. At this cell area, 46% leaves channels with 47 to 81 um of rows and edge strips with 19 and 43 um, too narrow for the logic they must carry, and the outline or the macro arrangement has to change before the RTL freeze fixes it. The global route took 31 minutes with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - place1
     - place2
   * - stage reached
     - repair (legalization failed)
     - legal placement
   * - clk_core worst slack, ideal clocks
     - +0.043 ns
     - +0.106 ns
   * - clk_smp, clk_ahb worst slack
     - +9.007 ns, +4.693 ns
     - +10.520 ns, +2.990 ns
   * - worst hold slack, ideal clocks
     - not measured
     - +0.047 ns
   * - standard-cell area after repair, taps included
     - 458,000 um2
     - 368,500 um2
   * - global route overflow, met1 to met4
     - not run
     - 217,339
   * - run time, synthesis to legal placement
     - 25 min 39 s (to repair)
     - 13 min 38 s

The SRAM timing is typical only, so every macro-path slack here is an estimate. No clock tree, detailed route or DRC has run yet.
