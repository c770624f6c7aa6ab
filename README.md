# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,906 cells by the flow's synthesis count and 36,897 by sign-off's size check (RTL of commit 6474db8).

![routed block with fill, run route11](runs/yamba_acq_routed.png)

**Status: not signed off; release 1.0 (commit 18cc9e9) stands, and main carries route12's flow.** Neither level reaches SIGNOFF PASS. The RTL was frozen at commit dc53b58 and changed twice after freeze: at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables, with the idle power breakdown of the first layout (runs/idle_power_route5.rst) as its reason; and at commit 6474db8, where the scheduler's request fields load only with a request, with route11's breakdown (runs/idle_power_route11.rst: 0.57 mW of 3.643 mW at idle) as its reason. Design review row O4 records both. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5, runs/route6.rst to runs/route10.rst). Release 1.0 was made on route10 (runs/release_1.0.rst). route11 (runs/route11.rst) found why route10's wires were long: the scan stitch ordered every chain by x over the whole die, so the chains ran 1,778 mm from flop to flop; stitched by bands of rows they run 132 mm, the global route needs 3.43 m of wire in place of 6.48 m and overflows nowhere, and the detailed route converges in 10 minutes. route11 also aims the port-register clocks at the clock's mean arrival, runs two antenna rounds after the repair on both levels, and puts the ECO's antenna rounds ahead of its timing stage. Its run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` from a clean clone of commit e861204 with the kept build folder (18:39:38 to 19:44:19 UTC; runs/route11.rst), gives for `yamba_acq` SIGNOFF OPEN with 27 checks passing, and for `yamba_acq_eco` SIGNOFF OPEN with 28 checks passing, frozen among them; in both, setup, hold, recovery and removal pass at every corner in both modes, and the clock check passes (port-register skew and clock-pin slew), with routing, DRC, LVS, IR, power, crossings, equivalence, gate-level runs, mutants and the bench. Antenna (2 and 4 nets) and electrical (slew and capacitance) stay open, each with its row in signoff/pending and the open items below; of the own scripts, the clock tree (insertion and skew) and idle power (15.4% and 15.1% of full load against 15%) fail on both. route12 (runs/route12.rst) frees the scan-enable and test-mode nets for every design repair in function mode, fixes the port buffers at their pins through global placement, routes the whole block again in the repair and timing stages (a route that kept the untouched wires stopped with DRT-1231, a pin without access point; flow/openroad_stage.sh now runs such a session again), and keeps 20% margins in the timing stage's design repair. A sign-off by hand of its block trial (`signoff run --only antenna,electrical,slack,clocks`, not recorded) passes electrical, slack and clocks, and leaves 2 antenna nets; route12's idle power and its ECO level were not measured in that trial.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394).

## Targets

Figures come from route11's run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` at commit e861204 from a clean clone with the kept build folder (runs/route11.rst; sign-off figures in runs/signoff.csv), unless a row names another run: `signoff run` on each level, and the own scripts (`make own-checks`, `make eco-own-checks`) on each level's final files and hand-off SPEF, which is extracted with the rules that sign-off takes at each corner. The block's layout is route11 (flow of commit d6138c9) and the ECO level's route11-eco (flow of commit c2c1c8c). Release 1.0's figures (route10) are in runs/release_1.0.rst. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | yamba_acq, route11 | yamba_acq_eco, route11-eco |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0%, `make utilization` | 46.0% (the block's netlist) |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals) | same outline (frozen passes) |
| Global route | no overflow | no overflow in the first route (13.5% of the tracks) nor after the repair and the antenna rounds on the guides (stage logs) | no overflow in the ECO's route of the whole block (stage log) |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | 0 router violations; routing, drc and lvs pass |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | pass (worst setup +0.095 ns) | pass (worst setup +0.116 ns) |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass (worst hold +0.007 ns at ff) | pass (worst hold +0.077 ns) |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | pass |
| Crossings | listed schemes | pass | pass |
| clk_core insertion delay | 3.5 ns | 5.316 ns at ss (missed), `make clock_tree` | 5.569 ns at ss (missed; the block's tree, kept) |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.270 ns at ss (missed), `make clock_tree` | 2.395 ns at ss (missed) |
| Clock-pin slew at tt | 150 ps | pass (111.8 ps, worst of 4,510 pins) | pass (119.5 ps, worst of 4,510 pins) |
| Port-register skew | 3% of the period or 500 ps | pass on every clock at every corner (clk_core 0.347 ns at ss) | pass on every clock at every corner (clk_core 0.396 ns at ss) |
| Slew and capacitance | Liberty and SDC limits | 182 pins over slew and 2 over capacitance at ss, 1 over capacitance at tt (missed) | 354 pins over slew and 14 over capacitance at ss, 3 and 2 over capacitance at tt and ff (missed) |
| Antenna | clean | 2 nets (missed) | 4 nets (missed) |
| Banned cells of the late kit update | none | not applicable | 0 of 419,592 instances, `make eco-banned-count` |
| Idle standard-cell power | 15% of full load | 15.4% (3.643 of 23.644 mW, extracted), `make idle_power` (missed; route10: 11.7%) | 15.1% (3.772 of 25.020 mW, corrected extraction; missed; route10-eco: 10.8%) |
| Static IR drop | 3% per rail | pass | pass |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | 11,955 |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | 78,508 |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | same netlist |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route11, signoff bench; also on the ECO level) |
| Coverage | pass (route11, signoff coverage: 98.9% of lines and 98.1% of branches; also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route11 and on the ECO level) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route11 and of the ECO level (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route11's final netlist and on the ECO level's |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route11 and on the ECO level (chains of 563 and 564 flops), `make scan_shift` |
| Scan chain wire | 12.6 to 22.5 mm a chain from flop to flop at global placement, against at most 40 mm (CI's floorplan check, which fails on route10's placement and on a scattered chain) |
| Four-state simulation | passes on the RTL, the synthesized netlist, and route11's and the ECO level's final netlists, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

Each miss below lists its attempts; runs/route11.rst has the latest, and the earlier records the rest.

- Clocks: the clk_core tree misses its insertion and skew targets (5.316 and 2.270 ns at ss on route11's routed wires extracted with the kit's maximum rules, `make clock_tree` in route11's run; route10: 6.512 and 3.031 ns); five tree structures were tried (runs/route6.rst to runs/route8.rst), and route11 changed only the wiring around the tree. The clock check of sign-off passes on both levels since route11: the repair stage's shift session aims the port registers at the clock's mean arrival, with clock-buffer chains ahead of early ones and tap buffers one level up the tree for late ones (flow/port_clocks.tcl); route10's chains aimed at the latest port register and missed by 1.192 ns at ss.
- Electrical: route12's block trial passes electrical at every corner in both modes (runs/route12.rst), and signoff/pending no longer has the block's row; the figures below are route11's. The block has 182 pins over the slew limit and 2 over capacitance at ss, and 1 over capacitance at tt (route10: 5,626 and 181). 118 of the slew pins are the loads of one scan-enable tree net (`scan_en_buffered_tree_0_36`, 117 pins on one `buf_8`, 0.64 pF): scan_en is held constant in the function mode's sessions, where the design repair runs, and the shift session repairs only hold, so no session repairs the scan-enable tree on its routed wires. 59 are on the nets of the inputs `ahb_hwdata[0]` and `[4]` (the input buffer of `ahb_hwdata[0]` stands 630 um south of its pin). The capacitance misses are a read register of an L5 spectrum bank and the L1 surface SRAM's `dout1[23]`. Attempts: route8 and route9a (repair before the route), route9d's net-by-net repair (did not reach a routed block), route10's removal of detoured buffer chains, and route11's stitch by bands (5,626 to 284 pins) and design repair with 10% margins on the kit's maximum rules in the timing stage (284 to 182). The ECO level has 354 pins over slew and 14, 3 and 2 over capacitance at ss, tt and ff; they were not grouped by net.
- Antenna: route12's block trial leaves 2 nets after three rounds (signoff/pending, runs/route12.rst): an L5 surface SRAM's `csb1` net, whose met3 ratio lies above what any diode area allows, and a met1 island with no diode. Route11: 2 nets on the block after two antenna rounds on the routed wires (91 to 5 to 2 nets; route10: 519), and 4 on the ECO level after its two rounds (257 to 31 to 4; route10-eco: 871). A third round with `repair_antennas -jumper_only` in a trial left the block's nets as they were. Attempts before route11: rounds in the routing session (route7, route8: stopped), in a session of their own at route8's congestion (2,909 router violations after 40 minutes, stopped), and diodes at the violating pins (route9c, route9d: stopped in the route).
- Idle power: route12's RTL change (commit 6474db8) stops the scheduler's request fields, whose leaf gate drew 0.57 mW of route11's 3.643 mW at idle (runs/idle_power_route11.rst); its effect is not measured yet. 15.4% of full load on route11 (3.643 of 23.644 mW in standard cells at tt, extracted; `make idle_power` in route11's run), over the 15% target; route10 read 11.7% (4.166 of 35.739 mW). The full-load figure fell by a third with the wire (route10's chains ran their scan hops on the functional nets of their flops), the idle figure by an eighth, so the ratio rose. The design review's 5.42 mW (row O4) was 15% of route5's full load; at route11's full load 15% is 3.547 mW, 0.096 mW under the idle figure.
- The late kit update's ECO level (runs/route11.rst) passes every check of sign-off but antenna and electrical; of its own targets, the clock tree's insertion and skew and the idle power miss, as the block's do. Its timing stage now follows its antenna rounds: run after them, the rounds had taken setup to -0.053 ns at ss on 2 endpoints (first build of route11-eco).
- route11's run ran `make signoff` from a clean clone with the build folder kept between sessions, so it took every stage database as built (their stage keys matched) and ran the hand-off views, the sign-offs and the own scripts; `make signoff` from an empty build folder was not run. The databases were built stage by stage at the commits named in runs/route11.rst, in worktrees and build folders of their own, and moved into the build folder with their keys.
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
