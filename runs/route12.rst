route12: idle request fields, scan-enable repair, port buffers at their pins, whole-block repair routes
====================================================================================================

route12 changes the scheduler's request intake (an RTL change after freeze), the design repair of the
function-mode sessions, the placement of the port buffers and the routes of the repair stages, and
rebuilds both levels. Its trial builds ran ``make gds`` in a git worktree of branch route12 with a build
folder of its own, at the pinned 12 threads; the commits are named below. Stage figures come from the
stage logs, sign-off figures from ``signoff run`` on the final files.

Causes found on route11
-----------------------

- Idle power (15.4% of full load): scripts/power_breakdown.tcl on route11's idle power check
  (runs/idle_power_route11.rst) put 0.57 mW of the 3.643 mW idle standard-cell power on one leaf gate of
  the scheduler, ``_63246_``, with the 70 request-field registers behind it (0.002 mW under full load): the
  fields loaded in every cycle of the IDLE state, request or not. The clk_core tree's buffers drew 1.84 mW,
  the clk_ahb and clk_smp trees 0.51 and 0.32 mW.
- Electrical (182 slew pins at ss): 118 were the loads of one scan-enable tile net, which no session after
  the placement's repair saw, since function mode holds scan_en by case analysis and repair_design leaves a
  constant net alone; 59 were on the AHB write-data inputs, whose input buffers global placement had drawn
  to the register file (``input19`` 630 um from its pin, 35 diodes on the port net). The ECO level's 354
  pins, grouped by net with a probe session on its sign-off files (not part of the flow): the same
  scan-enable net (118), the nets of the AHB inputs and of ``rst_core_n`` (120, port nets and input-buffer
  nets), an L5 butterfly net (24) and smaller groups.

Changes
-------

- rtl/scheduler.v (commit 6474db8): the request fields load only when the state is IDLE and ``req_valid``
  is high. ``signoff run --only lock,design,bench,coverage,mutants`` and ``make unit`` pass on it. Review row
  O4 and the specification's idle power section record it.
- flow/common.tcl and the stages that repair in function mode (commit fc40814): ``repair_design_all`` frees
  scan_en and test_mode from their case analysis around ``repair_design``. The ECO's timing rounds run it too,
  with 10% margins on the corrected maximum rules.
- flow/yamba_acq/place.tcl and flow/legal.tcl (commit faf8dc7): the 96 port buffers stand fixed on the free
  sites nearest their pins through global placement (``FLW-0086``) and are released for the legalizer
  (``FLW-0087``). Kept fixed to the end in a first trial, the repair stage failed its padding check on one
  cell (DPL-0033; the check did not name it then, and now does): the repair may resize a fixed cell, and its
  placement moves only placed cells. With the buffers released, no later stage failed the check.
- flow/yamba_acq/route_repair.tcl (commit 0641726): the repair and timing stages route the whole block
  again from the guides. With the untouched nets' wires kept, the repair stage stopped 35% into its
  detailed route with DRT-1231 (``u_regs.doppler_first[6]_reg/RESET_B`` has no access point), a pin of a net
  that it had not touched; a second detailed route in the same session, with that cell's wires removed,
  stood at 1,738 violations through 64 iterations (that trial's database was dropped). reroute warns
  (``FLW-0088``) when a route leaves violations.
- flow/openroad_stage.sh (commit 7cc1e57): every flow session runs through it; after DRT-1231 it runs the
  session again from its start, at most three more times, and reroute removes the wires of every net of
  the named pins' cells ahead of its detailed route (``FLW-0093``, ``FLW-0095``). An antenna round of the
  trial stopped on the same pin with its wires kept; run again so, it passed (122 nets to 13).
- flow/yamba_acq/route_eco.tcl (commit 7cc1e57): the timing stage's design repair keeps 20% margins on the
  kit's maximum rules (was 10%).
- Makefile and mk/eco.mk (commit faf8dc7): three antenna rounds on both levels (were two).

Block trials
------------

With the flow of commit faf8dc7 (before the whole-block routes): placement with the port buffers fixed,
``7_cts`` setup +0.091 ns and hold +0.050 ns; the first global route and the stage's final route overflowed
nowhere (``8_groute`` setup +0.005 ns, hold -0.017 ns); the detailed route went from 36,268 violations to 0
in 9 iterations (9 min 25 s). The shift session met shift-mode hold (-0.008 to +0.100 ns; 33 buffers ahead of
port registers, 16 at slow clock pins). The function session's repair took setup from -0.462 to +0.296 ns
and repaired 122 slew and 17 capacitance misses (26 buffers in 131 nets, the scan-enable tree among them),
and its route then stopped with DRT-1231 as above.

With the flow of commit 0641726, from that function session on: its whole-block route went from 34,956
violations to 0 in 9 iterations (10 min 11 s). The timing stage read setup +0.138 ns and hold +0.081 ns
(route11: -0.103 and -0.043 ns) and repaired 214 slew and 21 capacitance misses with 10% margins; its route
went to 0 violations; three antenna rounds took 112 nets to 14, 2 and 2; the final stage read setup +0.196
ns and hold +0.070 ns. ``signoff run signoff/yamba_acq.toml -j 10`` on it (not recorded, in the worktree)
read: slack, clocks, routing, placement, grid, crossings, equivalence and the bench pass; electrical 27 pins
over the slew limit at ss (route11: 182), up to 1.644 ns at the L5 spectrum bank 0 SRAM's ``addr0[8]``, and 4
over capacitance at ss, on nets that the timing stage's whole-block route had moved or that the antenna
rounds had given diodes; antenna 2 nets.

A trial antenna round on that database (not kept) that put two diodes on free sites beside each violating
standard-cell pin left both nets: the router joined the diodes to ``u_corr_l5.u_fft.bank1_write_re[8]`` on
met2, and the met1 wire at the scan input of ``u_corr_l5.u_fft.bank0_write_re[10]_reg`` still read 471 against
400 with no diode on its island. A round with ``repair_antennas -iterations 5`` (not kept) left them too.

With the flow of commit 7cc1e57 (20% margins in the timing stage), from the timing stage on: it repaired
494 slew and 30 capacitance misses (434 cells resized, 73 buffers in 116 nets), setup +0.138 ns, hold +0.100
ns; the antenna rounds, run by hand with flow/openroad_stage.sh, took 122 nets to 13 (after one run again
for DRT-1231), 4 and 2; the final stage read setup +0.184 ns and hold +0.061 ns.
``signoff run --only antenna,electrical,slack,clocks -j 3`` on it (not recorded): slack, clocks and
electrical pass at every corner in both modes (no pin over slew, capacitance or fanout); antenna 2 nets:

- ``net680`` on met3 at the L5 surface SRAM's ``csb1`` (ratio 37,643 against 9,764): the net runs 1.4 mm from
  ``wire680`` (a ``buf_16`` west of the macro) to the pin on the macro's east edge, with 33 diodes. The kit's
  side-area rule for met3 allows at most 11,600 with any diode area, so only a shorter met3 wire at the pin
  (a buffer beside the pin, or a hop to met4) mends it; neither was tried.
- ``net797`` on met1 at ``_38329_/A`` (769 against 400), with no diode on the pin's met1 island.

Sign-off of both levels from an empty build folder
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean clone of commit 7cc1e57 (``git clone`` of the
main checkout, no local change) whose ``build`` was a link to a new, empty folder; from 22:54:08 UTC on
2026-12-26. Every stage of both levels ran, from synthesis to GDS, the late kit update's ECO, the hand-off
views of both levels, ``signoff run`` on both levels with ``--record``, and every own script on both levels'
final files. While the flow ran, the clone was brought by ``git pull`` to commit 1fd5212, whose changes from
7cc1e57 are signoff/pending, README.md and this record only (no input of any stage): the block's pending
rows before its sign-off started, the ECO level's before its sign-off started. The block's stage logs give the same
slack, hold and antenna-count lines (``FLW-0002``, ``FLW-0006``, ``FLW-0051``, ``FLW-0053``) in every stage as the
trial builds of route12 that ended at commit 7cc1e57, and its antenna rounds ran the first
round again once for DRT-1231 at ``u_regs.doppler_first[6]_reg/RESET_B`` (``FLW-0095``, ``FLW-0093``).

``yamba_acq`` (route12): SIGNOFF OPEN, 28 checks passing; open: antenna (2 nets, ``net680`` and ``net797`` as
above). Setup +0.153 ns at ss (``u_corr_l5.u_nco.products_odd_1[16]_reg`` to
``u_corr_l5.u_fft.bank1_write_im[13]_reg/D``), hold +0.093 ns at ff (``u_regs.u_res_fifo.entry[0][16]_reg`` to
``entry[1][16]_reg/SCD``; route11: +0.007 ns), recovery and removal pass, and shift mode passes. Electrical
passes at every corner in both modes (worst slew 1.391 ns at the L5 spectrum bank 0 SRAM's ``addr0[6]`` at ss;
route11: 182 pins over). Clocks pass: port-register skew on clk_core 0.435 ns at ss (mean 3.949 ns), clk_smp
0.650 ns and clk_ahb 0.584 ns (against 0.732 and 0.600), the slowest clock pin 122.1 ps at tt. Cell area
359,302 um2, wire 2.801 m, power 76.4 mW, IR drop 0.06%. Own scripts: four-state, scan shift, utilization
(46.0%: 276,394 um2 of cells and 2,385,755 um2 of macros over a core of 2,846.48 by 2,031.84 um) and idle power
pass; idle power 13.4% (3.162 of 23.526 mW in standard cells at tt on the hand-off SPEF; route11: 15.4%); the
clock tree fails (clk_core insertion 5.474 ns at ``u_corr_l1.u_doppler_step.bits[2]_reg`` and skew 2.361 ns at
ss; route11: 5.316 and 2.270 ns).

``yamba_acq_eco`` (route12-eco, ``make eco`` on route12 in the same run): the kit's banned list as before (14
delay buffers, 4 XOR and XNOR cells of drive 1); the swap replaced 879 delay buffers by ``buf_1`` and 1,325 XOR
and 381 XNOR gates of drive 1 by drive 2; the corrected extraction took setup from +0.184 to -0.549 ns, and
the repair on the estimate took it to +0.067 ns (291 cells added, 2,596 resized, 1,157 moved). The three
antenna rounds took 241 nets to 23, 4 and 3; the timing stage's first round read setup -0.480 ns, repaired
62 slew misses and setup to +0.215 ns, and its second round's extraction read +0.221 ns, where it stopped;
the final session read setup +0.322 ns and hold +0.078 ns on the corrected extraction. No banned instance is
left among 418,837 (``make eco-banned-count``).

Its sign-off: SIGNOFF FAIL, 27 checks passing, frozen among them (ports, logic, clock tree, pins, outline
unchanged); failed: clocks; open: antenna (8 nets), electrical (2 slew pins). The clock check fails on
clk_ahb's port-register skew at ss, 0.637 ns against 0.600 (``u_regs.state[1]_reg`` at 3.381 ns against a mean
of 2.744 ns): the ECO keeps the block's clock tree, on which that register read 0.584 ns at ss, and the
corrected extraction's 10% more capacitance on met1 to met4 moves it past the bound. No pending row named the
miss when the run started, so the verdict is FAIL and not OPEN; signoff/pending now has one. Setup +0.221 ns
at ss, hold +0.013 ns at ff in shift mode (``u_regs.u_req_fifo.entry[1][5]_reg`` to ``u_sched.req_prn[5]_reg/D``),
+0.095 ns in function mode. Electrical: 2 pins over the slew limit at ss in both modes
(``scan_en_buffered_tree_1_10_buffer/A`` and a diode on its net, 1.821 ns), capacitance and fanout pass at every
corner (route11-eco: 354 slew pins). Antenna: 8 nets, 3 after the rounds and the rest from the timing stage's
routes, which follow them (signoff/pending). Cell area 377,752 um2, wire 2.818 m, power 77.3 mW.
Own scripts on the ECO level: four-state, scan shift and utilization pass; idle power passes at 13.3% (3.294
of 24.828 mW at tt on the corrected extraction; route11-eco: 15.1%); the clock tree fails (clk_core
insertion 5.729 ns and skew 2.461 ns at ss).

The run ended at 01:46:12 UTC on 2026-12-27. ``make signoff`` exited with status 2, since neither level gives
SIGNOFF PASS and the clock-tree script fails on both. runs/signoff.csv holds the run's recorded figures.

Pictures
--------

``runs/yamba_acq_routed.png`` is route12's routed block with fill, made by ``flow/picture.py`` from the run's
``6_final.def``; ``runs/yamba_acq_groute.png`` is the same script's picture of the run's legal placement with the
congestion report of its ``8_groute``, which marks no gcell, since none overflows.
