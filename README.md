# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![routed block with fill, run route7](runs/yamba_acq_routed.png)

**Status: not signed off.** The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5). route6 (runs/route6.rst) was the first layout of the new outline, with a detailed route stopped at five iterations. The current layout is route7 (runs/route7.rst, flow of commit 4ccbaf5): every cell keeps a free site on each side, the sample and fabric trees are balanced by gate stages, and a repair stage on the routed wires fixes hold in shift mode and design rules, setup and hold in function mode before a second route of the whole block. Its detailed route is clean (zero router violations), and it is routed without antenna diodes. `signoff run` on it gives SIGNOFF FAIL: routing, DRC, LVS, IR, hold, recovery and removal pass, and setup (-2.134 ns at ss on 28 endpoints), antenna (1,893 nets), clocks (clk_core tree and port-register skew) and electrical (slew at ss) stay open, each with its row in signoff/pending and the open items below.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394).

## Targets

Figures come from the run named, at the commit that runs/runs.csv gives; sign-off figures are from `signoff run --record` on route7 (runs/signoff.csv). Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0% | route7, `make utilization` |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals) | route7 |
| Global route | no overflow | 2 gcells of capacity 0 over the north row's write-face pins, none other (usage 27.9%) | route7, 8_groute |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs items pass | route7, signoff |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | setup -2.134 ns on 28 of 9,546 endpoints (missed) | route7, signoff slack |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass | route7, signoff slack |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | route7, signoff |
| Crossings | listed schemes | pass | route7, signoff crossings |
| clk_core insertion delay | 3.5 ns | 6.446 ns at ss, routed (missed) | route7, `make clock_tree` |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.976 ns at ss, routed (missed) | route7, `make clock_tree` |
| Clock-pin slew at tt | 150 ps | 212 ps on 1 of 4,510 pins (missed) | route7, signoff clocks |
| Port-register skew | 3% of the period or 500 ps | clk_smp 1.094 ns, clk_core 1.537 ns at ss (missed); clk_ahb passes | route7, signoff clocks |
| Slew and capacitance | Liberty and SDC limits | 1,374 pins over slew and 216 over capacitance at ss (missed) | route7, signoff electrical |
| Antenna | clean | 1,893 nets (missed; routed without diodes) | route7, signoff antenna |
| Idle standard-cell power | 15% of full load | 12.0% (4.275 of 35.541 mW, extracted) | route7, `make idle_power` |
| Static IR drop | 3% per rail | pass | route7, signoff ir |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | route7, signoff bench |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | route7, signoff bench |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | route7, signoff size |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route7, signoff bench) |
| Coverage | 98.9% of lines, 98.1% of branches (route7, signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (route7, signoff mutants) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route7 (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route7's final netlist |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route7 (chains of 563 and 564 flops), `make scan_shift` |
| Four-state simulation | passes on the RTL, the synthesized and route7's final netlist |

In route7's whole run (runs/signoff.csv, `signoff run signoff/yamba_acq.toml -j 4 --record`) the checks gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics and record read FAIL only because signoff/pending still held route6's rows for them: each says that nothing fails under its row, and every other item of these checks passed. The rows were then taken out, and the whole run was not repeated. The real misses are the open checks antenna, slack, clocks and electrical, each with its pending row.

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

- Setup and electrical rules. The repair stage on the routed wires met setup (+0.083 ns) and the design rules on the first route's extraction, and then routes the whole block again, because a detailed route in a new session does not keep the wires of untouched nets (runs/route7.rst). The second route lengthened some nets: one net of the L1 butterfly, driven by the repair buffer `wire4367`, sets setup at -2.134 ns at ss on 28 endpoints, and 1,374 pins break the slew limit at ss. No repair follows the second route. A repair that changes the routed database without routing the whole block again is the next item; the router used here gave no such route (1,156,133 violations when it kept the other nets' wires).
- Antenna. The block is routed without diodes (1,893 nets). A round of diodes after the route makes the router route the whole block again, and in route7 that round's incremental global route left the guides congested, so the router stopped (DRT-0352). Repair on the guides ahead of the route did not end within ten minutes. Three attempts, each recorded in runs/route7.rst; the cause of the slow reroute of the diodes' nets is not found.
- Clock tree. clk_core misses its insertion and skew limits (6.446 ns and 2.976 ns at ss on the routed wires), port-register skew fails on clk_smp (1.094 ns, route6 2.455 ns) and clk_core (1.537 ns), and one clock pin sees 212 ps at tt. Four tree structures were tried (runs/route6.rst and runs/route7.rst); the tree builder's binary trees below the branch buffers are deeper and less even than the budget of the specification.
- Global route. Two gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached (route6: nine). The stage lets up to 20 such gcells through. Their cause is not found: removing the keep-outs did not change them, and a reduced experiment that moved the row by -5 to +0.5 um did not either.
- The late kit update: the banned-cell list, the corrected extraction deck and the banned-instance count are committed with their self-tests (runs/eco_scripts.rst), and so are the ECO stage (`make eco`), signoff/yamba_acq_eco.toml and the ECO level's early run in CI. `make eco` was started on route7's final database: it replaced 1,183 delay buffers by `buf_1` and 1,305 xor and 364 xnor gates by drive 2; on the corrected extraction setup went from -1.453 ns (route7's own extraction) to -2.335 ns, and after the swap and repair with permitted cells to +0.016 ns with hold at +0.050 ns, before its route of the whole block. That route ended with 12 router violations, the banned count of the ECO database is zero (`make eco-banned-count`), and timing on the corrected extraction fell to -8.901 ns setup (TNS -1,045 ns) and -0.134 ns hold, on paths between units far apart whose cause was not examined (runs/route7.rst). No sign-off of the ECO level ran, and the hand-off views of both levels and release 1.0 were not built.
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
