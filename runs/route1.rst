route1: 30 um keep-outs, first global route at FFT_WIDTH 14
==========================================================

The netlist at FFT_WIDTH 14 has 36,890 cells and 275,732 um2 with scan flops. Each macro got a keep-out of 30 um in place of the 10 um halo of place2, counted out of the core with the clipping at the core edges. The outer rows were spread to the full core width, so the core came out at 2,241.12 by 1,569.44 um (1.43:1) with gaps of 89 um, of which the middle 29 um were soft-blocked rows. The floorplan check passed at 45.8%.

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [INFO GPL-1004] Minimum Feasible Density        0.6200 (cell_area / free_area)
   [INFO FLW-0002] 5_repair worst slack: clk_core 0.021, clk_smp 10.532, clk_ahb 3.774; tns 0.000
   max displacement          697.7 u
   [INFO FLW-0002] 6_legal worst slack: clk_core -1.942, clk_smp 10.542, clk_ahb 3.858; tns -0.000

A global route of the legal placement, with layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4 and ten congestion iterations, still overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            323750        224147           69.23%             8 /  2 / 9271
   met2            262720        263294          100.22%             1 / 10 / 75832
   met3            216713        108730           50.17%             4 /  2 / 1776
   met4            143123         86462           60.41%             1 /  5 / 18157
   Total           946306        682633           72.14%            14 / 19 / 105036

The block has 65% more routing resource than place2, and the demand is nearly the same, so the total usage fell from 118.8% to 72.1%. The overflow is no longer spread over the die. Four fifths of it lie over the three macros of the middle column, where the capacity is zero, on nets that the router pushed across them. The rest sits in the centre of the L1 channel (horizontal), in the centre of the north strip along the register file (horizontal), and in the open parts of the middle row, the capture unit and the scheduler between the surfaces (vertical). The L1 channel was the narrowest of the four: 87 um between the south row and the middle row, 27 um of rows outside the keep-outs, while the L5 channel over the centre column was 122 um because the middle row stood on its bottom edge and the snapshot is 30 um taller than the L1 surface.

Fix, in route2: the middle row is aligned at its top, so that the L1 channel gets those 30 um over the centre and east columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - place2
     - route1
   * - core, um
     - 2,169.36 x 1,498.72
     - 2,241.12 x 1,569.44
   * - keep-out or halo
     - 10 um
     - 30 um
   * - standard-cell area after repair, taps included
     - 368,500 um2
     - 346,900 um2
   * - clk_core worst slack at legal placement, ideal clocks
     - +0.106 ns
     - -1.942 ns
   * - global route usage, met1 to met4
     - 118.8%
     - 72.1%
   * - global route overflow
     - 217,339 (50 iterations)
     - 105,036 (10 iterations)

The clk_core miss at legal placement comes from cells that the legalizer moved up to 698 um away from their global placement. It was not repaired here, since the tree stage repairs setup and hold again. No clock tree, detailed route or DRC has run on this floorplan.
