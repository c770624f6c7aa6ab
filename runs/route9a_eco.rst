route9a-eco: the late kit ECO routes the whole block again
=========================================================

The late kit ECO (``make eco``, flow/eco.tcl) on route9a's final database, the block's layout
(runs/route9.rst). The three earlier builds of the ECO on route9a, none of which reached a routed database,
are recorded in runs/route9.rst. Every build below ran at the pinned 12 threads on this machine.

Why the third build's router stalled
------------------------------------

The third build (flow of commit 76b5ca2) routed the 8,947 touched nets in an incremental global route round
the kept guides of every other net, and then routed the whole block in detail from those guides. Its first
iteration met 143,229 violations, 81,169 shorts on met1 and 32,631 on met2, against 80,439 (46,307 and
10,354) for the block's own detailed route from its global route (route8's ``9_droute``). Its guides held
less of met3 and met4 (12,630 and 4,984 guide boxes against 15,434 and 5,976), and its router had all but
stopped at 16,676 violations in its ninth iteration. The incremental route gives the touched nets no
congestion iterations of their own, and every other net keeps its old guides, so the touched nets, a fifth
of the block, went to the lower layers and over the used tracks.

Fourth build: a global route of the whole block
-----------------------------------------------

Flow of commit 925387a: the ECO takes every wire off, runs the pin access and a global route of the whole
block with the flow's congestion iterations (as the block's global route stage does), and routes the block
in detail from those guides; a repair on the routed wires follows in shift and in function mode
(flow/eco_repair.tcl), with the untouched nets' wires kept, as the block's repair stage does.

The start and the repair on the estimate are those of the third build: setup -0.758 ns and hold +0.046 ns
on the signed-off extraction, setup -1.055 ns (TNS -8.893 ns) and hold +0.012 ns on the same wires
extracted with the corrected deck; 1,004 delay buffers replaced by ``buf_1`` and 1,310 XOR and 364 XNOR
gates of drive 1 by drive 2 (hold then -1.494 ns); 598 diodes at the pins of the 523 nets over an antenna
rule; ``repair_design`` resized 236 cells, 1,050 hold buffers went in at 399 endpoints and 2 buffers for
setup at 22, to setup +0.022 ns and hold +0.050 ns on the estimate; 5,427 cells placed with every other
cell locked (2,504 added, 2,923 resized, 1,812 moved), 8,947 nets touched.

The global route of the whole block overflowed in one gcell, of capacity 0, at a write-face pin of the L5
bank 0 macro (``u_corr_l5.u_fft.bank0_write_re[12]``), as the block's own global route does at the same
macro edge. The detailed router went from 86,085 violations in its first iteration (the block's own route:
80,439) to 18,748 in its fourth, 1,399 in its tenth, 26 in its 23rd and 14 in its 30th, and then to 6 in its
58th:

    86085, 62886, 60194, 18748, 7416, 4712, 3352, 2421, 1803, 1399, 747, 614, 289, 246, 160, 140, 139,
    139, 95, 66, 49, 49, 26, 26, 26, 26, 26, 16, 16, 14, 14, 14, 14, 14, 14, 13, 13, 13, 13, 12, 12, 12,
    12, 12, 12, 11, 10, 10, 9, 9, 7, 7, 7, 7, 7, 7, 6, 6

From its 40th iteration on, some iterations ran one worker on one core for 11 to 30 minutes, and the
stubborn-tiles iteration 61 stood at 30% after 26 minutes, 190 minutes after the route started. It was
stopped, so this build left no database. The route now stops after 36 iterations (``eco_droute_iterations``
in flow/yamba_acq/eco.tcl, commit adef103), and the repair's route after 30; what violations remain go to
the sign-off's routing and DRC checks.

Fifth build: the route capped at 36 iterations
----------------------------------------------

The session ran the flow of commit 925387a with the route's limit at 36 iterations
(``ECO_DROUTE_ITERATIONS=36``, in a build folder of its own, at the pinned 12 threads), which is the flow of
commit adef103, where that limit is the committed ``eco_droute_iterations``; its database was taken into
the ECO build folder with the stage key of commit adef103. The router repeated the fourth build's curve exactly and ended
at 13 violations, 11 shorts and 2 spacing faults on met1 and met2 (``eco_drc.rpt``), all of them in one area
of about 40 by 25 um at x 762 to 802 um and y 1,323 to 1,347 um, between nets of synthesized logic and one
clock leaf net. The global route again overflowed only in the capacity-0 gcell at the L5 bank 0 macro. The
antenna check after the route reads 931 nets over a rule (1,086 pins), against 523 on route9a's final
database, since the diodes sit at the pins of the signed-off wires' violations and the whole block was
routed anew.

Repair on the routed wires: shift mode
--------------------------------------

``make eco`` then ran the shift-mode session of the repair on the routed wires (flow/eco_repair.tcl, flow of
commit adef103) on that database. On the wires extracted with the corrected deck, shift-mode hold read
-2.812 ns (TNS -525.883 ns) at 1,183 endpoints, most of them scan inputs (worst
``u_sched.det1_lag[4]_reg/SCD``); function-mode setup and hold had been repaired on the estimate only in
function mode. The banned delay buffers carried the shift-mode hold of the scan chains, which cross between
registers of the clk_core tree with its 3.1 ns of skew at ss (route9a, ``make clock_tree``); the swap to
``buf_1`` took that delay away, and the ECO's first repair did not look at shift mode. The repair met hold
at +0.100 ns with 7,575 ``clkbuf_2`` hold buffers (area +1.3%; the tool's summary line reads "Inserted 76
hold buffers", and the count here is from the database) and moved 15,817 cells, since the repair
legalized the whole placement (79,674 cells) after its insertions; 16,402 nets were touched.

The function-mode session would then have routed those 16,402 nets among the kept wires of the others.
The ECO's first build, with 7,245 nets routed among kept wires, met 161,967 violations in its first
iteration (runs/route9.rst), so the session was stopped after its start, to give the cores to the trial
below.

Trial sign-off of the fifth build's route
-----------------------------------------

To measure the ECO level at all, the fifth build's routed database went through the antenna session
without a round and the ECO's final session (fill, corrected extraction) and GDS in a trial folder
(``flow/antenna.tcl`` and ``flow/eco_final.tcl`` run by hand, ``make ... 6_final.gds``), without the repair
on the routed wires, and ``signoff run signoff/yamba_acq_eco.toml -j 10 -D eco=<trial folder>`` judged it
(not recorded; runs/yamba_acq_eco_trial_signoff.txt has the failing items). The flow's final report read
setup -4.228 ns (TNS -433.905 ns) and hold -2.812 ns in function mode.

SIGNOFF FAIL, 23 checks pass: lock, design, size, structure, bench, equiv, crossings, placement, coverage,
grid, parasitics, corners, frozen (outline, pins, macros, clock gates and logic kept against route9a),
power, constrained, sdc, exceptions, macros, ir, rtl, mutants, gatesim and goals. Failed:

- routing, drc and lvs: the 13 router violations of the capped route (7 shorts and 2 spacing faults in the
  checks, all in the 40 by 25 um area named above);
- antenna: 931 nets;
- slack at ss in function mode: setup -5.379 ns on 415 endpoints, hold -3.037 ns on 661, recovery -2.904 ns
  on 85, removal -1.393 ns on 10; hold at tt -1.893 ns;
- clocks: port-register skew at ss 2.441 ns on clk_core and 1.461 ns on clk_smp, clock-pin slew 215.5 ps at
  tt;
- electrical: 10,517 pins over the slew limit at ss (worst 10.53 ns at a diode) and 309 over capacitance;
- record: no recorded sign-off of the ECO level (runs/signoff.csv has no row for it), since no ECO database
  that ``make eco`` builds has been judged.

The cause of most of the timing misses is the clock tree's wire. The route of the whole block routed the
clock nets anew, and the clock nets' capacitance grew from 0.09 to 0.27 pF to up to 1.36 pF
(``clkbuf_1_0_0_clknet_clk_core_near_gates`` 0.093 to 1.107 pF, ``clkbuf_1_1__f__30945_`` 0.269 to
1.356 pF); the clock arrival at ``u_rst_core.stage[1]_reg`` went from 3.866 to 7.509 ns and at
``u_sched.det1_lag[4]_reg`` from 6.320 to 10.640 ns at ss, and clk_core's setup skew from 3.768 to
7.338 ns (``report_clock_skew`` on route9a's and the trial's final database and SPEF, read in a session by
hand). The ECO keeps the clock tree, so it must keep the tree's wires as well. Why the global router gave the
clock nets these routes was not found; the clock nets carry the same layer range and the trunk's wide-spacing
rule as in the block's own global route.

Sixth build: shift-mode hold before the route, clock wires kept
---------------------------------------------------------------

Flow of commit 7dad81a. The ECO runs in sessions of its own: the swaps, diodes and repair on the estimate in
function mode (flow/eco.tcl, ``eco_placed``), shift-mode hold on the estimate (flow/eco_hold.tcl,
``eco_held``), and the route of the whole block (flow/eco_route.tcl, ``eco_routed``), which takes every wire
off before its global route and puts back the wires of the clock nets whose pins the ECO did not change.

The first session repeated the fifth build's swaps and repair. Shift-mode hold on the estimate read
-0.525 ns at 146 endpoints, and its repair met it at +0.050 ns with 756 buffers, against the 7,575 that the
repair after the fifth build's route needed (clock wires of that route included); 1,375 nets were touched.
The route kept the wires of 996 of the 1,075 clock nets, and its global route overflowed in 2 gcells of
capacity 0. The detailed route ran its 36 iterations in 1 h 52 min (on 9 to 12 cores beside route10) and ended at 7
violations:

    91022, 59715, 50171, 19215, 8677, 5457, 3554, 2300, 1723, 1509, 977, 555, 204, 175, 164, 130, 91, 91,
    42, 41, 41, 12, 11, 11, 11, 11, 11, 7, 7, 7, 7, 7, 7, 7, 7, 7

The repair on the routed wires (flow/eco_repair.tcl, wires extracted with the corrected deck) then read, in
shift mode, hold -0.299 ns (the fifth build: -2.812 ns), met at +0.100 ns with 385 buffers (708 nets
touched); in function mode, setup -3.217 ns (TNS -117.090 ns) and hold -0.579 ns, repaired to +0.173 and
+0.100 ns on its estimate with 250 cells added, 177 resized and 104 moved (1,057 nets touched, 766 left to
the router among the kept wires). That route ran its 30 iterations in 1 h 44 min and ended at 17 violations
(11 shorts and 6 spacing faults on met1 and met2, all at x 765 to 782 um and y 1,339 to 1,349 um, the area
where the fifth build's route had ended):

    33089, 15952, 13891, 5518, 2881, 1751, 1015, 893, 686, 677, 235, 171, 140, 139, 138, 138, 131, 131,
    76, 54, 43, 41, 41, 41, 41, 41, 36, 36, 17, 17

The antenna session (no round) read 882 nets over a rule, and the final session's extraction with the
corrected deck read setup -0.582 ns (TNS -0.701 ns) and hold +0.070 ns. The banned-instance count passed: no
banned cell among the 459,377 instances of the final database. ``make eco`` ended with rc 0.

Sign-off of the sixth build
---------------------------

``make signoff-command-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on the database that ``make eco`` built
(flow of commit 7dad81a, run at commit ec61a40; the figures are in runs/signoff.csv; the failing items in
runs/yamba_acq_eco_signoff.txt): SIGNOFF FAIL, with 23 checks passing, frozen
(outline, pins, macros, clock gates and logic kept against route9a), equiv, bench, gatesim, mutants, power,
ir, crossings, sdc and constrained among them. It failed only on the pending row for the missing record
(removed since, as the run wrote the record); open were routing, drc and lvs (16 router violations, 6 m1.2
spacing faults and 5 shorts, all in the area named above), antenna (882 nets), slack at ss (setup -0.671 ns
on 19 endpoints, the L1 surface SRAM's read path that route9a already missed; hold -0.297 ns on 8, from
``smp_l1_data[0]``; recovery -0.140 ns on 10), clocks (port-register skew 1.487 ns on clk_smp and 1.159 ns
on clk_core at ss, one clock pin at 194.9 ps at tt) and electrical (10,751 pins over the slew limit and 136
over capacitance at ss). Against the trial of the fifth build, setup went from -5.379 to -0.671 ns, hold
from -3.037 to -0.297 ns and recovery from -2.904 to -0.140 ns, removal passes, and clk_core's port skew
went from 2.441 to 1.159 ns: keeping the clock nets' wires and repairing shift-mode hold before the route
did what they were for. The block's layout has since moved to route10 (runs/route10.rst), so this ECO
level rests on route9a, and ``make eco`` on the current flow builds it anew on route10.

The own scripts on the ECO level (``make eco-own-checks`` on the hand-off SPEF from the corrected rules, after
``make eco-handoff``): four-state, idle power (10.7%) and utilization (46.0%) pass, and the clock tree fails
as the block's does (the ECO keeps the tree). The scan shift failed first: the tracer ended five chains after
38 to 185 flops, since the ECO's hold repair put 19 buffers in a row (18 ``clkbuf_2`` and one ``buf_1``)
between ``u_sync_core_smp.stage[1]_reg`` and the next flop of chain 0, and the tracer looked at most 16
cells deep. With a limit of 64 (scripts/scan_trace.tcl) every chain traces 563 or 564 flops, and the shift
passes on all eight chains.
