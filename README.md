# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![routed block with fill, run route8](runs/yamba_acq_routed.png)

**Status: not signed off.** The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5). route6 and route7 (runs/route6.rst, runs/route7.rst) were the first layouts of the new outline. The current layout is route8 (runs/route8.rst, flow of commit a6d474c): antennas are repaired on the global route's guides, a repair stage on the routed wires fixes hold in shift mode and design rules, setup and hold in function mode on a placement estimate of the nets that it changes, and the block is then routed again as a whole, to zero router violations. `signoff run` on it gives SIGNOFF OPEN (runs/signoff.csv): 25 checks pass, DRC, LVS, routing, IR, power, crossings, equivalence, gate-level runs, mutants and the bench among them, and setup (-1.621 ns at ss), hold (-0.768 ns in function mode and -1.009 ns in shift mode at ss), recovery (-0.386 ns), antenna (931 nets), clocks and electrical stay open, each with its row in signoff/pending and the open items below.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394).

## Targets

Figures come from the run named, at the commit that runs/runs.csv gives; sign-off figures are from `signoff run signoff/yamba_acq.toml -j 10 --record` on route8 (runs/signoff.csv), the own scripts' from `make own-checks` on route8's final files and hand-off SPEF. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0% | route8, `make utilization` |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals) | route8 |
| Global route | no overflow | 2 gcells of capacity 0 over by one after the first route, 3 after the antenna repair's incremental route, none other (usage 27.9%) | route8, 8_groute |
| Detailed route, DRC, LVS | clean | 0 router violations; routing and lvs pass, drc passes | route8, signoff |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | setup -1.621 ns on 28 of 9,560 endpoints (missed) | route8, signoff slack |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | hold -0.768 ns (function) and -1.009 ns (shift) at ss, on about 100 endpoints at each corner; recovery -0.386 ns on 11 endpoints (missed); removal passes | route8, signoff slack |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) | route8, signoff |
| Crossings | listed schemes | pass | route8, signoff crossings |
| clk_core insertion delay | 3.5 ns | 6.595 ns at ss, routed (missed) | route8, `make clock_tree` |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.936 ns at ss, routed (missed) | route8, `make clock_tree` |
| Clock-pin slew at tt | 150 ps | 191 ps on 1 of 4,510 pins (missed) | route8, signoff clocks |
| Port-register skew | 3% of the period or 500 ps | clk_smp 1.147 ns, clk_core 1.367 ns at ss (missed); clk_ahb passes | route8, signoff clocks |
| Slew and capacitance | Liberty and SDC limits | 7,135 pins over slew and 229 over capacitance at ss (missed) | route8, signoff electrical |
| Antenna | clean | 931 nets (missed) | route8, signoff antenna |
| Idle standard-cell power | 15% of full load | 12.0% (4.501 of 37.454 mW, extracted) | route8, `make idle_power` |
| Static IR drop | 3% per rail | pass | route8, signoff ir |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | route8, signoff bench |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | route8, signoff bench |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | route8, signoff size |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route8, signoff bench) |
| Coverage | pass (route8, signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route8) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route8 (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route8's final netlist |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route8 (chains of 563 and 564 flops), `make scan_shift` |
| Four-state simulation | passes on the RTL, the synthesized and route8's final netlist, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

- Setup, hold, recovery and electrical rules. The repair stage on the routed wires meets setup to -0.460 ns (one SRAM read path of the L1 surface, whose register stands about 3 mm of buffered wire from the read port) and hold to +0.100 ns on its placement estimate of the nets that it changes, and then routes the whole block again, globally and in detail (runs/route8.rst). That route lengthens other nets: the final extraction reads setup -1.621 ns at ss on 28 endpoints, hold down to -0.768 ns in function mode and -1.009 ns in shift mode, recovery -0.386 ns, and 7,135 pins over the slew limit at ss, most of them scan inputs on nets with antenna diodes. No repair follows that route. Attempts: route7 routed the whole block again after the repair without an estimate of the changed nets (-2.134 ns); route8 kept every other net's wires and routed the changed nets from an incremental global route, which the global router sends round the block's edges because it counts the standing wires as blockages (-10.513 ns; -14.262 ns with a global route of the whole block over the wires); route8's final routes the whole block again without wires (-1.621 ns). The register beside the SRAM's read port, and a route of only the changed nets without those detours, are the next items.
- Antenna. 931 nets break an antenna rule. Antennas are repaired on the global route's guides in five rounds (2,014 nets to 166), and the detailed route brings new ones. A round of diodes after the detailed route in the routing session routes the whole block again (route7: stopped with DRT-0352; route8's trial: 28,245 violations, stopped); in a session of its own (`make ANTENNA_ROUNDS=1`, flow/antenna.tcl) the router went from 36,475 to 2,909 violations in nine iterations and 40 minutes and was stopped, and its incremental global route has the detours above. The round is off by default. Three attempts, recorded in runs/route7.rst and runs/route8.rst.
- Clock tree. clk_core misses its insertion and skew limits (6.595 ns and 2.936 ns at ss on the routed wires), port-register skew fails on clk_smp (1.147 ns) and clk_core (1.367 ns), and one clock pin sees 191 ps at tt. Five tree structures were tried (runs/route6.rst, runs/route7.rst, runs/route8.rst); the tree builder's binary trees below the branch buffers are deeper and less even than the budget of the specification.
- Global route. Two or three gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached. The stage lets up to 20 such gcells through and reports each. Their cause is not found.
- The late kit update: the banned-cell list, the corrected extraction deck and the banned-instance count are committed with their self-tests (runs/eco_scripts.rst), and so are the ECO stage (`make eco`, now in three sessions: repair and route, antenna round, and fill with the corrected extraction), signoff/yamba_acq_eco.toml and the ECO level's early run in CI. `make eco` ran only on route7's final database (runs/route7.rst: -8.901 ns setup after its route), and a trial on it with the changed nets routed alone reached zero router violations; the ECO has not run on route8. `make signoff` now builds and signs off both levels, but it has not been run as a whole: no sign-off of the ECO level ran, the hand-off views of the ECO level were not built, and release 1.0 was not made.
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
