route10-eco: the late kit ECO on route10, and a timing stage on the corrected extraction
======================================================================================

The late kit ECO (``make eco``) on route10's final database, the block's layout (runs/route10.rst). The
stages up to ``eco_repair`` ran with the flow of commit 9d0fa08 (the stages of the sixth build on route9a,
runs/route9a_eco.rst); the timing stage ``eco_timing`` is new (flow/eco_timing.tcl, commits 05ccd8d and
after). Every stage ran at the pinned 12 threads in the build folder kept between sessions.

Stages up to the repair on the routed wires
-------------------------------------------

- Start: route10's final database read setup +0.139 ns and hold +0.095 ns on the flow's extraction, and
  setup -0.567 ns (TNS -3.038 ns) and hold +0.079 ns on the same wires extracted with the corrected deck
  (``eco_placed.log``).
- Swaps (flow/eco.tcl): 1,007 delay buffers replaced by ``buf_1``, 1,311 XOR and 364 XNOR gates of drive 1
  by drive 2 (hold then -1.454 ns); 604 diodes at the violating pins of route10's 519 antenna nets. The
  repair on the estimate reached setup +0.009 ns and hold +0.050 ns; 2,428 cells added, 2,926 resized and
  1,796 moved, 8,892 nets touched.
- Shift-mode hold on the estimate (flow/eco_hold.tcl): -0.573 to +0.051 ns with 758 buffers.
- Route of the whole block (flow/eco_route.tcl, clock wires kept): the global route overflowed in 1 gcell
  of capacity 0; the detailed route ran 36 iterations in 62 minutes and ended at 2 violations:

      90025, 58731, 49278, 18696, 8146, 4906, 2390, 1424, 1117, 922, 483, 325, 91, 41, 37, 37, 8, 8, 8, 5,
      5, 4, 4, 4, 4, 4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2

- Repair on the routed wires (flow/eco_repair.tcl, corrected nominal extraction): shift-mode hold -0.835 to
  +0.100 ns with 374 buffers; function mode read setup -2.692 ns (TNS -92.566 ns) and hold -1.110 ns and
  reached +0.213 and +0.100 ns on its estimate with 286 cells added, 157 resized and 86 moved (1,097 nets
  touched); its route among the kept wires reached 0 violations in its 23rd iteration:

      32701, 15683, 13425, 5656, 2625, 1945, 1383, 1217, 898, 801, 470, 330, 163, 119, 119, 116, 111, 266,
      46, 12, 1, 1, 0

Sign-off of the ECO without the timing stage
--------------------------------------------

``make signoff-command-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on that database (antenna session
without a round and the final session after ``eco_repair``; run at commit 9d0fa08): SIGNOFF FAIL with 23
checks passing, frozen among them. Routing, DRC and LVS failed only on their pending rows, since they now
pass: the router's 2 violations of the route of the whole block were gone after the repair's route. Open:
antenna (871 nets), slack at ss (setup -0.723 ns on 14 endpoints, from ``u_combine.front_l1_power[8]_reg``
to ``u_combine.back_power[12]_reg``; recovery -0.707 ns on 37, from ``u_rst_core.stage[1]_reg`` to
``u_corr_l1.load_count[2]_reg``), clocks (clk_core's port-register skew 1.113 ns at ss and 0.595 ns at tt,
one clock pin at 188.0 ps at tt) and electrical (11,432 pins over the slew limit at ss, worst 9.558 ns at
``u_capture.start_count[9]_reg/RESET_B``; 164 over capacitance).

Timing stage on the corrected maximum and minimum extraction
------------------------------------------------------------

The repair on the routed wires extracts with one nominal deck, the corrected platform rules, for both of
its corners; sign-off's corners of the ECO level read the kit's maximum, nominal and minimum rules, each
with the update's 10% on met1 to met4. The new stage ``eco_timing`` (flow/eco_timing.tcl, settings in
flow/yamba_acq/eco_timing.tcl) extracts the slow corner with the corrected maximum rules and the fast corner
with the corrected minimum rules, reads the SDC again after the parasitics, as the block's ``9_eco`` does,
repairs setup and hold with margins of 0.1 ns and the banned cells left out, places only new and resized
cells, and routes the touched nets among the kept wires of the others.

Its first build ran one round (commit 05ccd8d). Its start read setup -0.723 ns, sign-off's figure at ss to
the picosecond, and the repair reached +0.102 ns on its estimate with 13 cells added and 14 resized (64
nets touched, routed to 0 violations in 7 iterations). The trial sign-off after it (``make
signoff-command-eco``, not recorded) read recovery passing and setup -0.869 ns on 5 endpoints (TNS
-2.236 ns, against -3.905 ns on 14): the repair had resized ``u_combine.front_l1_power[8]_reg``, its Q net
was routed again, and the incremental global route took it round the east half of the middle macro row,
5,941 um of guides from x 1,511 to 2,856 um and y 759 to 1,925 um for pins within 190 by 125 um (1,092 fF
at sign-off's ss corner, and 8.3 ns from the register's output to the next gate's).

The stage now runs rounds of extraction, repair and route (``eco_timing_rounds`` 3), each on the wires
that the last round routed, and ends with an extraction. The rounds read, at their start, setup -0.723,
-0.869, -0.451 and -0.527 ns at the flow's slow corner; each repair met its estimate, and each route of the
touched nets (64, 12 and 6 of them) ended at 0 violations, and each took the same net the same way round,
since the gap between the surfaces that its pins straddle has no free track left among the kept wires.
Hold stayed at +0.104 ns. A trial sign-off of that build (``make signoff-command-eco``, not recorded) read
setup -0.527 ns on 3 endpoints at ss, all from that register, recovery and hold passing, and routing, DRC
and LVS passing.

Guides over the pins' box
-------------------------

The gap has tracks that the global router does not count: its layer adjustments hold back a share of each
gcell, and the detailed router may move the kept wires of other nets near a violation. So the stage now
gives each touched net whose guides run over three times its pins' box plus 300 um guides over that box,
grown by 10 um, on met1 to met4 (flow/guide_boxes.tcl, settings in flow/yamba_acq/eco_timing.tcl, commit
11a7526), and the detailed router routes it there. This build ran in a trial folder of its own, by hand
with the committed files and the pinned 12 threads, and its database was taken into the ECO build folder
with the stage's key. In its first round ``u_combine.front_l1_power[8]`` got its box (5,941 um of guides
for a box of 308 um), and the route of the 64 touched nets went from 732 violations to 0 in 9 iterations:

    732, 248, 235, 106, 53, 14, 9, 9, 0

The rounds then read setup -0.723, -0.214, -0.126 and +0.070 ns and hold +0.061, +0.103, +0.103 and
+0.103 ns at their starts; the later rounds touched 10 and 4 nets, none of them a detour, and each route
ended at 0 violations. The worst path left after the first round runs from ``u_corr_l1.op_bin_reg`` to
``u_corr_l1.code_loading_reg`` through six repeaters of a long net.

The ECO's electrical misses
---------------------------

The route of the whole block makes nets longer than the block's own route did: the total wire length went
from 5,836,660 um (route10, ``9_eco``) to 6,420,971 um, and 233 nets have more than twice their capacitance
on route10 and 0.1 pF more (the flow's final SPEF of each, compared net by net); net2459, the capture
unit's reset net behind ``wire2459``, went from 0.312 to 1.206 pF, and its 43 reset pins see 9.558 ns of
slew at ss. The cause lies in the global route's congestion iterations. Trial global routes of the ECO's
placed database (``eco_held``, by hand in a probe folder, not part of the flow) with the flow's settings
gave 7,504,253 um of global wire and 599 nets with guides over three times their pins' box plus 200 um
(net2459: 7,238 um of guides, against 2,884 um in the block's own global route); with 5 congestion
iterations, 6,791,463 um and 221 nets, with a total overflow of 6,570 left; with none, 5,754,034 um and 122
nets (net2459: 2,332 um), but a total overflow of 78,721. The ECO's added cells fill the channels where the
block's route still had room, and the iterations that clear the overflow push nets round the macros.

Sign-off in release 1.0
-----------------------

A trial sign-off of this build (``make signoff-command-eco``, not recorded) read slack passing in both
modes at every corner, and routing, DRC and LVS passing; the pending rows of those four checks were then
removed (commit 18cc9e9). Release 1.0's run (``make signoff SIGNOFF_FLAGS=--record``, runs/release_1.0.rst)
recorded the ECO level at **SIGNOFF OPEN** with 27 checks passing: setup +0.070 ns and hold +0.103 ns at
ss, frozen, routing, DRC, LVS, IR, power, equivalence, gate-level runs, mutants and the bench among them;
open are antenna (871 nets), clocks (clk_core's port-register skew 1.115 ns at ss and 0.595 ns at tt, one
clock pin at 188.0 ps at tt) and electrical (11,410 pins over the slew limit and 160 over capacitance at
ss). Its own scripts: four-state, scan shift, idle power (10.8%) and utilization pass; the clock tree fails
(clk_core insertion 7.213 ns and skew 3.472 ns at ss, against route10's 6.512 and 3.031 ns, since the ECO
keeps the tree and its corrected deck and longer routes load it more).

Timing before and after the corrected extraction, at sign-off's ss corner: route10 as signed off read setup
+0.011 ns and hold +0.100 ns on the kit's rules (runs/route10.rst); the same wires read setup -0.567 ns on
the flow's corrected nominal extraction before any change; the ECO's final database reads +0.070 and
+0.103 ns on the corrected maximum and minimum rules.
