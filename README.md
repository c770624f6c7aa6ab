# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,906 cells by the flow's synthesis count and 36,897 by sign-off's size check (RTL of commit 6474db8).

![routed block with fill, run route12](runs/yamba_acq_routed.png)

**Status: not signed off; release 1.0 (commit 18cc9e9) stands, and main carries route12.** Neither level reaches SIGNOFF PASS. The RTL was frozen at commit dc53b58 and changed twice after freeze: at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables, with the idle power breakdown of the first layout (runs/idle_power_route5.rst) as its reason; and at commit 6474db8, where the scheduler's request fields load only with a request, with route11's breakdown (runs/idle_power_route11.rst: their leaf gate drew 0.57 mW of 3.643 mW at idle) as its reason. Design review row O4 records both. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5, runs/route6.rst to runs/route10.rst). Release 1.0 was made on route10 (runs/release_1.0.rst). route11 (runs/route11.rst) stitched the scan chains by bands of rows (132 mm of chain wire in place of 1,778 mm) and aimed the port-register clocks at the clock's mean arrival. route12 (runs/route12.rst) frees the scan-enable and test-mode nets for every design repair in function mode, fixes the port buffers at their pins through global placement, routes the whole block again in the repair and timing stages, runs a session again when its route stops with DRT-1231 (flow/openroad_stage.sh), and keeps 20% margins in the timing stage's design repair. Its run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` from a clean clone of commit 7cc1e57 with an empty build folder (22:54:08 UTC on 2026-12-26 to 01:46:12 UTC; runs/route12.rst), built both levels from synthesis to GDS and gives for `yamba_acq` SIGNOFF OPEN with 28 checks passing and only antenna open (2 nets), and for `yamba_acq_eco` SIGNOFF FAIL with 27 checks passing, frozen among them: its clock check fails on one clk_ahb port register at ss (0.637 ns against 0.6; no pending row named it when the run started, and signoff/pending now does), and antenna (8 nets) and electrical (2 slew pins) are open. In both, setup, hold, recovery and removal pass at every corner in both modes, with routing, DRC, LVS, IR, power, crossings, equivalence, gate-level runs, mutants and the bench; the block's clock check passes. Of the own scripts, the clock tree (insertion and skew) fails on both levels; idle power passes on both (13.4% and 13.3% of full load; route11: 15.4% and 15.1%), as do four-state, scan shift and utilization.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 6474db8 (276,394 um2 of cells and 2,385,755 um2 of macros, `make utilization` in route12's run) gives a core of 2,846.48 by 2,031.84 um and a die of 2,866.72 by 2,053.60 um (5.887 mm2, aspect 1.396).

## Targets

Figures come from route12's run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` from a clean clone of commit 7cc1e57 with an empty build folder (runs/route12.rst; sign-off figures in runs/signoff.csv), unless a row names another run: `signoff run` on each level, and the own scripts (`make own-checks`, `make eco-own-checks`) on each level's final files and hand-off SPEF, which is extracted with the rules that sign-off takes at each corner. The block's layout is route12 and the ECO level's route12-eco, both built in that run. Release 1.0's figures (route10) are in runs/release_1.0.rst, route11's in runs/route11.rst. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | yamba_acq, route12 | yamba_acq_eco, route12-eco |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0%, `make utilization` | 46.0% (the block's netlist) |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.887 mm2, 1.396 (signoff goals) | same outline (frozen passes) |
| Global route | no overflow | no overflow in the first route nor after the repair and the antenna rounds on the guides (stage logs) | no overflow in the ECO's route of the whole block (stage log) |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | 0 router violations; routing, drc and lvs pass |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | pass (worst setup +0.153 ns) | pass (worst setup +0.221 ns) |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass (worst hold +0.093 ns at ff) | pass (worst hold +0.013 ns at ff, shift mode) |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | pass |
| Crossings | listed schemes | pass | pass |
| clk_core insertion delay | 3.5 ns | 5.474 ns at ss (missed), `make clock_tree` | 5.729 ns at ss (missed; the block's tree, kept) |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.361 ns at ss (missed), `make clock_tree` | 2.461 ns at ss (missed) |
| Clock-pin slew at tt | 150 ps | pass (122.1 ps, worst of 4,510 pins) | pass (125.6 ps, worst of 4,510 pins) |
| Port-register skew | 3% of the period or 500 ps | pass on every clock at every corner (clk_core 0.435 ns, clk_ahb 0.584 ns against 0.600 at ss) | clk_ahb 0.637 ns at ss against 0.600 (missed); clk_core 0.455 ns at ss and every other clock and corner pass |
| Slew and capacitance | Liberty and SDC limits | pass at every corner in both modes | 2 pins over slew at ss on one scan-enable net (missed); capacitance passes |
| Antenna | clean | 2 nets (missed) | 8 nets (missed) |
| Banned cells of the late kit update | none | not applicable | 0 of 418,837 instances, `make eco-banned-count` |
| Idle standard-cell power | 15% of full load | 13.4% (3.162 of 23.526 mW, extracted), `make idle_power` | 13.3% (3.294 of 24.828 mW, corrected extraction) |
| Static IR drop | 3% per rail | pass (0.06%) | pass |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | 11,955 |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | 78,508 |
| Size | about 38,000 cells | 36,897 after synthesis at FFT_WIDTH 14 | same netlist |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route12, signoff bench; also on the ECO level) |
| Coverage | pass (route12, signoff coverage: 98.9% of lines and 98.1% of branches; also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route12 and on the ECO level) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route12 and of the ECO level (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route12's final netlist and on the ECO level's |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route12 and on the ECO level (chains of 563 and 564 flops), `make scan_shift` |
| Scan chain wire | 11.3 to 20.4 mm a chain from flop to flop at route12's global placement, against at most 40 mm (CI's floorplan check, which fails on route10's placement and on a scattered chain) |
| Four-state simulation | passes on the RTL, the synthesized netlist, and route12's and the ECO level's final netlists, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

Each miss below lists its attempts; runs/route12.rst has the latest, and the earlier records the rest.

- Clocks (signoff/pending, row clock_tree): the clk_core tree misses its insertion and skew targets (5.474 and 2.361 ns at ss on route12's routed wires extracted with the kit's maximum rules, `make clock_tree` in route12's run; route11: 5.316 and 2.270 ns; route10: 6.512 and 3.031 ns); five tree structures were tried (runs/route6.rst to runs/route8.rst), and route11 and route12 changed only the wiring and the placement around the tree. Its correlator subtrees take about 2.8 ns below the unit gates, which the trunk reaches at 0.76 ns at ss (a probe of route11's final files, not part of the flow). Sign-off's clock check passes on the block; clk_ahb's port-register skew is thin there (0.584 ns at ss against 0.6).
- The ECO level's clock check fails on clk_ahb's port-register skew at ss (0.637 ns against 0.6, one register of 149, `u_regs.state[1]_reg`): the ECO keeps the block's tree, and the corrected extraction moves that register past the bound. No ECO stage aims the port registers again, since the frozen check holds the clock tree. route12's run started without a pending row for it, so its ECO verdict is SIGNOFF FAIL; signoff/pending now lists it.
- Antenna: 2 nets on the block after three antenna rounds (122 nets to 13, 4 and 2): `net680`, a 1.4 mm net into the L5 surface SRAM's `csb1` on the macro's east edge, whose met3 ratio (37,643 against 9,764) lies above the 11,600 that the kit's rule allows met3 with any diode area, so only a shorter met3 wire at the pin mends it (a buffer beside the pin or a hop to met4, neither tried); and `net797`, a met1 island at `_38329_/A` with no diode. Two diodes beside a violating pin in a trial were joined to their net on met2 and left its met1 island as it was; `repair_antennas -iterations 5` in a trial round left both nets. The ECO level has 8 nets: its rounds end at 3, and the routes of its timing stage, which follows them since route11 (run after them, the rounds had broken setup), add the rest. Earlier attempts: rounds in the routing session (route7, route8: stopped), in a session of their own at route8's congestion (stopped), diodes at the violating pins (route9c, route9d: stopped in the route), a third round with `repair_antennas -jumper_only` (route11: no change).
- Electrical: the block passes at every corner in both modes since route12 (route11: 182 slew pins; the scan-enable tree, which no function-mode repair saw, and input buffers far from their pins). The ECO level has 2 pins over the slew limit at ss, on the upper scan-enable net `scan_en_buffered_tree_1_10` (1.821 ns), which its design repair on the corrected rules left (route11-eco: 354 pins).
- The ECO level's hold in shift mode at ff is +0.013 ns (`u_regs.u_req_fifo.entry[1][5]_reg` to `u_sched.req_prn[5]_reg/D`), a thin margin; the block's is +0.093 ns.
- The repair and timing stages of the block route the whole block again from the guides: with the untouched wires kept, route12's repair stage stopped with DRT-1231 (a pin without access point, `u_regs.doppler_first[6]_reg/RESET_B`), whose cause was not found. The antenna rounds and the ECO's stages keep their wires; flow/openroad_stage.sh runs a session again after DRT-1231 with the wires of that pin's cell removed, which route12's run needed once, in the block's first antenna round.
- The locked limits give a planned size of 76,000 cells, twice the requirements' estimate. The locked file can't be mended here, so signoff/pending lists it and the project holds itself to 38,000.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in three rows, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle, with each row's openings sized from the nets that cross them. The clk_core pin sits under the middle row's gap between the surfaces, where the trunk ends at the unit gates. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets, the chains' flop-to-flop wire among them), and `signoff run --early` on the placed database and, for the ECO level, on the synthesized netlist with the corrected extraction rules. `.ci/run` calls it. `make gds` builds every stage to GDS, `make handoff` writes the hand-off views (LEF, netlist, SDC, and SPEF and Liberty at each corner), `make own-checks` runs the project's own scripts on the final files, and `make signoff` does all of these and the whole `signoff run`, outside CI.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
