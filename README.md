# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,906 cells by the flow's synthesis count and 36,897 by sign-off's size check (RTL of commit 6474db8).

![routed block with fill, run route16](runs/yamba_acq_routed.png)

**Status: release 1.2 (commit f4cd4b1, tag release-1.2, run route16) is the signed-off layout. Its `make signoff` built both levels with the current constraints, in which `rst_ahb_n` is an input of clk_ahb in function mode with its recovery and removal checked, with the fixed outline and against the locked planned size of 38,000 cells, and gave SIGNOFF PASS on both: `yamba_acq` with 28 checks and `yamba_acq_eco` with 29 (lock not applicable in that clone). `signoff run --release` on its build folder then gave SIGNOFF PASS on both levels (30 and 31 checks), the lock and the recorded figures among them. The block's stages up to the detailed route are those of route15's make at commit 5672b13, which the stage keys kept because their inputs are the same (runs/route16.rst). The own clock-tree script fails on both levels (signoff/pending row clock_tree); every other own script passes.** The commits after f4cd4b1 change only README.md, doc/, runs/ and signoff/pending. Release 1.1 (commit b146f13, route14) and release 1.0 (commit 18cc9e9, route10) stand as made; their constraints cut the removal of `rst_ahb_n`. The RTL was frozen at commit dc53b58 and changed twice after freeze: at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables, with the idle power breakdown of the first layout (runs/idle_power_route5.rst) as its reason; and at commit 6474db8, where the scheduler's request fields load only with a request, with route11's breakdown (runs/idle_power_route11.rst) as its reason. Design review row O4 records both. runs/ holds the record of each run that decided something, route1 to route16.

The outline is fixed in the block's settings (flow/yamba_acq/setup.tcl): a die of 2,866.72 by 2,053.60 um (5.887 mm2, aspect 1.396) and a core of 2,846.48 by 2,031.84 um, which the floorplan stage draws whatever netlist it reads. Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over that core, as the floorplan tool and sign-off count it; the RTL of commit 6474db8 fills it at 46.0% (276,394 um2 of cells and 2,385,755 um2 of macros, `make utilization` in route16's make at commit f4cd4b1, which fails beyond one point off 46%). Release 1.0 carries a different outline, a die of 2,867.18 by 2,056.32 um with a core of 2,846.94 by 2,034.56 um, sized from its own netlist.

## Targets

Figures come from route16's make, the release 1.2 run (runs/route16.rst; sign-off figures in runs/signoff.csv): `signoff run` on each level, and the own scripts (`make own-checks`, `make eco-own-checks`) on each level's final files and hand-off SPEF, which is extracted with the rules that sign-off takes at each corner. The block's layout is route16 and the ECO level's route16-eco. Release 1.1's figures (route14) are in runs/release_1.1.rst and release 1.0's (route10) in runs/release_1.0.rst. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | yamba_acq, route16 | yamba_acq_eco, route16-eco |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0%, `make utilization` | 46.0% (the block's netlist) |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.887 mm2, 1.396 (signoff goals) | same outline (frozen passes) |
| Global route | no overflow | 0 overflowing gcells in the first route (`FLW-0012`, route15's stage, kept by its key); the incremental routes of the later stages wrote no congestion report | 0 overflowing gcells in the ECO's route (`FLW-0012`) |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | 0 router violations; routing, drc and lvs pass |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | pass (worst setup +0.162 ns) | pass (worst setup +0.132 ns) |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass (worst hold +0.052 ns at ff in shift mode; removal of `rst_ahb_n` on its 56 clk_ahb flops at every corner, worst +0.211 ns at ff, `make reset-timing`) | pass (worst hold +0.044 ns at ff in shift mode; removal of `rst_ahb_n` worst +0.283 ns at ff) |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | pass |
| Crossings | listed schemes | pass | pass |
| clk_core insertion delay | 3.5 ns | 5.495 ns at ss (missed), `make clock_tree` | 5.706 ns at ss (missed; the block's tree, kept) |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.370 ns at ss (missed), `make clock_tree` | 2.447 ns at ss (missed) |
| Clock-pin slew at tt | 150 ps | pass (123.4 ps, worst of 4,510 pins) | pass (125.1 ps, worst of 4,510 pins) |
| Port-register skew | 3% of the period or 500 ps | pass on every clock at every corner (at ss: clk_core 0.443 ns of 0.5, clk_smp 0.466 of 0.732, clk_ahb 0.593 of 0.6) | pass on every clock at every corner (at ss: clk_core 0.464 ns, clk_smp 0.452, clk_ahb 0.597 of 0.6; three clk_ahb port registers' chains trimmed by the ECO) |
| Slew and capacitance | Liberty and SDC limits | pass at every corner in both modes (worst slew 1.359 ns at ss, an SRAM address) | pass at every corner in both modes (worst slew 1.397 ns at ss, an SRAM address; worst capacitance 27.07 fF of 27.56 at ss, the L5 spectrum bank 0 SRAM's `dout1[27]`) |
| Antenna | clean | pass | pass |
| Banned cells of the late kit update | none | not applicable | 0 of 419,012 instances, `make eco-banned-count` |
| Idle standard-cell power | 15% of full load | 13.5% (3.176 of 23.579 mW, extracted), `make idle_power` | 13.2% (3.291 of 24.884 mW, corrected extraction) |
| Static IR drop | 3% per rail | pass (0.06%) | pass (0.06%) |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | 11,955 |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | 78,508 |
| Size | about 38,000 cells (locked limits: 38,000 planned, at most 1.5 times that) | 36,897 after synthesis at FFT_WIDTH 14 | same netlist |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route16, signoff bench; also on the ECO level) |
| Coverage | pass (route16, signoff coverage: 98.9% of lines and 98.1% of branches; also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route16 and on the ECO level) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route16 and of the ECO level (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route16's final netlist and on the ECO level's |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route16 and on the ECO level (chains of 563 and 564 flops), `make scan_shift` |
| Scan chain wire | 11.3 to 20.4 mm a chain from flop to flop at global placement (CI's floorplan check at commit f4cd4b1), against at most 40 mm (the check fails on route10's placement and on a scattered chain) |
| Four-state simulation | passes on the RTL, the synthesized netlist, and route16's and the ECO level's final netlists, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

Each miss below lists its attempts; runs/route16.rst, runs/route15.rst, runs/route14.rst and runs/release_1.1.rst have the latest, and the earlier records the rest.

- Clocks (signoff/pending, row clock_tree): the clk_core tree misses its insertion and skew targets (5.495 and 2.370 ns at ss on route16's routed wires extracted with the kit's maximum rules, `make clock_tree`; route14 5.478 and 2.366 ns, route12 5.474 and 2.361 ns, route10 6.512 and 3.031 ns; the ECO level, which keeps the tree, 5.706 and 2.447 ns); five tree structures were tried (runs/route6.rst to runs/route8.rst), and route11 to route16 changed only the wiring and the placement around the tree. Its correlator subtrees take about 2.8 ns below the unit gates, which the trunk reaches at 0.76 ns at ss (a probe of route11's final files, not part of the flow). Sign-off's clock check passes on both levels.
- clk_ahb's port-register skew is the tightest figure of sign-off: 0.593 ns of 0.6 at ss on the block and 0.597 ns on the ECO level, in function mode, where `u_sync_record_valid.stage[1]_reg` lies earliest. The flow balances port registers only in the shift session, where `rst_ahb_n` is unclocked, so the clk_ahb flops that only `rst_ahb_n` makes port registers (`u_rst_ahb`, the clk_ahb synchronizers) are not aimed; sign-off's clock check counts them, and the ECO level keeps 3 ps of margin.
- The ECO level's clk_ahb port registers: the flow's extraction with the corrected maximum rules read `u_regs.state[1]_reg` at 0.752 ns after the mean at ss on route16-eco (0.777 ns on route14-eco), where sign-off had read 0.607 ns on route13-eco, so the ECO takes 3 buffers out of its chain where 1 or 2 would serve; the cause of the gap between the two extractions was not found. The trimmed chains are listed by name under the frozen check's exceptions (signoff/yamba_acq_eco.toml), so a change of the ECO that trims other chains fails that check until the list follows it; route16-eco trimmed the same three.
- The ECO level's capacitance: no pin is over its limit, but the L5 spectrum bank 0 SRAM's `dout1[27]` reads 27.07 fF of 27.56 at ss (98%). The timing stage routes a net whose driver stays over its limit again within its pins' box; it does not act on a net under the limit.
- Antenna: both levels pass since route13, whose rounds give pins that diodes can't mend a buf_16 beside them (the L5 surface SRAM's `csb1`, 36,862 against a rule that no diode area lifts above 11,600, and standard-cell pins whose diodes joined their net off the pin's island). Every such buffer is a buf_16, which loads its driver: one o21ai_1 went over its capacitance limit through one in route13's third build, and the late timing stage repaired it; a buffer sized to its driver was not tried.
- The block's stages after the detailed route: the repair, timing and late stages route the whole block again from the guides, and a block timing round that changes nothing still does (about 10 minutes a round; the ECO's timing stage ends its rounds at such a round since route14, flow/eco_fixes.tcl and flow/eco_timing.tcl, which the block's stages do not read, so that their keys stay); with the untouched wires kept, route12's repair stage stopped with DRT-1231 (a pin without access point, `u_regs.doppler_first[6]_reg/RESET_B`), whose cause was not found, and the first antenna round of every build since route13 met it too, as did the first late antenna round of route14 and route16 and route16-eco's repair on the routed wires: flow/openroad_stage.sh runs a session again after DRT-1231 with the wires of that pin's cell removed. flow/route_late.tcl copies flow/route_eco.tcl's body with another start and name (so that the timing stage kept its key in route13's builds); the two are to become one script.
- Release 1.2's build folder was not empty at the start of its make: the block's stages up to the detailed route came from route15's make (commit 5672b13, empty build folder), whose stage keys equal route16's. No make of release 1.2's commit ran from an empty build folder. No chip-level timing was run on the hand-off views.
- The Liberty model gives `rst_ahb_n` a hold arc against clk_core from its path into the core reset synchronizer, whose hold the block cuts as a crossing; the integration notes say how the chip times it.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in three rows, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle, with each row's openings sized from the nets that cross them. The clk_core pin sits under the middle row's gap between the surfaces, where the trunk ends at the unit gates. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets, the chains' flop-to-flop wire among them), and `signoff run --early` on the placed database and, for the ECO level, on the synthesized netlist with the corrected extraction rules. `.ci/run` calls it. `make gds` builds every stage to GDS, `make handoff` writes the hand-off views (LEF, netlist, SDC, and SPEF and Liberty at each corner), `make own-checks` runs the project's own scripts on the final files, and `make signoff` does all of these and the whole `signoff run` on both levels, side by side, outside CI.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
