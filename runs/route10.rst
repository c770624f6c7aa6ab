route10: detoured buffer chains out, port-register clock chains, and a timing ECO on the routed wires
=====================================================================================================

route10 keeps route8's stages up to the detailed route (``9_droute``, as route9a does) and changes the
stages after it: the repair stage on the routed wires (flow/route_repair.tcl) and a new timing ECO stage
(``9_eco``, flow/route_eco.tcl). It ran ``make gds`` in a git worktree of branch route10 with a build
folder holding copies of route9a's databases up to ``9_droute`` (same stage keys), at the pinned 12 threads,
beside the late kit ECO's build (runs/route9a_eco.rst) on separate cores.

Why route9a's worst setup path was slow
---------------------------------------

route9a's worst setup path (-1.038 ns at ss, runs/route9.rst) ran from the L1 surface SRAM's ``dout1[16]``
to ``read_data_q[16]_reg``, 241 um away (cell and pin centres), through eleven buffers whose nets' pin boxes
add up to 1,717 um: the buffers zigzag between x = 645 and 1,087 um along the macro's north face. On
``7_hold`` the same net had three buffers in a straight line (``wire1791`` to ``wire1789``). The repair at
global route (``8_groute``, flow/groute.tcl) buffered the net again along its global route, which went round
the congested north face of the macro, and the repair on the routed wires never removes a buffer, so the
detour stayed through the detailed route. A count over route9a's final database (chains of buffers with one
load each, starting at a driver that is not a buffer, whose nets' pin boxes add up to more than twice the
distance from the driver to the farthest end load plus 300 um) found 82 such chains with 243 buffers, 21 of
them on the L1 surface SRAM's read outputs; ``7_hold`` had 6.

Changes
-------

- flow/buffer_chains.tcl (new): the function session of the repair stage takes the buffers of such chains
  out before its extraction (their nets' wires go first), so that the joined nets have no wire, and the
  repair buffers them on the placement's estimate (``route_repair_chain_ratio`` 2 and
  ``route_repair_chain_excess`` 300 um, flow/yamba_acq/route_repair.tcl).
- flow/port_clocks.tcl (route9b's, merged): the shift session delays the early port registers' clocks with
  clock-buffer chains and buffers slow clock pins, ahead of both hold repairs.
- flow/route_eco.tcl (new stage ``9_eco`` after ``9_repair``): the routed wires are extracted with the kit's
  maximum rules for the slow corner and its minimum rules for the fast corner, as sign-off's ss and ff
  corners read them; setup and hold are repaired there with margins of 0.1 ns, only new and changed cells
  are placed, and only the touched nets are routed among the kept wires of the others. The antenna session
  now reads ``9_eco``.

Repair stage
------------

Flow of commit 5f7b7eb. The shift session put 65 ``clkbuf_1`` ahead of 13 port registers' clock pins and
one ``clkbuf_2`` at a slow clock pin (``u_sched.det0_lag[9]_reg``, 0.280 ns at ss), and met shift-mode hold
(-1.162 to +0.101 ns); 600 cells were added and 1,090 nets touched. The function session took 83 detoured
chains with 244 buffers out before its extraction. It then read setup -0.911 ns (TNS -6.919 ns) on its
start, against -1.714 ns (TNS -10.308 ns) in route9a's function session, and repaired to +0.244 ns and hold
+0.100 ns on its estimate (route9a: -0.460 and +0.100 ns), with 85 cells added, 212 resized and 122 moved
(888 nets touched). The detailed router, with the untouched nets' wires kept, went from 49,215 violations to
0 in its 25th iteration:

    49215, 23551, 20863, 8844, 4576, 2880, 2231, 1647, 1095, 959, 650, 377, 317, 217, 128, 101, 52, 52,
    14, 4, 4, 1, 1, 1, 0

(1 h 48 min, on three and then six cores beside the ECO's route; route9a: 44,589 to 0 in 35 iterations,
47.5 minutes on 12 cores). The final stage read setup -0.143 ns and hold +0.051 ns (route9a: -0.758 and
+0.046 ns), and 519 nets over an antenna rule (route9a: 523). The count of detoured chains on the final
database fell from 82 chains with 243 buffers (route9a) to 6 with 33.

A sign-off of that layout (``signoff run signoff/yamba_acq.toml -j 6``, not recorded, worktree without the
lock folder) read setup -0.342 ns at ss on 6 endpoints, the worst from ``u_corr_l1.code_loading_reg`` back to
itself through a six-buffer chain after a ``nor4_4`` (the L1 surface SRAM's read path now passes), and hold
-0.023 ns at one endpoint, ``scan_in[6]`` to ``u_regs.u_res_fifo.entry[2][34]_reg/SCD``; routing, DRC and
LVS passed.

Timing ECO stage
----------------

The first ``9_eco`` (commit 6394d2f) read setup -0.342 ns on the kit's maximum rules, the figure that
sign-off had read, and hold +0.033 ns; it repaired to +0.166 and +0.101 ns with 17 cells added, 6 resized
and 4 moved (54 nets touched, 37 left to the router), and the router went from 1,033 violations to 0 in
12 iterations. Sign-off (``-j 10 --record``, superseded below) then read setup +0.012 ns and hold -0.031 ns
at the same scan input. Port budgets count from the mean clock arrival at the registers, which the SDC takes
when it is read ('signoff help timing'); the stage had read the SDC before the parasitics, so its input
delays counted from another register than sign-off's (``u_sched.l1_epoch[15]_reg``, clock at 3.931 ns at
ss). The stage now reads the SDC again after the parasitics (commit 4594645): its start then read hold
-0.025 ns, and it repaired to setup +0.166 ns and hold +0.101 ns with 18 cells added, 6 resized and 4 moved
(56 nets touched); the router went from 1,004 violations to 0 in 7 iterations. The final stage read setup
+0.139 ns and hold +0.095 ns, and 519 nets over an antenna rule.

Sign-off
--------

``signoff run signoff/yamba_acq.toml -j 10 --record`` on the final database of commit 4594645 (runs/signoff.csv):
SIGNOFF OPEN, 26 checks passing. Slack passes in both modes at ss, tt and ff: worst setup +0.011 ns (func,
ss; ``u_corr_l1.op_bin_reg`` to ``u_corr_l1.code_loading_reg``, runs/yamba_acq_paths_func.txt), worst hold
+0.100 ns, recovery and removal pass. Routing, DRC and LVS pass, as do equivalence, the bench, gate-level
runs, mutants, crossings, power and IR. Open, each with its row in signoff/pending:

- antenna: 519 nets (route9a: 523);
- clocks: port-register skew on clk_core 1.192 ns at ss and 0.559 ns at tt (route9a: 0.956 and 0.517 ns);
  clk_smp passes (route9a: 1.103 ns); one clock pin at 173.3 ps at tt (route9a: 172.9 ps);
- electrical: 5,626 pins over the slew limit and 181 over capacitance at ss (route9a: 5,394 and 173).

The port-register chains did what they were for on clk_smp, but on clk_core they made the window wider. They
are sized on the repair's placement estimate, and ``u_regs.u_res_fifo.entry[2][34]_reg`` got seven
``clkbuf_1``: after the route it arrives last, 5.335 ns against a mean of 4.143 ns at ss. Cell area went
from 466,549 to 462,878 um2 and wire from 5.932 to 5.837 m against route9a.

Own scripts (``make own-checks`` on the final files and hand-off SPEF): four-state, scan shift (eight chains
of 563 and 564 flops), idle power (11.7%: 4.244 of 36.281 mW) and utilization (46.0%) pass; the clock tree
fails, with clk_core insertion 6.403 ns and skew 3.016 ns at ss (route9a: 6.479 and 3.103 ns).

The late kit ECO was built on route9a in the same session (runs/route9a_eco.rst); it does not yet rest on
route10.
