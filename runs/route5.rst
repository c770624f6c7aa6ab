route5: first full pass to GDS and the first whole sign-off run
==============================================================

route5 is route4's floorplan and placement with the scan chains of commit 4b2d219 (every chain ends on a
clk_core flop, 4 lockup latches) and the global route stage of commit 61ebf7a (no repair on the global-route
parasitics). It ran in a build folder of its own, with 6 threads up to the global route and 12 for the
detailed route, so a rebuild at the pinned 8 threads need not repeat it exactly. The global route overflows,
so the detailed route was stopped after five iterations (``DROUTE_ITERATIONS=4``, iterations 0 to 4) with no
antenna round (``ANTENNA_ROUNDS=0``). That is 1 h 54 min on 12 threads. The full 64 iterations and three
antenna rounds of the committed settings were not run.

.. code-block:: text

   [INFO FLW-0002] 7_cts worst slack: clk_core -0.490, clk_smp 10.241, clk_ahb 3.042
   Total          1014514        728219           71.78%            12 / 16 / 100286
   [INFO FLW-0002] 8_groute worst slack: clk_core -5.056, clk_smp 10.142, clk_ahb 2.167
   [INFO DRT-0199]   Number of violations = 337626.
   [INFO DRT-0199]   Number of violations = 262242.
   [INFO DRT-0199]   Number of violations = 238178.
   [INFO DRT-0199]   Number of violations = 204049.
   [INFO DRT-0199]   Number of violations = 188649.
   [INFO ANT-0002] Found 1542 net violations.
   Total wire length = 5024101 um.
   [INFO FLW-0002] 6_final worst slack: clk_core -7.074, clk_smp 9.596, clk_ahb 1.159

The router's violations fall by about a tenth an iteration, and 188,649 remain, so this layout is not clean
and its timing, power and drop figures rest on wires with shorts and detours. The cause is the one that
route1 to route4 found: the global route overflows by about 100,000, nearly all on met2 and met4 where nets
cross the macro rows through the gaps and row ends. The final timing (OpenRCX, one nominal extraction for both
corners) misses setup by 7.074 ns on clk_core, with a total of -444.212 ns, and hold by 0.335 ns in function
mode and 5.716 ns in shift mode. The clock tree stage had met setup to -0.490 ns on placement parasitics.

The layout was streamed to GDS from the final DEF (``make gds``): every LEF cell found its layout and no
warning was written. Filler cells were placed after routing.

Sign-off
--------

``signoff run signoff/yamba_acq.toml -D build=<route5 folder> -j 10 --record`` ran every check, in both modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in 22 minutes:

.. code-block:: text

   SIGNOFF FAIL yamba_acq (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks,
     electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=3.6721e+06 core_area_um2=3.5905e+06 cell_area_um2=3.5881e+05
     wire_length_um=5.0241e+06 power_mw=85.23 setup_slack_ns=-6.7021 hold_slack_ns=-5.7664

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on the synthesized and final netlists),
size, equiv, rtl, structure, crossings, placement, macros, grid, power (85.23 mW on the workload), ir, corners,
parasitics, sdc, constrained, exceptions and goals. Each failing check has a row in signoff/pending with its
figures. The failures of routing, antenna, drc and lvs come from the unfinished detailed route. The slack
and electrical failures add the missing repair after the tree: the scan-enable net reaches its flops with
up to 494.8 ns of slew on the routed wires.

The own scripts (``make own-checks`` on the final database with the hand-off SPEF files):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four_state
     - pass (RTL, synthesized and final netlists)
   * - scan_shift
     - pass, 8 chains of 563 and 564 flops
   * - clock_tree
     - fail: clk_core insertion 9.911 ns and skew 4.376 ns at ss (limits 3.5 and 0.6 ns)
   * - idle_power
     - fail: 6.274 mW idle against 36.164 mW full load, 17.3% (limit 15%)
   * - utilization
     - pass, 45.7%

The hand-off views (``make handoff``) were written from this database: LEF, netlist, SDC, and SPEF and
Liberty at each corner. The three SPEF files are equal, since the platform has one set of extraction rules.
