route8: repair on the routed wires that keeps every other wire, antennas on the guides
=====================================================================================

route8 is built by ``make gds`` from the RTL of commit 52eb590 and the flow of the commit that runs/runs.csv
gives, at the pinned 12 threads. Its first build stopped in the repair stage (below); the build recorded here
ran again from synthesis on a new machine, and repeated every figure of the first one up to that stage. It keeps route7's outline, macro arrangement, placement, clock tree and
global-route adjustments; the stages up to the first global route repeat route7's figures exactly (5_repair
+0.189 ns, 6_legal +0.147 ns, 7_cts +0.019 ns). It changes what comes after, each from a cause found on
route7's databases in the trials below. The trials ran on copies of the flow in build folders of their own;
their logs are not committed.

The repair stage and the router's reading of standing wires
-----------------------------------------------------------

route7's repair stage met setup on the extracted wires and then routed the whole block again, because a
first version that kept the untouched nets' wires had shown 1,156,133 violations in the router's first
iteration. The router (TritonRoute in OpenROAD 26Q2) does keep such wires: it reads every net that has wires
as routed, leaves those nets alone in its first three iterations, which route only the nets without wires,
and touches them later only near a violation. Four trials of the function session on route7's databases,
with every untouched net keeping its wires:

1. On route7's shift database the router stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on 61
   nets, none of them touched by the repair. The router ends a path of a standing wire at a turn only where
   the next point has no wire extension; a turn into a point with an extension gives a diagonal segment.
   ``misread_wires`` in ``flow/eco_lib.tcl`` replays the router's reading, flagged 399 nets on that
   database, all 61 among them, and their wires now go before the route.
2. With those wires gone, the router found 273,727 violations before 30% of the block in its first
   iteration (786,611 at 80%; stopped). The extraction at the start of each session orders every wire from
   its driver (odb's orderWires), into paths that pass several vias and branch at junctions, and the router
   reads every via of a path after the first with the layer of the first, which puts segments on the wrong
   layer. On route7's shift database 41,305 of 41,318 nets had such paths and 41,201 would be misread; on the
   router's own output (9_droute) there were none. ``extract_spef`` in ``flow/eco_lib.tcl`` now copies
   every wire before the extraction and puts it back after it; on route7's 9_droute database the wires read
   back the same, 2,398,635 decoder opcodes with the same checksum before and after.
3. With the wires kept as routed, the shift and function sessions from route7's 9_droute: the router routed
   the 2,680 nets without wires, went from 1,442 violations in its fourth iteration to 0 in its fourteenth,
   and took 22.5 minutes at 10 threads. The final extraction then read setup -1.572 ns, behind the same net
   as in route7: ``wire4367``, a ``clkbuf_1`` that the repair had added, with 0.320 pF and 5.82 ns of slew.
   So the second route of the whole block was not the cause. The repair had seen the nets that it added
   or changed with no wire at all, since they lose their extracted parasitics and the session had no
   estimate to fall back on.
4. With an estimate from the placement ahead of the extraction (``flow/route_repair.tcl``), the repair
   resized 231 cells and added 40 buffers and 36 hold buffers (162 in trial 3), and reported +0.152 ns
   setup and +0.101 ns hold. After its route, the extraction of that database read setup -0.021 ns
   (TNS -0.039 ns) and hold +0.095 ns (route7's final: -1.453 ns). The same estimate now comes first in the
   late kit ECO (``flow/eco.tcl``).

A round of diodes in the same session after that route (route7's 1,908 antenna nets, 13,308 diodes) made
the router route the changed nets again: 28,245 violations in its first iteration and 17,125 after 35
minutes; it was stopped. In the session that routed them, those nets do not count as read with wires.

Antennas
--------

On route7's global route, 2,014 nets broke an antenna rule. 1,657 of them were longer than 500 um (half
bounding box), most driven by repair buffers (``buf_16`` 734, ``buf_12`` 548), and their gates were mostly
the scan inputs of flops (``SCD``), with the ratio over on met4 (343 of 686 after one round) and met3. The
kit's ``repair_antennas`` on the guides, which breaks a long met1 to met3 wire with a jumper to the layer
above and puts diodes at the gates that remain:

.. list-table::
   :header-rows: 1

   * - Trial on route7's 8_groute database
     - Result
   * - one round of jumpers only
     - 1,705 jumpers on 1,391 nets; 1,213 nets left (45 s)
   * - then one round of diodes only
     - 10,723 diodes; 686 nets left
   * - five rounds of both, margin 30%
     - 2,520 jumpers, 28,084 diodes, 149 nets left, 162 s; setup at the global route +0.056 to -0.581 ns

Buffers on every net longer than 500 um (``repair_design -max_wire_length``) would shorten those nets:

.. list-table::
   :header-rows: 1

   * - Where, on route7's databases
     - Result
   * - after placement (repair stage)
     - 4,743 buffers (2,438 without the limit), setup +0.499 ns; spread by incremental global placement,
       the global route then overflowed in 1,340 gcells, 1,125 of them of capacity 0 over the L1 surface
   * - after the tree
     - 3,408 buffers (38); the global route overflowed in six gcells by one at macro corners after 30
       congestion iterations, and in ten after 60
   * - on the global route, global-route estimates
     - none placed after 15 minutes: each buffer routed the whole grid again (the stack showed
       ``updateDirtyRoutes`` under ``ensureWireParasitic``)
   * - on the global route, placement estimates, one incremental route after
     - 3,369 buffers in 2,723 nets; the incremental route overflowed in six gcells, one of capacity 0

No placement of the buffers kept the global route within its capacity, so route8 has no limit, and the
repair on the guides takes the long nets. The global-route stage repairs antennas in five rounds after its
timing repair and repairs timing again after them, since the diodes load the nets. The incremental route
after the diodes may leave up to 20 gcells over by one, which the detailed router takes; more stops the
stage. That is a departure from starting the detailed route at zero overflow, and the stage reports each
such gcell.

Clock tree
----------

A tree-builder trial with ``-distance_between_buffers 250`` on route7's legal placement gave clk_core
insertion from 2.947 to 6.583 ns and skew 3.636 ns at 7_cts, against route7's 2.951 to 5.240 ns and
2.289 ns, and was dropped. The worst clk_core path at ss on route7's final layout has 13 stages: root,
trunk, near buffers, three levels that the tree builder made for the near unit gates, whose last stage
drives 0.876 pF at 1.30 ns of slew to gates spread over the die, a buffer beside the far pin, the gate, two
levels below it and another buffer beside the pin.

Route and repair on the routed wires
------------------------------------

The global route stage repaired antennas in five rounds on the guides (2,014 nets to 166) and ended with
three gcells of capacity 0 over by one (``FLW-0012``), setup -1.013 ns and hold -0.819 ns on global-route
estimates. The worst setup path runs from the read port of the L1 surface's SRAM to
``u_corr_l1.u_surface.g_l1.u_ram.read_data_q[16]_reg`` through thirteen wire buffers. The detailed route
(``9_droute``) reached zero violations in its iteration 22, in 39 minutes, and left 491 nets over an
antenna rule (557 pins).

The shift session of the repair found hold -1.162 ns and ended at +0.100 ns with 527 buffers. The function
session then stopped in its setup repair with ``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position``. The message comes from the global router's merging of two nets' routes,
which the resizer asks for when it removes a buffer: the router finds the layer of each route at the
buffer's pin position from a segment that ends there, and a route that was read from the database's guides
(boxes) has none. The setup repair now runs with ``-skip_buffer_removal``, in the ECO as well. With it, the
function session went from setup -1.714 ns (TNS -10.308 ns) and hold -0.627 ns to -0.460 ns (one endpoint,
the same ``read_data_q[16]`` path) and +0.100 ns, with 85 cells added and 227 resized; it routed 2,261 nets
without wires and kept every other wire, and the router reached zero violations in its iteration 21 (the
stage took 68 minutes at 12 threads; the later iterations worked near a few violations and used about two
threads).

On that path the SRAM's clock pin is reached 0.55 ns after the register's at ss (4.615 against 4.069 ns),
the SRAM launches on the falling edge, and the register stands about 3 mm of buffered wire away from the
SRAM's read port, near the butterfly that it feeds. The path is a half cycle long by the SRAM's timing. Its
cure is a register beside the read port, a placement change that this run did not make.

Antenna round in a session of its own
-------------------------------------

A round of diodes in the routing session routes the diodes' nets from scratch (above). The round now runs in
the stage ``9_antenna`` (``flow/antenna.tcl``) in a new session, where the router keeps every wire that it
reads. The session checks the antennas, starts the incremental global route, repairs with diodes at the 30%
margin, takes the wires off every net that got a diode, and routes those nets from the incremental guides.

A trial on a copy of ``9_droute`` at three threads: 491 nets over the rule by the checker and 920 by the
repair's own check at its margin; 3,793 diodes on 920 nets; the router's violations went 30,950, 7,376,
6,393, 3,228, 2,150, 1,635, 1,432, 1,189, 1,000, 965 and 579 in its first eleven iterations (58 minutes), and
the trial was stopped. The many violations at the start come from the diodes themselves, which the repair
puts into the filled rows under standing wires of other nets.

The same round on ``9_repair`` at 12 threads: 534 nets over the rule by the checker, 1,006 by the repair's
check; 4,190 diodes on 1,006 nets; the router's violations went 36,475, 10,700, 9,444, 5,990, 4,846,
4,153, 3,673, 3,359 and 2,909 in its first nine iterations (about 40 minutes, four threads busy on
average), and the round was stopped, because of the finding below. The block is therefore routed without
the round (``make gds ANTENNA_ROUNDS=0``), and the stage then writes the repaired database as it is.

Detours of the incremental global route
---------------------------------------

The final stage's extraction of the database above (repair route, no antenna round) read setup -10.513 ns
(TNS -77.240 ns) at ss, against -0.460 ns in the repair's own estimate. The worst path passes ``wire4611``,
a ``buf_12`` that drives 0.954 pF, and ``_44812_``, a ``nor2_2`` that drives 0.720 pF at 12.2 ns of slew.
The net of ``wire4611`` (``net4610``) has three pins within a box of 575 by 150 um and 5,010 um of wire;
the net of ``_44812_`` has five pins within 40 by 180 um and 4,188 um. Their guides in the database run to
the block's east and north edges (x up to 2,822 um, y up to 1,897 um). Over the whole block, 141 nets of
the repair's database have more than three times their bounding box (plus 100 um) in wire and more than
300 um, against 119 on ``9_droute``, where the longest are clock and scan-enable nets with many pins; the
new ones are nets that the repair stage routed. So the incremental global route that the repair session
starts on the routed database routed the new and changed nets round the edges. An incremental route
started there loads every net's guides, and the first global route had left overflow in 33 places
(met3 24, met4 7, met2 2) by the macro corners; the new nets found no free track near it.

A second build of the repair stage started no incremental route, and routed the whole block globally after
the repair while every other net kept its wires. The router then reached zero violations in 12 iterations,
but 264 nets had such detours, and the final extraction read setup -14.262 ns (TNS -1,075.029 ns) and hold
+0.028 ns. So the global router counts the standing wires of every net as blockages, whether the route is
incremental or whole, and routes over them. A test that only re-dirtied the 141 nets in an incremental route
(disconnecting and connecting a pin) left their guides unchanged and so told nothing; it is not part of the
flow.

The repair session now takes every wire off after the repair and placement, routes the whole block
globally, and routes it in detail from those guides (``reroute`` with ``full``), as route7 did, but with the
repair's placement estimate of the changed nets. The antenna round (``flow/antenna.tcl``) still uses an
incremental route on the routed database, so it is off by default (``ANTENNA_ROUNDS`` in the Makefile,
``ECO_ANTENNA_ROUNDS`` for the ECO), and the ECO routes the whole block again after its repair.

Final layout
------------

Third build of the repair stage (flow of commit a6d474c, ``make gds ANTENNA_ROUNDS=0``): the same repair
(-1.714 to -0.460 ns setup, -0.627 to +0.100 ns hold), 40,969 wires taken off, the global route of the whole
block, and a detailed route from it that reached zero violations in its iteration 17 (about 40 minutes at 12
threads). 128 nets have more than three times their bounding box in wire, against 119 on ``9_droute``; the
longest are the same clock and scan-enable nets with many pins. The final stage's extraction reads:

.. list-table::
   :header-rows: 1

   * - Figure, nominal extraction, slow and fast corners
     - route8 final
   * - setup, function mode
     - -1.234 ns, TNS -11.685 ns
   * - hold, function mode
     - -0.823 ns; all 20 paths of the stage's hold report fail, among them paths into the snapshot unit's
       read flag and a synchronizer
   * - nets over an antenna rule (``9_antenna_before.txt``)
     - 931 (no round)

The worst setup paths start at registers of the L1 butterfly whose outputs now carry long routes
(``window_im_5[3]_reg``: 0.698 pF at 2.96 ns of slew) and end at the L1 bank's write registers. The route of
the whole block after the repair again differs from the route that the repair estimated, as in route7; a
repair after that route would need a route of its changed nets that neither the incremental global route
(detours) nor a route of the whole block (a new route again) gives here. That is the open cause.

Sign-off
--------

``signoff run signoff/yamba_acq.toml -j 10 --record`` on the final layout (flow of commit a6d474c): SIGNOFF
OPEN, 25 checks pass (lock, design, size, structure, bench, equiv, crossings, coverage, placement,
parasitics, corners, constrained, sdc, exceptions, grid, routing, power, macros, lvs, ir, rtl, mutants,
gatesim, drc, goals), and antenna, slack, clocks and electrical are open, each under its row in
signoff/pending. The figures are in runs/signoff.csv and the worst paths in runs/yamba_acq_paths_func.txt
and runs/yamba_acq_paths_shift.txt.

.. list-table::
   :header-rows: 1

   * - Item at ss_100C_1v60 unless named
     - route7
     - route8
   * - setup, function mode
     - -2.134 ns, 28 endpoints
     - -1.621 ns, 28 of 9,560 endpoints (15.39 ns in all)
   * - hold, function mode
     - pass
     - -0.768 ns, 91 of 9,451 endpoints (tt: 113, ff: 103)
   * - hold, shift mode
     - pass
     - -1.009 ns, 94 of 9,539 endpoints, ``u_capture.done_toggle_reg_reg`` into ``u_sync_cap_done``
   * - recovery, function mode
     - pass
     - -0.386 ns, 11 of 798 endpoints of the core reset
   * - slew and capacitance pins over
     - 1,374 and 216
     - 7,135 and 229 (worst slew 4.83 ns at a diode and a scan input)
   * - antenna nets
     - 1,893
     - 931
   * - port-register skew, clk_smp and clk_core
     - 1.094 and 1.537 ns
     - 1.147 and 1.367 ns
   * - clock-pin slew at tt
     - 212 ps
     - 191 ps

The repair met hold at +0.100 ns in both modes on its own database, and the hold misses came with the route
of the whole block after it. That route also routes the clock nets anew, so the trees' delays and the
crossings' hold change with it; the split of the hold misses between clock and data wires was not measured.

The own scripts on the final files and hand-off SPEF (``make own-checks``): four-state, scan shift (eight
chains of 563 and 564 flops), idle power (4.501 of 37.454 mW, 12.0%) and utilization (46.0%) pass, and the
clock script fails: clk_core insertion 6.595 ns and skew 2.936 ns at ss against 3.5 and 0.6 ns. The hand-off
views of the block (``make handoff``) were built from this layout.
