# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![routed block with fill, run route6](runs/yamba_acq_routed.png)

**Status: not signed off.** The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5). The second full pass is route6 (flow of commit 6736894), taken to GDS with a detailed route stopped after five iterations and through one whole `signoff run` (SIGNOFF FAIL, 14 checks passed). Its record is runs/route6.rst.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394), run route6.

## Targets

Figures come from the run named, at the commit that runs/runs.csv gives. route6's sign-off figures are from `signoff run` on a layout whose detailed route stopped at five iterations with 10,798 router violations, so they rest on opens, shorts and detours. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0% | route6, `make utilization` |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals pass) | route6 |
| Global route | no overflow | 9 gcells of capacity 0 over the north row's write-face pins, none other (usage 29.4%) | route6, 8_groute |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | setup -2.147 ns (72 of 9,546 endpoints; missed) | route6, signoff slack |
| Hold at ss, tt and ff | 0 ns | -2.954 ns; -1.148 ns at ss in function mode on 138 endpoints (missed) | route6, signoff slack |
| Removal and recovery | 0 ns | removal -0.637 ns on the sample reset into the capture unit (missed) | route6, signoff slack |
| Port budgets, uncertainties, derates in the SDC | locked limits | met (sdc, constrained, exceptions pass) | route6, signoff |
| Crossings | listed schemes | pass on the renamed copy | route6, signoff crossings |
| clk_core insertion delay | 3.5 ns | 6.076 ns at ss, routed (missed) | route6, `make clock_tree` |
| clk_core skew, SRAM clock pins included | 0.6 ns | 3.488 ns at ss, routed (missed) | route6, `make clock_tree` |
| Clock-pin slew at tt | 150 ps | 266 ps, 19 of 4,510 pins over (missed) | route6, signoff clocks |
| Idle standard-cell power | 15% of full load | 11.8% (4.105 of 34.907 mW, extracted) | route6, `make idle_power` |
| Static IR drop | 3% per rail | pass on the renamed copy | route6, signoff ir |
| Routing, DRC, LVS, antenna | clean | about 9,880 router markers, about 1,790 DRC results, 306 shorts, 1,850 antenna nets (missed) | route6, signoff |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | route6, signoff bench |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | route6, signoff bench |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | route6, signoff size |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route6, signoff bench) |
| Coverage | 98.9% of lines, 98.1% of branches (route6, signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (route6, signoff mutants) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route6, with the clashing nets renamed |
| Equivalence, RTL match, structure | pass on route6's final netlist with the clashing nets renamed |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route6 (chains of 563 and 564 flops), `make scan_shift` |
| Four-state simulation | passes on the RTL, the synthesized and route6's final netlist |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

- Detailed route. route6's route fell from 76,874 to 10,798 violations in five iterations, nearly all met1 shorts, and was stopped there (`DROUTE_ITERATIONS=4 ANTENNA_ROUNDS=0`), so routing, DRC, LVS, antenna, parasitics, electrical and much of slack fail. A make of the committed settings (64 iterations, three antenna rounds) does not repeat it. The global-route adjustment of met1 (0.1 in this run) is the suspected cause, since met1 carries a third of the wire; raising it is the next run's first item.
- Net names. The final netlist of route6 names 144 nets like cells (from the clock-tree and scan-enable tree scripts), so gatesim, equiv, rtl, structure, crossings, power and IR stopped in the whole run. Both scripts now name those nets apart, which has not been run through the flow. On a copy of route6 with the nets renamed, all seven pass (gatesim 24 of 24, power 84.0 mW).
- Global route. Nine gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached. The stage lets up to 20 such gcells through and stops on any other overflow. Their cause is not found: taking away the met1 and met2 keep-outs over the macros did not remove them.
- Clock tree. clk_core insertion is 6.1 ns and skew 3.5 ns at ss on the routed wires (5.0 and 1.9 ns on placement parasitics), against 3.5 and 0.6 ns, and port-register skew fails on all three clocks. Three tree structures were tried (runs/route6.rst); the tree builder's binary trees below the branch buffers are deeper and less even than the budget of the specification.
- Timing repair. Hold is repaired after the tree in both modes; the hold repair on global-route parasitics did not progress, and no repair or ECO stage runs on the routed database yet.
- The late kit update: the banned-cell list, the corrected extraction deck and the banned-instance count are committed with their self-tests (runs/eco_scripts.rst), and so are the ECO stage (`make eco`) and signoff/yamba_acq_eco.toml. The stage ran only on route5's dirty database, where the banned count fell from 2,547 to 0 and timing got worse (-11.462 ns setup after extraction with the corrected rules). It has not run on route6, and the hand-off views of both levels and release 1.0 are not built.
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
