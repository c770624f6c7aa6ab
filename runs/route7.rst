route7: cell padding, balanced sample and fabric trees, repair on the routed wires
================================================================================

route7 is built by ``make gds`` from the RTL of commit 52eb590 and the flow of commit 4ccbaf5, at the
pinned 12 threads. It keeps route6's outline, macro arrangement, density and global-route adjustments, and
changes three things, each from a cause that route6 showed (runs/route6.rst).

What route6 showed, and what changed
------------------------------------

Detailed route. Of the 10,798 violations that route6's stopped detailed route left, 8,768 were met1 shorts
and spacing faults, and two thirds of all of them lay in one strip of 400 by 200 um of the L5 channel, above
the middle row's west gap (``9_droute_drc.rpt`` counted by 200 um squares). The standard cells stood at a
third of the area there, and the nets with most faults were mid-fanout nets of a dense block of ``nand2_1``,
``o211ai_1`` and ``o22ai_1`` gates. The standard cells take about 8% of the core outside the macros, so
there is room to spread them. Every cell now keeps one free site on each side, in global placement
(``-pad_left``, ``-pad_right``) and in every legalization (``placement_padding`` in ``flow/common.tcl``).

The met1 global-route adjustment was the first suspect (``signoff help closing`` advises 0.6, 0.45, 0.2 and
0.15 on met1 to met4). Global route trials of 10 congestion iterations on route6's tree database
(``TRIAL_FROM=7_hold``) gave:

.. list-table::
   :header-rows: 1

   * - Adjustments met1 to met4
     - Result of the trial
   * - 0.1, 0.1, 0.05, 0.05 (route6's trial on its legal placement, and its stage of 30 iterations)
     - overflow 376 (99 in the stage), in the mouths of the middle row's openings
   * - 0.4, 0.2, 0.1, 0.05
     - overflow 3,058 in 2,469 gcells (met2 1,766), in the middle row and the L5 channel
   * - 0.6, 0.45, 0.2, 0.15; 0.6, 0.3, 0.15, 0.1; 0.25, 0.1, 0.05, 0.05; 0.3, 0.15, 0.05, 0.05
     - still overflowing after 10 iterations, so the router took the trunk's non-default rule off
       (GRT-0273) and started further rounds; each was stopped

Every raise of the met1 adjustment pushed the overflow into met2 at the middle row, whose openings carry all
the wiring between the two channels, so the adjustments stay at route6's.

Sample and fabric clocks. route6 clocked the free registers of clk_smp 2.5 ns and those of clk_ahb 1.7 ns
ahead of their gated registers at ss. That broke the port-register skew of both clocks and gave the hold
misses into the capture unit in both modes (worst -2.954 ns in shift mode, ``u_sched.window_start[4]_reg``
to ``u_capture.start_count[4]_reg``) and the removal miss on the sample reset. Each group of sinks on a net
of these two clocks now takes a level buffer for each gate stage that it lacks (``flow/yamba_acq/clock.tcl``).
On route6's legal placement, with placement parasitics at ss, the skew of clk_smp went from 3.610 to 2.029 ns
and that of clk_ahb from 2.409 to 1.353 ns.

Repair on the routed wires. New stages ``9_shift`` and ``9_repair`` (``flow/route_repair.tcl``) extract
the routed layout, repair hold in shift mode and then design rules, setup and hold in function mode, and
place only new and changed cells with every other cell locked. The procedures are shared with the late kit
update's ECO (``flow/eco_lib.tcl``). A test of the function session on route6's routed database (cell
padding off, since route6 was placed without it) took setup from -1.171 to +0.157 ns and hold from -0.678
to +0.100 ns on its extracted wires (27 buffers and 246 resized cells for 311 slew and 19 capacitance
misses, 43 cells upsized for setup, 227 hold buffers). Its first version then removed only the touched
nets' wires and ran the detailed router: in a new session the router does not keep the wires of the other
nets, and routed every net again over them, with 1,156,133 violations after its first iteration. That is
also why the late kit ECO took 4.5 hours on route5. The stage now removes every signal wire after the
incremental global route and routes the block from the guides, and the shift session leaves its touched
nets unrouted for the function session.

Capacity-0 gcells. A reduced experiment kept only the 249 nets of the north row's macros on route6's tree
database and moved the row by -5.0 to +0.5 um; every offset left the same count of capacity-0 gcells at the
write-face pins after five congestion iterations, so the row's offset from the gcell grid is not their
cause. The experiment is too small to give their cause; they stay as an allowed handful.

Global route
------------

.. code-block:: text

   met1            998771        272619           27.30%             0 /  0 /  0
   met2            848779        297222           35.02%             0 /  1 /  2
   met3            638058        153539           24.06%             1 /  0 / 24
   met4            423335         88729           20.96%             0 /  2 /  7
   Total          2908943        812109           27.92%             1 /  3 / 33
   [INFO FLW-0012] 8_groute: 2 overflowing gcells, 2 of them of capacity 0
   [INFO FLW-0002] 8_groute worst slack: clk_core 0.056, clk_smp 10.277, clk_ahb 2.927; tns 0.000
   [INFO FLW-0006] 8_groute worst hold slack: -0.965

Two gcells of capacity 0 over the north row's write-face pins overflow by one each (route6: nine). The worst
hold path is a removal check of the sample reset into the capture unit, left to the repair on the routed
wires. The stages from floorplan to global route took 22 minutes.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 60962.
   [INFO DRT-0199]   Number of violations = 40446.
   [INFO DRT-0199]   Number of violations = 38881.
   [INFO DRT-0199]   Number of violations = 9286.
   [INFO DRT-0199]   Number of violations = 1376.
   [INFO DRT-0199]   Number of violations = 1020.
   [INFO DRT-0199]   Number of violations = 651.
   [INFO DRT-0199]   Number of violations = 502.
   [INFO DRT-0199]   Number of violations = 259.
   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1905 net violations.

The route reached zero violations in 16 iterations and 35 minutes at 12 threads, with the free sites beside
each cell (route6: 10,798 after five iterations and 48 minutes at 8 threads, stopped). Its first iteration
had 60,962 violations against route6's 76,874, and the met1 shorts fell from 38,738 to 28,959 there.

The first antenna round placed 13,225 diodes on the 1,905 nets, and the router then routed the whole block
again: its next first iteration had 142,325 violations. Three such rounds would have taken about two hours,
so the run was stopped there (log ``9_droute_antenna_round_stopped.log``) and the stage started again from
the global route without antenna rounds (commit bacfa74), which repeats the same route. Antenna repair
moved to the repair stage, which routes the whole block again anyway, with one round after its route.
Repair on the guides ahead of that route was tried on route6's database: it placed 13,088 diodes, and the
reroute of their nets had not ended after ten minutes, with or without ``-allow_congestion``.

Repair on the routed wires
--------------------------

The shift session found 531 hold endpoints (worst -1.110 ns) on the extracted wires and placed 630 hold
buffers, 615 of them ``dlygate4sd3_1``. The function session then read:

.. code-block:: text

   [INFO FLW-0002] 9_repair_start worst slack: clk_core -0.926, clk_smp 10.001, clk_ahb 3.261; tns -3.897
   [INFO FLW-0006] 9_repair_start worst hold slack: -0.304
   [INFO RSZ-0034] Found 335 slew violations.
   [INFO RSZ-0036] Found 76 capacitance violations.
   [INFO RSZ-0039] Resized 244 instances.
   [INFO RSZ-0038] Inserted 32 buffers in 382 nets.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0046] Found 159 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 162 hold buffers.
   [INFO FLW-0002] 9_repair_repaired worst slack: clk_core 0.083, clk_smp 10.518, clk_ahb 2.355; tns 0.000
   [INFO FLW-0006] 9_repair_repaired worst hold slack: 0.101

The route of the whole block from the guides reached zero violations in about 20 minutes. Its antenna round
found 1,893 nets and placed 13,426 diodes, and the router then stopped at once: ``[ERROR DRT-0352] Input route
guides are congested`` (log ``9_repair_antenna_failed.log``). The round's own incremental global route left
the guides over capacity. Since the stage writes its database only at its end, the route was lost, and the
stage was run again without an antenna round (commit 4ccbaf5). The block is therefore routed without
antenna diodes.

The stage was run again without the antenna round. Its repair, placement and route repeated the figures
above, and its route reached zero violations again. The final stage then read on the extracted wires:

.. code-block:: text

   [INFO FLW-0002] 6_final worst slack: clk_core -1.453, clk_smp 10.220, clk_ahb 2.021; tns -15.602
   [INFO FLW-0006] 6_final worst hold slack: 0.095

The repair had met setup on the first route's wires (+0.083 ns). On the second route, the twelve worst paths
all pass one net of the L1 butterfly, driven by the repair buffer ``wire4367`` (a ``clkbuf_1``) with 0.316 pF
and a slew of 5.7 ns at ss, from ``u_corr_l1.u_fft.u_butterfly.redundant_re_4[20]_reg`` to the
``window_re_5`` registers. The second route took that net a longer way than the first. No repair runs after
the second route: a third route of the whole block could move other nets in the same way, and a change on
the routed database that does not route the block again is not available with this router (see above).

Sign-off
--------

``signoff run signoff/yamba_acq.toml -j 4 --record`` on the final database and GDS, in both modes at ss, tt
and ff:

.. code-block:: text

   SIGNOFF FAIL yamba_acq (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings,
     routing, power, ir, drc, lvs, parasitics, record; open: antenna, slack, clocks, electrical
   figures: ... cell_area_um2=3.8677e+05 wire_length_um=5.6811e+06 power_mw=84.114 period_ns=12.218
     setup_slack_ns=-2.1336 hold_slack_ns=0.08688 ... die_aspect_ratio=1.3943

The twelve failed checks failed only on signoff/pending, which still held route6's rows for them: each says
``nothing fails under the pending row ...: remove the row``, and every other item of them passed (gatesim 24
of 24, LVS, DRC, routing markers, IR, power 84.1 mW, parasitics, crossings, equivalence). Those rows were
then removed; the whole run was not repeated. Against route6:

.. list-table::
   :header-rows: 1

   * - Check
     - route6
     - route7
   * - routing markers, DRC, LVS
     - about 9,880, about 1,790, 306 shorts
     - pass, pass, pass
   * - antenna
     - 1,850 nets
     - 1,893 nets (no diodes)
   * - setup at ss
     - -2.147 ns, 72 endpoints
     - -2.134 ns, 28 endpoints, TNS -26.24 ns
   * - hold, recovery, removal
     - hold -2.954 ns, removal -0.637 ns
     - pass in both modes at every corner (worst hold +0.087 ns)
   * - port-register skew at ss
     - clk_smp 2.455, clk_ahb 1.692, clk_core 0.608 ns
     - clk_smp 1.094 ns, clk_ahb pass, clk_core 1.537 ns
   * - clock-pin slew at tt
     - 266 ps on 19 pins
     - 212 ps on 1 pin
   * - slew and capacitance at ss
     - 2,745 and 421 pins
     - 1,374 and 216 pins

Own scripts
-----------

``make own-checks`` with ``6_final.spef`` for every corner:

.. code-block:: text

   FAIL func ss_100C_1v60: clk_core insertion 6.446 ns at u_sched.det1_lag[7]_reg/CLK over 3.5 ns
   FAIL func ss_100C_1v60: clk_core skew 2.976 ns over 0.6 ns

Late kit ECO on route7
----------------------

``make eco`` started from route7's final database and extraction. Its first run stopped in the repair with
``RSZ-0074`` (a global route that reached 8 of net425's 9 pins), since it estimated wires on the global
routes; the ECO now repairs on its own extraction with the corrected rules (commit d60ffcb). The second run:

.. code-block:: text

   [INFO FLW-0002] 0_signed worst slack: clk_core -1.453, clk_smp 10.220, clk_ahb 2.021; tns -15.602
   [INFO FLW-0002] 0_corrected worst slack: clk_core -2.335, clk_smp 9.336, clk_ahb 1.986; tns -36.288
   [INFO FLW-0041] replaced 1183 delay buffers by sky130_fd_sc_hd__buf_1, 1305 xor and 364 xnor gates by drive 2
   [INFO FLW-0002] eco_swapped worst slack: clk_core -2.315, clk_smp 9.331, clk_ahb 3.984; tns -37.040
   [INFO FLW-0006] eco_swapped worst hold slack: -1.516
   [INFO FLW-0002] eco_repaired worst slack: clk_core 0.016, clk_smp 10.252, clk_ahb 3.984; tns 0.000
   [INFO FLW-0006] eco_repaired worst hold slack: 0.050
   [INFO FLW-0042] 2149 cells added, 3131 resized, 1517 moved and 0 removed; 9151 nets touched

Its route of the whole block from the guides ended after 25 iterations with 12 violations, and the ECO's
final stage then read, on the corrected extraction:

.. code-block:: text

   [INFO FLW-0002] 6_final worst slack: clk_core -8.901, clk_smp 8.299, clk_ahb 3.967; tns -1044.943
   [INFO FLW-0006] 6_final worst hold slack: -0.134
   BANNED COUNT PASS: no banned instance among 411245 in build/yamba_acq_eco/6_final.odb

The banned count is zero, but the route of the whole block undid the repair (+0.016 ns before it): the
worst paths now run between units far apart (``u_corr_l5.u_nco.products_odd_1[16]_reg`` to
``u_corr_l1.u_fft.u_butterfly.redundant_im_4[46]_reg``, -8.901 ns), which the ECO changed nowhere near. Their
cause was not examined. No sign-off of the ECO level ran, and no hand-off view of either level was built.

The other own scripts:

.. code-block:: text

   FOUR STATE PASS
   SCAN SHIFT PASS
   CLOCK TREE FAIL
   POWER idle 4.2746 mW in standard cells, 6.7238 mW in all, 2.4492 mW in macros
   POWER workload 35.5412 mW in standard cells, 56.0660 mW in all, 20.5248 mW in macros
   IDLE POWER PASS: 12.0 %
   UTILIZATION PASS: 46.0 %
