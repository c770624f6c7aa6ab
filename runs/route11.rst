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

SIGNOFF_BLOCK

ECO level on the final build
----------------------------

SIGNOFF_ECO
