# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![routed block with fill, run route10](runs/yamba_acq_routed.png)

**Status: release 1.0 (commit 18cc9e9), not signed off.** Neither level reaches SIGNOFF PASS: both give SIGNOFF OPEN, with antenna, clocks and electrical open and every other check passing (runs/release_1.0.rst). The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5, runs/route6.rst to runs/route9.rst). The block's layout is route10 (runs/route10.rst, flow of commit 4594645): its repair stage on the routed wires takes detoured buffer chains out and delays early port registers' clocks, and a timing ECO stage repairs setup and hold on the routed wires extracted as sign-off reads them. The late kit update's ECO level, `yamba_acq_eco`, is built by `make eco` on route10 (runs/route10_eco.rst): banned cells replaced, a route of the whole block, repair on the routed wires, and a timing stage on the corrected deck's maximum and minimum extraction. Release 1.0's run, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 18cc9e9 with the kept build folder (no stage was rebuilt), gives for `yamba_acq` SIGNOFF OPEN with 26 checks passing, and for `yamba_acq_eco` SIGNOFF OPEN with 27 checks passing, frozen among them; in both, setup, hold, recovery and removal pass at every corner in both modes, with routing, DRC, LVS, IR, power, crossings, equivalence, gate-level runs, mutants and the bench. Antenna, clocks (clk_core's port-register skew, one clock pin's slew) and electrical (slew and capacitance) stay open, each with its row in signoff/pending and the open items below, and the own clock-tree script fails on both.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394).

## Targets

Figures come from release 1.0's run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` at commit 18cc9e9 (runs/release_1.0.rst; sign-off figures in runs/signoff.csv), unless a row names another run: `signoff run` on each level, and the own scripts (`make own-checks`, `make eco-own-checks`) on each level's final files and hand-off SPEF, which is extracted with the rules that sign-off takes at each corner. The block's layout is route10 (flow of commit 4594645) and the ECO level's route10-eco (flow of commit 11a7526). Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | yamba_acq, route10 | yamba_acq_eco, route10-eco |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0%, `make utilization` | 46.0% (the block's netlist) |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals) | same outline (frozen passes) |
| Global route | no overflow | 2 gcells of capacity 0 over by one after the first route, 3 after the antenna repair's incremental route (usage 27.9%; route8's global route, which route10 keeps) | 1 gcell of capacity 0 over by one in the ECO's route of the whole block |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | 0 router violations; routing, drc and lvs pass |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | pass (worst setup +0.011 ns) | pass (worst setup +0.070 ns) |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass (worst hold +0.100 ns) | pass (worst hold +0.103 ns) |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | pass |
| Crossings | listed schemes | pass | pass |
| clk_core insertion delay | 3.5 ns | 6.512 ns at ss (missed), `make clock_tree` | 7.213 ns at ss (missed; the block's tree, kept) |
| clk_core skew, SRAM clock pins included | 0.6 ns | 3.031 ns at ss (missed), `make clock_tree` | 3.472 ns at ss (missed) |
| Clock-pin slew at tt | 150 ps | 173.3 ps on 1 of 4,510 pins (missed) | 188.0 ps on 1 of 4,510 pins (missed) |
| Port-register skew | 3% of the period or 500 ps | clk_core 1.192 ns at ss and 0.559 ns at tt (missed); clk_smp and clk_ahb pass | clk_core 1.115 ns at ss and 0.595 ns at tt (missed); clk_smp and clk_ahb pass |
| Slew and capacitance | Liberty and SDC limits | 5,626 pins over slew and 181 over capacitance at ss (missed) | 11,410 and 160 at ss (missed) |
| Antenna | clean | 519 nets (missed) | 871 nets (missed) |
| Banned cells of the late kit update | none | not applicable | 0 of 459,390 instances, `make eco-banned-count` |
| Idle standard-cell power | 15% of full load | 11.7% (4.166 of 35.739 mW, extracted), `make idle_power` | 10.8% (4.386 of 40.708 mW, corrected extraction) | |
| Static IR drop | 3% per rail | pass | pass |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | 11,955 |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | 78,508 |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | same netlist |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route10, signoff bench; also on the ECO level) |
| Coverage | pass (route10, signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route10 and on the ECO level) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route10 and of the ECO level (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route10's final netlist and on the ECO level's |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route10 and on the ECO level (chains of 563 and 564 flops), `make scan_shift` |
| Four-state simulation | passes on the RTL, the synthesized netlist, and route10's and the ECO level's final netlists, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

Each miss below lists its attempts; runs/route9.rst, runs/route10.rst and runs/route10_eco.rst have the latest, and the earlier records the rest.

- Clocks: the clk_core tree misses its insertion and skew targets (6.512 and 3.031 ns at ss on route10's routed wires extracted with the kit's maximum rules, `make clock_tree` in release 1.0's run); five tree structures were tried (runs/route6.rst to runs/route8.rst). Port-register skew: route10's clock-buffer chains ahead of early port registers (flow/port_clocks.tcl, first tried as route9b) brought clk_smp within its bound (route9a: 1.103 ns), but clk_core went from 0.956 to 1.192 ns at ss, since the chains are sized on the repair's placement estimate and `u_regs.u_res_fifo.entry[2][34]_reg`, behind seven `clkbuf_1`, arrives last after the route (5.335 ns against a mean of 4.143). The chains' aim is wrong as well: flow/port_clocks.tcl delays the early port registers to within the bound of the latest port register, while sign-off holds each port register within the bound of the mean clock arrival over all the clock's registers. On the ECO level's routed wires (flow's extraction with the corrected maximum rules, runs/route10_eco.rst) that mean is 4.385 ns at ss, as sign-off's, and clk_core's 13 port registers arrive from 5.140 to 5.773 ns: ten behind chains of one to eight or more `clkbuf_1`, whose first buffers see 3.83 to 5.25 ns, and three without a chain behind far buffers of gated subtrees (`u_combine.l5_read_addr[1]_reg` 5.669 ns, `u_corr_l1.u_doppler_step.bits[16]_reg` 5.568 ns, `u_combine.position[6]_reg` 5.140 ns; a probe session by hand on the ECO's database after the first build of its timing stage, not part of the flow). Taking the chains out alone would therefore not pass: those three, and `u_corr_l5.g_l5.write_count[6]_reg`, whose one chain buffer sees 5.25 ns, need clock taps nearer the root, and the chains need the clock's mean as their aim. A probe session by hand on route10's final database with its hand-off SPEF (new connections unrouted and without parasitics, not part of the flow) read clk_core's worst port-register deviation from the mean at 1.459 ns at ss, 1.220 ns with every chain taken out, and 0.819 ns with the registers still late moved one clock level up as well (`u_corr_l1.u_doppler_step.bits[16]_reg` then 4.961 ns, `u_combine.done_reg` 3.631 ns, against a mean of 4.143 ns). Neither was built this session, since a change of the block's layout rebuilds the ECO level (about three hours). One clock pin, `u_corr_l5.u_nco.products_even_1[31]_reg/CLK`, sees 173.3 ps at tt (route9a: 172.9 ps).
- Electrical: 5,626 pins over the slew limit and 181 over capacitance at ss on route10, the worst at two antenna diodes (4.567 ns) and at the L1 surface SRAM's read outputs. repair_design judges a net on its extraction but buffers it on its own estimate of the route. Attempts: route8 and route9a (repair before the route), route9d's net-by-net repair with a 700 um wire limit (flow/long_nets.tcl; did not reach a routed block, since its router converged far more slowly), route10's removal of detoured buffer chains (82 chains to 6 on the final database; 5,394 pins over the slew limit on route9a, 5,626 on route10).
- Antenna: 519 nets on route10. Antennas are repaired on the global route's guides in five rounds; the detailed route leaves new ones. Attempts: a round after the detailed route in the routing session (route7, route8: stopped), in a session of its own (route8: 36,475 to 2,909 router violations in 40 minutes, stopped), and diodes at the violating pins of the detailed wires in the repair stage (route9c, route9d: stopped in the route). The ECO level carries such diodes, and its route of the whole block breaks 882 nets.
- Global route: two or three gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached. The stage lets up to 20 such gcells through and reports each. Their cause is not found.
- The late kit update's ECO level (runs/route10_eco.rst) passes every check but antenna, clocks and electrical. Antenna: 871 nets (route10: 519); the ECO's diodes sit at the pins that route10's wires broke, and its route of the whole block breaks others; it runs no antenna round after its routes, since such rounds after a detailed route did not converge on the block (below). Clocks: the ECO keeps the block's tree and port-register chains, so it misses as the block does (clk_core port skew 1.115 ns at ss; one clock pin at 188.0 ps at tt). Electrical: 11,410 pins over the slew limit at ss against the block's 5,626; the route of the whole block makes 233 nets more than twice as long as the block's own route (the capture unit's reset net from 0.312 to 1.206 pF, 9.548 ns of slew at its 43 reset pins), which trial global routes trace to the congestion iterations (7.50 m of global wire with the flow's 30, 6.79 m with 5, 5.75 m with none but a total overflow of 78,721). Attempts on the ECO's route (runs/route9.rst, runs/route9a_eco.rst, runs/route10_eco.rst): routes of only the touched nets among kept wires (stalled in the first iteration), from an incremental global route (stalled at 16,676), a route of the whole block (clock nets routed anew: setup -5.379 ns), the sixth build on route9a with the clock wires kept (16 violations left, setup -0.671 ns), and the build on route10 with a timing stage whose detoured nets get guides over their pins' box, which passes routing, DRC, LVS and slack. The ECO's slack before that stage: setup -0.723 ns and recovery -0.707 ns at ss (recorded run at commit 9d0fa08).
- Release 1.0 (commit 18cc9e9) ran `make signoff` from a clean clone with the build folder kept between sessions, so it took every stage database as built (their stage keys matched) and ran the sign-offs, own scripts and hand-off views; `make signoff` from an empty build folder, which rebuilds synthesis, layout and ECO (about seven hours at 12 threads), was not run. The databases were built stage by stage at the commits named in the run records.
- The locked limits give a planned size of 76,000 cells, twice the requirements' estimate. The locked file can't be mended here, so signoff/pending lists it and the project holds itself to 38,000.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in three rows, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle, with each row's openings sized from the nets that cross them. The clk_core pin sits under the middle row's gap between the surfaces, where the trunk ends at the unit gates. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database and, for the ECO level, on the synthesized netlist with the corrected extraction rules. `.ci/run` calls it. `make gds` builds every stage to GDS, `make handoff` writes the hand-off views (LEF, netlist, SDC, and SPEF and Liberty at each corner), `make own-checks` runs the project's own scripts on the final files, and `make signoff` does all of these and the whole `signoff run`, outside CI.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
