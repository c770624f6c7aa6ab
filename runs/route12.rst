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
