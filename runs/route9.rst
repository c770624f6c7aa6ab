route9: the repair stage routes only the nets that it changes
=============================================================

route9 keeps route8's stages up to the detailed route (``9_droute`` is route8's database, built from
synthesis on this machine) and changes the repair stage on the routed wires and the late kit ECO. route9a
is the block's layout (flow of commit cd4cfa9, ``make gds`` at the pinned 12 threads). The trials route9b
to route9d ran ``make route_repair`` in git worktrees of their own (branches route9b, route9c and route9d,
not merged), each with a build folder holding copies of route8's databases up to ``9_droute``; several ran
side by side, so their run times are not comparable, and their logs are not committed.

Why the global route detoured
-----------------------------

route8 found that an incremental global route on the routed database sent changed nets round the block's
edges, and that a global route of the whole block over the standing wires did the same (runs/route8.rst).
The global router of OpenROAD 26Q2 takes a net with a routed wire as detailed-routed, counts its wire as
used tracks when it builds its grid, and frees that use only when it routes the net again; the incremental
route keeps every net's route as well. Each gcell thus carried most nets' track use twice.

A trial on route8's ``9_shift`` database (a script in the build folder, not committed): with every signal
wire taken off before ``global_route -start_incremental``, ten buffers inserted and placed, and
``global_route -end_incremental``, the 42,839 nets with guides kept them (five sampled nets compared by
length), and a changed five-pin net got 82.8 um of guides. The same database has 1,055 nets without wires,
whose pins the shift session changed; 609 of them had a pin outside their old guides, and the incremental
route routes a net again only if its pins moved.

The repair stage and the ECO now (``flow/eco_lib.tcl``):

1. extract the routed wires, as before;
2. lift every signal wire and keep a copy of each (``lift_wires``);
3. start the incremental global route without wires; each net without wires leaves one pin across the
   start, so that the router takes it as moved and routes it again (``start_incremental_route``);
4. repair, and place only the new and changed cells with every other cell locked, as before;
5. end the incremental route, put back the wires of every net that the session did not touch
   (``restore_wires``), and run the detailed router, which routes the nets without wires first and touches
   the others only near a violation.

The extraction now comes before the estimate, since a netlist changed after ``estimate_parasitics`` stops
the repair (``EST-0104``). The session counts the touched nets whose guides run over three times their
pins' box (``FLW-0058``): 62 of 920 in route9a, most of them nets with many pins whose guides the route did
not change (the scan-enable tree's ``scan_en_buffered_tree_0_40``: 3,119 um of guides in a box of 240 um).
The count sums the guide boxes of every layer, so it overstates such nets; it is a report, not a check.

route9a: the block's layout
---------------------------

Flow of commit cd4cfa9. The shift session went from hold -1.162 to +0.100 ns (527 buffers); the function
session from setup -1.714 ns and hold -0.627 ns to -0.460 and +0.100 ns on its estimate, with 85 cells
added, 227 resized and 130 moved (920 nets touched). 40,969 untouched nets got their wires back and 815 were
left to the router, which went from 44,589 violations in its first iteration to 23 in its 14th and 0 in its 35th (47.5 minutes;
about two threads busy in the later iterations). 523 nets break an antenna rule after it.

The final stage's extraction read setup -0.758 ns (TNS -1.292 ns, three endpoints: the L1 surface SRAM's
read registers ``read_data_q[16]`` and ``[17]`` and one butterfly register) and hold +0.046 ns, against
route8's -1.234 and -0.823 ns.

The stage's script was changed on disk while the function session ran (an edit in the checkout that ran
it, undone by a stash). OpenSTA's ``include_file`` reads the top-level script piece by piece, so after its
last command the session read on into the changed file and stopped with ``invalid command name "tns"``,
1.5 s after it had written ``9_repair.odb`` (written under a temporary name and renamed, so whole); make
took the database as built on its next call. No checkout was changed again while it ran a stage.

The worst setup path (sign-off, ss): the L1 surface SRAM launches on the falling edge; its read-port clock
pin is reached at 10.904 ns for the edge at 6.109 ns, 1.26 ns of it in its leaf buffer, whose input sees
1.08 ns of slew from ``clkbuf_3_6_0_clknet_u_corr_l1_u_clock_gate_u_cell_registers`` (a ``clkbuf_16`` with
23 loads and 1,127 fF); ``dout1[16]`` drives 218.5 fF (1.771 ns), and thirteen wire buffers carry the bit
about 3 mm to ``read_data_q[16]_reg`` (4.09 ns). Slack -1.038 ns.

Trials on the repair stage
--------------------------

route9b (branch route9b): the shift session first delays the early port registers of each clock with
chains of ``clkbuf_1`` (``flow/port_clocks.tcl``) until they lie within 0.8 of sign-off's bound of their
mean (3% of the period or 500 ps), and buffers clock pins over 0.25 ns of slew at ss. On route8's final
layout this took clk_core's 13 port registers from 1.004 to 0.392 ns off their mean and clk_smp's from 1.204
to 0.353 ns with 67 buffers; in the trial's shift session, clk_core from 0.896 to 0.384 ns and clk_smp from
1.075 to 0.448 ns with 65 buffers, and one at ``u_sched.det0_lag[9]_reg`` (0.280 ns). The repair then read
setup -0.474 ns and hold +0.100 ns. It was stopped in its detailed route (1,369 violations in its ninth
iteration) to free the cores for route9c and route9d, which contain it. A second run of its function
session at four threads (not the pinned count) beside the ECO repeated the repair and brought the router
from 42,149 violations to 97 in its 15th iteration; the session ended before it finished.

route9c (branch route9c): route9b, and a diode at each gate pin that the antenna check of the detailed wires
reports (``flow/antenna_diodes.tcl``): 537 diodes at the pins of 473 nets, placed with every other cell
locked. A first build stopped with ``EST-0104``, since the diodes came after the estimate; they now come
before it. The router went from 77,131 violations to 4,334 in its sixth iteration; stopped for route9d.

route9d (branch route9d): route9c, and each net whose loads see over 0.8 of the 1.5 ns slew limit at ss
on the extraction, and each net that a macro drives, repaired alone with a 700 um wire limit after
``repair_design`` (``flow/long_nets.tcl``, ``rsz::repair_net_cmd``). ``repair_design`` judges a net on its
extraction but buffers it on its own estimate of the route, so long routes kept their slow edges. On
route9a's final layout this took the flow's count of pins over a limit from 2,960 to 327 on its estimate,
with 229 buffers in 210 nets. In the trial, 1,493 nets were taken, and 1,447 touched nets were left to the
router, which went from 105,130 violations in its first iteration to 49,675, 44,748, 22,849, 14,491,
11,931 and 10,820 in its seventh (about 50 minutes, beside other runs), against route9a's 1,891 there. It
was stopped, so that the ECO could have the cores. The diodes and the long nets' buffers go into the rows
beside the standing wires of other nets, as the diodes of route8's antenna round did, and the router
spends its iterations on the pins there; which of the two additions costs more was not measured.

None of the three trials reached a routed database, so the block's layout is route9a's, and its flow
(commit cd4cfa9) is the one on main. The port-register balancing, the diodes and the long-net repair stay on
their branches. The long-net repair and the diodes went into the late kit ECO instead (below), whose route
of its changed nets comes anyway.

Sign-off of route9a
-------------------

``signoff run signoff/yamba_acq.toml -j 10 --record`` on route9a (figures in runs/signoff.csv; worst paths
in runs/yamba_acq_paths_func.txt and runs/yamba_acq_paths_shift.txt): SIGNOFF OPEN, with 25 checks passing
(lock, design, size, structure, equiv, bench, crossings, placement, coverage, grid, parasitics, corners,
lvs, power, routing, constrained, exceptions, sdc, macros, ir, rtl, gatesim, mutants, drc, goals).

.. list-table::
   :header-rows: 1

   * - Item, ss_100C_1v60 unless named
     - route8
     - route9a
   * - setup, function mode
     - -1.621 ns, 28 of 9,560 endpoints
     - -1.038 ns, 8 of 9,560 endpoints (2.743 ns in all), all on the L1 surface SRAM's read path
   * - hold, both modes, every corner
     - -0.768 ns (function), -1.009 ns (shift)
     - pass; worst +0.090 ns
   * - recovery
     - -0.386 ns on 11 endpoints
     - pass
   * - slew and capacitance pins over
     - 7,135 and 229
     - 5,394 and 173 (worst slew 4.64 ns at antenna diodes of a long net; dout1[16] at 218.6 fF)
   * - antenna nets
     - 931
     - 523
   * - port-register skew, clk_smp and clk_core
     - 1.147 and 1.367 ns
     - 1.103 and 0.956 ns (clk_core 0.517 ns at tt)
   * - clock-pin slew at tt
     - 191 ps
     - 172.9 ps, one pin

The own scripts on the final files and hand-off SPEF (``make own-checks``): four-state, scan shift (eight
chains of 563 and 564 flops), idle power (4.191 of 36.783 mW, 11.4%) and utilization (46.0%) pass; the clock
script fails: clk_core insertion 6.479 ns and skew 3.103 ns at ss against 3.5 and 0.6 ns. ``make handoff``
wrote the block's views from this layout.

The late kit ECO on route9a
---------------------------

``make eco`` on route9a's final database (flow of commit 662fb34 for the ECO; the block's stages are those
of cd4cfa9). The session read setup -0.758 ns and hold +0.046 ns on the signed-off extraction, and setup
-1.055 ns (TNS -8.893 ns) and hold +0.012 ns on the same wires extracted with the corrected deck. It
replaced 1,004 delay buffers by ``buf_1`` and 1,310 XOR and 364 XNOR gates of drive 1 by drive 2 (hold then
-1.494 ns), put 598 diodes at the pins of the 523 nets over an antenna rule, and repaired: ``repair_design``
(432 slew and 95 capacitance violations; 236 resized, 67 buffers), the long-net repair (1,708 nets taken,
261 buffers in 238 of them), 1,049 hold buffers at 404 endpoints, and setup at 21 endpoints (2 buffers, 14
resized), to setup +0.003 ns and hold +0.050 ns on its estimate. It placed 5,698 cells with every other
cell locked (2,777 added, 2,921 resized, 1,843 moved), which touched 9,424 nets.

A first build kept the wires of the 35,679 untouched nets and left 7,245 nets to the router, which met
161,967 violations in its first iteration; it was stopped. The ECO now routes the whole block again from
the guides (``eco_keep_wires 0`` in flow/yamba_acq/eco.tcl), as the block's detailed route does; the
incremental global route kept every untouched net's guides. In a second build the router went from 162,655
violations in its first iteration to 119,711, 112,116, 54,835 and 39,583 in its fifth (80 minutes), against
80,439, 58,064, 56,386, 14,889 and 4,435 for the block's own route from the global route (route8's
``9_droute``, 20 minutes to there). It was stopped. route9c and route9d point at the long-net repair's
buffers as the main cost (4,334 against 11,931 violations in the sixth iteration), so the third build
leaves that repair out (``eco_long_nets 0``) and keeps the diodes.

The third build (flow of commit 76b5ca2): the same swaps and diodes, and without the long-net repair
``repair_design`` (432 slew and 95 capacitance violations; 236 resized, 67 buffers), 1,050 hold buffers at
399 endpoints and setup at 22 endpoints (2 buffers, 18 resized), to setup +0.022 ns and hold +0.050 ns on
its estimate; 5,427 cells placed (2,504 added, 2,923 resized, 1,812 moved; 94 of them first in a macro's
keep-out or outside the core, against 215 in the second build), 8,947 nets touched. Its router went from
143,229 violations in its first iteration to 104,834, 97,819, 42,616, 26,318, 21,456, 19,058, 17,781 and
16,676 in its ninth (about 90 minutes), where it had all but stopped converging; the session ended with it
still routing. So the ECO level has no routed database, no sign-off, no hand-off views and no own-script
results. Against the block's own route from the global route, the ECO's placement carries 2,504 more cells
(1,050 hold buffers of ``buf_1``, 598 diodes) and 1,812 moved ones, and 1,674 gates grew from drive 1 to
drive 2 in place; where the router spends its iterations was not read, since it writes its violation report
only at its end. Reading that report from a run with a small iteration limit (``ECO_DROUTE_ITERATIONS``) is
the next step.

The ECO repairs in function mode only. The banned delay buffers carried hold in both modes, so shift-mode
hold after their swap is not repaired by the script; a sign-off of the ECO level will show whether it
misses.

