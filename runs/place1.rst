place1: first placement of the full RTL
=======================================

The first run took the full RTL (43,086 cells after synthesis, 314,500 um2 with scan flops) through synthesis, floorplan, power grid, global placement, scan stitching and repair. Detailed placement then failed:

.. code-block:: text

   Total Placement Failures:         31
   [INFO DPL-0034] Detailed placement failed on the following 31 instances:
   [ERROR DPL-0036] Detailed placement failed.

Twenty-seven of the 31 cells sat in the strip between the south macro row and the core edge, at y = 11 to 44 um. The top edge of the south row had been snapped down to the 6.9 um grid, which left the strip 21.9 um high and only 11.9 um of rows outside the halo, four rows that global placement had already filled to the target density. Repair then added 8,814 buffers and resized 7,580 cells, and the standard-cell area grew from 0.31 to 0.46 mm2 in place, so the strip had no room left. The other four were repair buffers that ``repair_design`` had put over or beside a south-row macro, far from any free site.

Two further causes showed in the reports. The flow read the function-mode SDC with the test inputs left free, so ``scan_en`` was timed against clk_core. Repair built an 18-stage chain of ``buf_16`` for its 4,884 scan-enable pins, and that chain was the worst clk_core path (11.24 ns of arrival at ``u_sched.l1_epoch[9]_reg/SCE``). The design-wide slew limit of 0.5 ns also doubled the repair work, with 44,601 pins over it after global placement against 16,622 at the library's 1.5 ns.

Fix, in place2:

- The outer macro rows snap away from the die edge, so that each edge strip keeps at least its share of the free height, and a strip whose rows would be under 14 um closes up.
- Repair runs incremental global placement after ``repair_design``, to spread the new buffers before timing repair, and detailed placement may move a cell up to 1,000 sites and 200 rows.
- The flow reads the function-mode SDC as sign-off does, with ``scan_en`` and ``test_mode`` held low. The scan data pins of sky130hd keep their setup and hold checks under that case analysis, so shift paths are still repaired. Both test inputs get their input buffers in the scan stitching step.
- The SDC limits slew to 1.5 ns. The SRAM pins are still repaired to 0.5 ns, the default of the SRAM view, which the flow's run-time copy keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - place1
   * - clk_core worst slack after repair, ideal clocks
     - +0.043 ns
   * - clk_smp, clk_ahb worst slack after repair
     - +9.007 ns, +4.693 ns
   * - standard-cell area after repair
     - 458,000 um2
   * - repair buffers, resized cells
     - 8,814, 7,580
   * - run time, synthesis to repair
     - 25 min 39 s
   * - legal placement
     - failed, 31 cells

No hold, routing or DRC figures exist for this run, since it stopped before legal placement.
