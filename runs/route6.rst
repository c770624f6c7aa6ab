route6: the new outline through to GDS
======================================

route6 is the first layout of the outline that counts cells and macros at 46% of the core, built by
``make gds`` at the pinned 8 threads from the RTL of commit 52eb590 (the register file and capture gates) and
the flow of commit 6736894. Its first attempts stopped at the global route, and what each showed is
kept below. It replaces route5's floorplan, clock tree and repair stages.

Floorplan
---------

The netlist has 277,235 um2 of standard cells with scan flops and 2,385,755 um2 of macros, so 46% gives a
core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394). The
utilization script reads 46.0% on the first floorplan. The openings of each macro row were sized from the nets
that crossed them in route5 (``scripts/crossing_nets.tcl``). On route6's placement the busiest opening carries
63% of its met2 and met4 tracks:

.. code-block:: text

   row 0 (south):  west_end  49.7 um  162 tracks   33 nets 20.4 %   gap_1 151.8 um  495 tracks 151 nets 30.5 %
                   gap_2    239.7 um  781 tracks  324 nets 41.5 %   east_end 356.5 um 1162 tracks   2 nets  0.2 %
   row 1 (middle): west_end 150.0 um  489 tracks   31 nets  6.3 %   gap_1 180.0 um  586 tracks 273 nets 46.6 %
                   gap_2    439.8 um 1432 tracks  725 nets 50.6 %   east_end 459.1 um 1495 tracks   2 nets  0.1 %
   row 2 (north):  west_end 188.6 um  613 tracks   32 nets  5.2 %   gap_1 213.0 um  693 tracks 439 nets 63.3 %
                   gap_2    318.8 um 1038 tracks  268 nets 25.8 %   east_end  77.3 um  252 tracks   0 nets  0.0 %

The east ends of the south and middle rows carry almost nothing, because the placer keeps both correlators
in the western and middle parts of their channels. They are left for a later arrangement.

Global route trials
-------------------

The first placement of the new outline at the old density of 0.6 packed each correlator into a dense block
in the middle of its channel. Its global route (15 congestion iterations, adjustments 0.2, 0.2, 0.1 and 0.1
on met1 to met4) used 30% of the block's tracks and overflowed by 1,911, against route5's 100,286. The
overflow lay at the edges of those blocks and at the macro corners next to them.

.. code-block:: text

   Total          2723186        817154           30.01%            11 / 13 / 1911

At a density of 0.4 and adjustments of 0.1, 0.1, 0.05 and 0.05, a trial of 10 iterations on the legal
placement overflowed by 376, mostly on met2 at the mouths of the middle row's openings. The stage itself
(30 iterations) ended at 99:

.. code-block:: text

   met2            848779        297719           35.08%             0 /  1 / 11
   met3            638058        172622           27.05%             2 /  0 / 66
   met4            423335         87816           20.74%             0 /  1 / 22
   Total          2908981        857375           29.47%             2 /  2 / 99

Two variants from the same tree gave 112 (met3 and met4 unadjusted) and 88 (50 iterations). In all three the
congestion report lists only gcells of capacity 0 and usage 1 on the row above the top edge of the north
row, where the write-face pins of the L5 macros are reached through a gcell that the macro view and its met1
and met2 keep-out block. The stage now stops on any other overflowing gcell, or on more than 20 such ones.

Clock tree
----------

No delay buffer stands in the tree. On placement parasitics at ss the clock script gives for clk_core an
insertion of 4.996 ns and a skew of 1.942 ns over 3,948 sinks, against 3.5 and 0.6 ns, and seven of 4,619 clock
pins see more than 150 ps at tt (worst 261 ps). By sink group (ns):

.. code-block:: text

   near leaf-gated registers (sched, combine)      803  3.866 to 4.641
   near registers and synchronizers                 82  3.054 to 4.166
   result queue storage (gate on the near net)     516  3.605 to 3.884
   L1 leaf-gated registers                         243  4.270 to 4.996
   L1 registers and SRAM clock pins               1082  3.603 to 4.698
   L5 leaf-gated registers                         237  4.142 to 4.691
   L5 registers and SRAM clock pins                984  3.491 to 4.780

The spread inside each branch, about 1 ns, comes from the tree builder's binary trees below the branch
buffers: 1,000 registers over a 2.8 mm channel take four to five levels of 0.35 to 0.6 ns, with unequal wire
on each. Three arrangements were tried, the first two on a placement of the new outline with the frozen RTL
at density 0.6, the third on route6's own placement, all on placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - the tree builder below the trunk and the unit gates, SRAM pins on their nets
     - 5.494
     - 2.852
   * - branch buffers beside each gate, leaf gates one level higher, a level buffer on the near branch, SRAM
       pins on the nearest leaf net, clusters of 40 within 150 um
     - 4.248
     - 1.443
   * - as the second with clusters of 24 within 80 um, a leaf buffer for each SRAM pin and for far pins, a
       buffer at the trunk end
     - 4.996
     - 1.942

The second gave the lowest figures, but 1,412 of its clock pins saw more than 150 ps at tt, the sign-off
limit. The third keeps every pin but seven within it, and is the one in the flow.

Global route and repair
-----------------------

The stage's first runs showed three faults, each fixed before the next:

- The repair on the global-route parasitics ended with GRT-0232 in its incremental route on the same capacity-0
  pin gcells. Without that repair the route held nets detoured by millimetres (one net of 92 um half-perimeter
  had 5.4 mm of guides), and timing on its parasitics read -33.751 ns with a TNS of -1,597 ns. With
  ``-allow_congestion`` on the incremental route, a trial of the same tree went from -3.427 ns (TNS -169 ns)
  to +0.044 ns in 55 s.
- ``repair_antennas`` on the guides placed 10,685 diodes on 5,035 nets, and their incremental route had not
  ended after 25 minutes. Antennas are repaired after the detailed route instead.
- A detailed route started from the unrepaired route had 79,125 violations after its first iteration and
  55,918 after its second; it was stopped, since its timing rested on the detoured nets.

The stage as committed (repair of design rules and setup on global-route parasitics, 30 congestion
iterations) ended as follows. The repair placed 1,078 buffers on 909 nets and fixed 49 of 49 setup
endpoints but one:

.. code-block:: text

   Total          2908984        854882           29.39%             2 /  3 / 106
   [INFO FLW-0012] 8_groute: 9 overflowing gcells, 9 of them of capacity 0
   [INFO FLW-0002] 8_groute worst slack: clk_core -0.161, clk_smp 5.919, clk_ahb 2.948; tns -0.161
   [INFO FLW-0006] 8_groute worst hold slack: -0.900

Hold misses on 54 of the paths in the stage's hold report in function mode, all on the reset and reset-state paths of
the sample domain into the capture unit (worst -0.900 ns, ``u_rst_smp.stage[1]_reg`` to
``u_capture.start_count[6]_reg``), which the hold stage had met on placement parasitics. The layout picture
``runs/yamba_acq_groute.png`` (made by ``flow/picture.py`` from the legal placement and the congestion report
of this stage) marks the nine gcells in red along the top edge of the north row. That picture now holds route11's (runs/route11.rst); route6's is in the history of the file at the commit that
added this record.

Detailed route
--------------

The detailed route started from this global route with the committed settings (64 iterations at most,
three antenna rounds, 8 threads). Its violations fell by about a quarter an iteration, nearly all met1 shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76874.
   [INFO DRT-0199]   Number of violations = 55146.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        138      0      1      0      3      0      0
   Metal Spacing        0   7595      0   1111      0    544      4
   Short                0  38738      9   5993      1    860    144

At about nine minutes an iteration it would not have ended within the session, and the database is written
only at its end, so it was stopped after two iterations and started again with ``DROUTE_ITERATIONS=4
ANTENNA_ROUNDS=0`` (iterations 0 to 4, no antenna round), as route5 was. A make of the committed settings
does not repeat that route. The met1 shorts point at the global-route adjustment of met1, which this run
lowered from 0.2 to 0.1: met1 carries 1,999 of the 5,846 mm of wire, and the sign-off tool's notes on closing (``signoff help closing``)
advise 0.6 on met1 for sky130hd. That change, which moves wire to met2 to met4 where the global route used
21 to 35% of the tracks, is the next run's first item.

The shortened route ran its five iterations in 48 minutes and left 10,798 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76874.
   [INFO DRT-0199]   Number of violations = 55146.
   [INFO DRT-0199]   Number of violations = 51698.
   [INFO DRT-0199]   Number of violations = 20170.
   [INFO DRT-0199]   Number of violations = 10798.
   [INFO ANT-0002] Found 1850 net violations.
   [INFO FLW-0002] 6_final worst slack: clk_core -1.275, clk_smp 6.079, clk_ahb 3.279; tns -31.614
   [INFO FLW-0006] 6_final worst hold slack: -1.206

Sign-off
--------

``signoff run signoff/yamba_acq.toml -j 8`` ran on the final database and GDS in both modes at ss, tt and
ff:

.. code-block:: text

   SIGNOFF FAIL yamba_acq (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings,
     power, ir, parasitics, record; open: routing, antenna, drc, lvs, slack, clocks, electrical

Passed: lock, design, size, bench, coverage, mutants, corners, grid, placement, constrained, exceptions, sdc,
macros and goals (die area 5,895,840 um2 and aspect 1.394 within the new goals). Seven checks stopped with
an error, because the final netlist names a net and a cell alike (``clk_core_near`` and 143 more), which
Yosys refuses: the nets that ``flow/yamba_acq/clock.tcl`` and the scan-enable tree of ``flow/repair.tcl``
create took the names of their buffers. Both scripts now name such nets apart, which needs a new run from
the repair stage. The failing checks, by route5's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - route5
     - route6
   * - routing markers
     - 17,507
     - about 9,880 (met1 shorts 6,384, met1 spacing 1,772, met2 shorts 1,161)
   * - DRC results in the GDS
     - 84,643
     - about 1,790 (m1.2 1,272, m2.2 297, m1.7 104)
   * - LVS
     - 501 shorts and 198,156 faults on the SRAMs' inner met1
     - 306 shorts; no SRAM edge fault
   * - antenna
     - 1,542 nets
     - 1,850 nets (no antenna round ran)
   * - setup at ss
     - -6.702 ns
     - -2.147 ns, 72 of 9,546 endpoints, TNS -66.14 ns
   * - hold
     - -5.766 ns (shift)
     - -2.954 ns; -1.148 ns at ss in function mode on 138 endpoints
   * - removal at ss
     - 
     - -0.637 ns, 16 endpoints (sample reset into the capture unit)
   * - clock-pin slew at tt
     - 1,660 ps
     - 266 ps, 19 of 4,510 pins over 150 ps
   * - port skew at ss
     - clk_core 0.710 ns
     - clk_smp 2.455 ns, clk_ahb 1.692 ns, clk_core 0.608 ns
   * - slew over 1.5 ns at ss
     - 10,916 pins
     - 2,745 pins (worst 4.6 ns), 421 pins over capacitance

A copy of the final database with those 144 nets renamed (``clknet_`` in front of the name, no other
change) was run with ``signoff run -D build=build/route6_named --only
gatesim,equiv,rtl,structure,crossings,power,ir``: all seven pass: gatesim (24 of 24 runs on the synthesized and
final netlists), equiv, rtl, structure, crossings, power (84.0 mW on the workload) and IR, with static drop
from the 37 met5 pin shapes of each rail.

The parasitics check fails on 130 nets with no or partial parasitics, opens of the unfinished route. The
record check fails because runs/signoff.csv holds route5's figures and has no aspect ratio.

Own scripts
-----------

``make own-checks`` with the final database and ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four_state
     - pass
   * - scan_shift
     - pass
   * - clock_tree
     - fail: clk_core insertion 6.076 ns and skew 3.488 ns at ss (limits 3.5 and 0.6 ns)
   * - idle_power
     - pass: 4.105 mW idle against 34.907 mW full load, 11.8% (limit 15%; route5 17.3%)
   * - utilization
     - pass, 46.0%

The idle power passes with the register file and capture gates and a tree without delay buffers. The
clock tree is slower on the routed wires than on placement parasitics (4.996 and 1.942 ns) because its nets
run through the unfinished route.
