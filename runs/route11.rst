route11: scan chains by bands of rows, port-register clocks aimed at the mean, antenna rounds
===========================================================================================

route11 rebuilds the block from global placement (synthesis, floorplan and power grid are route10's, same
stage keys) and the late kit update's ECO level on it. It ran ``make gds`` and then ``make eco`` in git
worktrees of branch route11 with build folders of their own, at the pinned 12 threads; the commits are
named below. The figures of the flow's stages come from their logs; the sign-off figures from
``signoff run`` on the final files.

Why route10's nets were long
----------------------------

A probe of route10's sign-off (not part of the flow) grouped its 5,784 pins over the slew limit at ss by
net: 4,080 of them sat on 233 nets whose load was a scan flop's ``SCD`` pin and whose driver a buffer that the
repair had put on a long wire, often with a functional load beside it (an SRAM address pin, say); 382 of the
519 nets over an antenna rule were of the same kind, many with dozens of diodes (``net3159``: a ``buf_16`` at
x = 45 um driving one ``SCD`` pin at x = 1,375 um and 55 diodes). The scan stitch (flow/scan.tcl) means to walk
the flops in bands of 20 rows, east and west in turn, but it sorted the flop list by band first and by the
position along the band second; ``lsort`` is stable, so the second sort decided, and every chain ran in x
over the whole height of the die. At route10's global placement the chains ran 131.5 to 285.6 mm each from
flop to flop, 1,778 mm in all, with 2,065 hops over 300 um (a probe over ``reports/scan_chains.txt`` and
``4_place.odb``).

Changes
-------

- flow/scan.tcl (commit f6ca7e4): the position along the band is sorted first and the band last. The stitch
  reports the chains' flop-to-flop distance (``FLW-0084``): 132.4 mm in all, 12.6 to 22.5 mm a chain, the
  longest hop 1,952 um (where a chain passes from the register file's clock to the core clock), 56 hops over
  300 um.
- scripts/check_floorplan.tcl (CI's floorplan check): a chain that runs over 40 mm from flop to flop fails.
  It fails on route10's placed database (all eight chains, 131,461 to 285,609 um) and on a chain scattered
  over the die (tests/cases/floorplan_scattered_chain.tcl, a target of ``make check_floorplan_test``).
- flow/port_clocks.tcl (commits e47b82d, 6e6dd66, 331e74b, d6138c9): the port registers are aimed at the mean
  clock arrival over all the clock's registers (``mean_clock_arrival`` of the SDC's helper), as sign-off's
  clock check holds them, in place of the latest port register. Early ones get clock-buffer chains to the
  mean; late ones move one level up their tree through a tap buffer of their own (``clkbuf_2``) beside the
  register, where the buffer's input arrival plus one buffer's delay lies nearer the mean; a clock buffer left
  without loads is removed; six rounds. The clock-pin slew bound of the shift session is 0.2 ns at ss (was
  0.25).
- flow/groute.tcl and flow/eco_route.tcl (commits f6ca7e4, 8104311): a global route without overflow writes no congestion report file;
  the stages then read the database's congestion markers (route11's first global route stopped on the
  missing file).
- Makefile and mk/eco.mk (commits f26061e, 7c73ea3): two antenna rounds after the timing stage, each in a
  session of its own, on both levels (were none).
- flow/eco_timing.tcl, flow/eco_final.tcl, mk/eco.mk (commits 61e7e0e, c2c1c8c): the ECO's timing stage goes on
  until its extraction reads +0.08 ns of setup, and it follows the ECO's antenna rounds, which the final
  session follows (see the ECO level below).
- flow/route_repair.tcl, flow/route_eco.tcl, flow/guide_boxes.tcl (commit 6d93cf3): the block's repair and
  timing stages give touched nets whose incremental global route runs over three times their pins' box guides
  over that box, as the ECO's timing stage does; the timing stage repairs slew and capacitance with 10%
  margins on the kit's maximum rules before setup.

Block, first build (flow of commit 6e6dd66)
-------------------------------------------

The legal placement and tree were as route10's in slack (``7_cts`` -0.015 ns, route10 +0.019 ns). The first
global route used 13.47% of the tracks with 3.43 m of wire and no overflow (route10's stage: 6.48 m), and the
stage's final route after repair and five antenna rounds on the guides overflowed nowhere (route10: three
gcells of capacity 0 over by one); setup +0.123 ns after it (route10: -1.013 ns). The detailed route went from
36,527 violations to 0 in 9 iterations in 9 min 50 s (route10: 39 min) with 2.760 m of wire (route10: 5.917 m).
The repair stage found no detoured buffer chain (route10: 83), repaired setup from -0.396 to +0.193 ns, and the
timing stage from -0.102 to +0.470 ns; the final stage read setup +0.461 ns and hold +0.100 ns, and 97 nets over
an antenna rule (route10: 519).

Its sign-off (``signoff run signoff/yamba_acq.toml -j 3``, not recorded, in the worktree) gave SIGNOFF FAIL with
26 checks passing: record failed only because the figures moved from route10's recorded ones (cell area
347,950 um2 against 462,878, wire 2.763 m against 5.837, power 76.5 mW against 84.7); slack passed at every
corner in both modes, as did routing, DRC, LVS, IR, the bench, gate-level runs and mutants. Open:

- clocks: port-register skew passes on every clock at every corner (route10: clk_core 1.192 ns at ss); one
  clock pin at 206.2 ps at tt, ``u_sched.scan_b_low[13]_reg``, which the shift session had moved twice up its
  tree straight onto the upper nets;
- electrical: 284 pins over the slew limit at ss (worst 1.729 ns; route10: 5,626, worst 4.567 ns), 118 of them
  the loads of ``scan_en_buffered_tree_0_36``, whose route after the repair took 2,974 um of guides for a box of
  241 um; 16 pins over capacitance at ss (route10: 181) and one at tt (the L1 surface SRAM's ``dout1[23]``,
  28.84 fF against 27.56);
- antenna: 97 nets.

A trial of antenna rounds on its ``9_eco`` database, each in a session of its own, took the nets from 97 to 7
and then 3 (a third round with ``repair_antennas -jumper_only`` and the violating nets' wires removed left the
same 3; not kept).

Block, final build (flow of commit d6138c9)
-------------------------------------------

The stages up to the detailed route are the first build's (same keys). The shift session met shift-mode hold
(-0.144 to +0.100 ns) and brought the port registers within the bounds on its extraction: clk_core from 1.102
to 0.302 ns off the mean in four rounds (two registers of the L5 butterfly, ``u_sched.scan_b_low[13]_reg``
three times, and an L1 surface read register moved up through taps), clk_smp 0.344 ns, clk_ahb 0.361 ns (seven
register-file registers moved up twice); 35 buffers. The function session repaired setup from -0.396 to
+0.193 ns; ten touched nets (scan-enable tree nets) got guides over their boxes, and the router went from
6,007 violations to 0 in 8 iterations. The timing stage, on the kit's maximum and minimum rules, repaired 204
slew and 22 capacitance misses (174 cells resized, 34 buffers) and setup from -0.103 to +0.535 ns, hold +0.100
ns; 12 nets got box guides, and the router went from 7,613 violations to 0. The antenna rounds took 91 nets
to 5 (228 nets got diodes) and 5 to 2 (22 nets). The final stage read setup +0.431 ns and hold +0.097 ns.

ECO level on the final build
----------------------------

``make eco`` on the final build (flow of commit c2c1c8c; the ECO's stages up to its repair ran at commit
d6138c9, and their stage keys matched at c2c1c8c). The banned-cell list is the kit's, as before: the swap
replaced 588 delay buffers by ``buf_1``, and 1,306 XOR and 363 XNOR gates of drive 1 by drive 2; the repair on
the estimate took setup from -0.198 to +0.002 ns on the corrected rules (485 cells added, 2,286 resized, 1,164
moved), and shift-mode hold from -1.048 to +0.050 ns (257 permitted hold buffers). The route of the whole
block overflowed nowhere and went from 35,941 violations to 0 in 10 iterations (route10-eco: 2 left, then
0 in its repair route). The repair on the routed wires met shift-mode hold (-0.037 to +0.100 ns) and repaired
function mode from -0.164 to +0.155 ns (hold -0.379 to +0.101 ns).

A first ECO build ran its antenna rounds after the timing stage (flow of commit d6138c9): the timing stage stopped at
+0.001 ns, the rounds took 257 nets to 32 and 4, and the final session read -0.004 ns; a sign-off by hand
(``-j 12``, not recorded) read setup -0.053 ns at ss on 2 endpoints (``u_corr_l1.u_fft.u_butterfly.coef_re_2[9]_reg``
to ``partial_re_3[46]_reg``). With the timing stage's rounds going on to +0.08 ns (commit 61e7e0e) the stage
stopped at +0.185 ns and the final session still read -0.004 ns, so the rounds themselves broke setup. The
antenna rounds now come before the timing stage (commit c2c1c8c): they took 257 nets to 31 (462 nets got
diodes) and 4 (82 nets); the timing stage then read -0.187 ns, repaired to +0.135, read -0.050 at its
second round's extraction, repaired to +0.132, and stopped at +0.116 ns with hold +0.101 ns; the final
session read setup +0.191 ns and hold +0.065 ns on the corrected extraction. No banned instance is left among
419,592 (``make eco-banned-count``). ``signoff run --only slack,antenna,electrical,clocks`` on it (not
recorded) read setup +0.116 ns and hold +0.077 ns, with clocks passing.

Pictures
--------

``runs/yamba_acq_routed.png`` is the final build's routed block with fill, made by ``flow/picture.py`` from its
``6_final.def``. ``runs/yamba_acq_groute.png`` is the same script's picture of the legal placement with the
congestion report of ``8_groute`` (the first build's, which the final build keeps): it marks no gcell, since no
gcell overflows.

Sign-off of both levels
-----------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean clone of commit e861204 (``git clone`` of
the main checkout, no local change), whose ``build`` was the build folder kept between sessions (a link made
by hand), into which the final builds of both levels had been moved with their stage keys; from 18:39:38 UTC
on 2026-12-26 to 19:44:19 UTC. No stage of either level ran again (their keys matched); the run wrote the hand-off
views of both levels, rebuilt nothing else, and ran ``signoff run`` on both levels with ``--record`` and every
own script on both levels' final files. ``make signoff`` exited with status 2, since neither level gives
SIGNOFF PASS and own scripts fail.

``yamba_acq`` (route11): SIGNOFF OPEN, 27 checks passing; open: antenna, electrical. Setup +0.095 ns at ss
(``u_corr_l1.op_bin_reg`` to ``u_corr_l1.code_loading_reg``, as on route10), hold +0.007 ns at ff
(``u_corr_l1.u_surface.g_l1.u_ram.read_data_q[4]_reg`` to ``u_sched.scan_b_high[8]_reg/SCD``), recovery and
removal pass. Clocks pass: port-register skew on clk_core 0.347 ns at ss (mean 3.693 ns), 0.183 at tt and
0.106 at ff; clk_smp 0.171 and clk_ahb 0.322 ns at ss; the slowest clock pin at tt 111.8 ps. Electrical: 182
pins over the slew limit at ss (worst 1.615 ns), 2 over capacitance at ss and 1 at tt; antenna: 2 nets. Cell
area 350,574 um2 (route10: 462,878), wire 2.767 m (5.837), power 76.6 mW (84.7). Own scripts: four-state, scan
shift and utilization (46.0%) pass; the clock tree fails (clk_core insertion 5.316 ns and skew 2.270 ns at ss;
route10: 6.512 and 3.031 ns); idle power fails at 15.4% (3.643 of 23.644 mW; route10: 11.7%, 4.166 of 35.739
mW).

A probe session by hand on the signed-off files (not part of the flow) grouped the block's 182 slew pins by
net: 118 are the loads of ``scan_en_buffered_tree_0_36`` (117 scan-enable pins on one ``buf_8``, 0.64 pF, 0.42 pF
of it pins), 59 lie on the nets of the inputs ``ahb_hwdata[0]`` (0.32 pF; its input buffer stands 630 um south of
its pin) and ``ahb_hwdata[4]``, and the rest are single pins. The scan-enable nets are constant in function
mode, where the design repair of the repair and timing stages runs, and the shift session repairs only hold,
so no session sees their slew.

``yamba_acq_eco`` (route11-eco): SIGNOFF OPEN, 28 checks passing, frozen among them; open: antenna (4 nets),
electrical (354 pins over slew at ss, worst 1.891 ns; 14, 3 and 2 over capacitance at ss, tt and ff). Setup
+0.116 ns at ss, hold +0.077 ns at ff; clocks pass (clk_core port-register skew 0.396 ns at ss, mean 3.832 ns;
the slowest clock pin at tt 119.5 ps). Own scripts: four-state and scan shift pass; the clock tree fails
(5.569 and 2.395 ns at ss); idle power fails at 15.1% (3.772 of 25.020 mW; route10-eco: 10.8%).
