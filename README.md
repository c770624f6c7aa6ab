# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,890 cells by the flow's synthesis count and 36,881 by sign-off's size check.

![routed block with fill, run route5](runs/yamba_acq_routed.png)

**Status: not signed off.** The RTL is frozen at commit dc53b58, the last commit that changed rtl/. After freeze an RTL change needs a reason from a report, a review or a failing test. The first full pass (route5, flow of commit 04f3468) took the block through scan, clock trees, global and detailed routing to GDS and one whole `signoff run` in both modes at ss, tt and ff. 22 checks pass, among them bench, coverage, mutants, gatesim, equivalence, crossings, placement, grid, power and IR. Routing, antenna, DRC, LVS, slack, clocks and electrical fail, each with a row in signoff/pending. The global route still overflows by about 100,000 where nets cross the macro rows, and the detailed route was stopped after five iterations with 188,649 router violations, so this layout is not clean.

At 46% starting utilization the frozen RTL gives a core of 2,241.12 by 1,602.08 um (3,590,454 um2) and a die of 2,261.36 by 1,623.84 um (3,672,087 um2), from 275,732 um2 of synthesized standard-cell area with scan flops (45.7% over the core less the macros and their 30 um keep-outs).

## Targets

Figures come from the run named, at the commit that runs/runs.csv gives. route5 timing is from `signoff run` with OpenRCX parasitics of a layout whose detailed route is unfinished, and every path through an SRAM rests on its typical-only model, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | setup -6.702 ns (489 endpoints), recovery -1.235 ns (missed) | route5, signoff slack |
| Placed clk_core slack within 5% of the period | -0.61 ns | -0.569 ns at legal placement, -0.490 ns after the tree | route5, 6_legal and 7_cts |
| Hold at ss, tt and ff | 0 ns | -0.621 ns in func, -5.766 ns in shift (missed) | route5, signoff slack |
| Port budgets, uncertainties, derates in the SDC | locked limits | met (sdc, constrained, exceptions pass) | route5, signoff |
| Crossings | listed schemes | pass | route5, signoff crossings |
| clk_core insertion delay | 3.5 ns | 9.911 ns at ss (missed) | route5, `make clock_tree` |
| clk_core skew, SRAM clock pins included | 0.6 ns | 4.376 ns at ss (missed) | route5, `make clock_tree` |
| Idle standard-cell power | 15% of full load | 17.3% (6.274 of 36.164 mW, extracted; missed) | route5, `make idle_power` |
| Static IR drop | 3% per rail | pass | route5, signoff ir |
| Routing, DRC, LVS | clean | 17,507 router markers, 84,643 DRC results, 501 shorts (missed) | route5, signoff |
| Starting utilization | 46% | 45.7% | route5, `make utilization` |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | route5, signoff goals |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | route5, signoff goals |
| Size | about 38,000 cells | 36,881 after synthesis at FFT_WIDTH 14 | route5, signoff size |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (signoff bench) |
| Coverage | 98.9% of lines, 98.1% of branches (signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists (signoff gatesim) |
| Equivalence, RTL match, structure | pass |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route5 (chains of 563 and 564 flops) |
| Four-state simulation | passes on the RTL, the synthesized and the final netlist |

These figures are from route5's whole run, except the unit benches and the model self-test, which `make test` runs. One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

- Routing. The SRAM views obstruct met1 and met2 fully and about 97% of met3 and met4, and no signal may use met5, so all wires run in the channels, gaps and row ends. The global route overflows by 100,286, nearly all on met2 and met4 across the macro rows. Fencing each transform engine to its channels cut the nets across the rows but packed the channels and overflowed more (runs/place4.rst). The macro arrangement is still open.
- Detailed routing, antennas, DRC and LVS follow from that: the route was stopped after five iterations and no antenna round ran.
- Timing. No repair runs after the clock tree stage, since the repair at global route did not finish (route3, route4). Setup misses by 6.7 ns at ss and shift-mode hold by 5.8 ns, and the scan-enable net is unbuffered after routing.
- Clock tree. Insertion 9.9 ns and skew 4.4 ns at ss against 3.5 and 0.6 ns.
- Idle power is 17.3% of full load against 15%.
- The route5 detailed route ran with `DROUTE_ITERATIONS=4 ANTENNA_ROUNDS=0` and other thread counts than the pinned 8, so `make signoff` from a clean checkout runs the full settings and may not repeat route5 exactly.
- The locked limits give a planned size of 76,000 cells, twice the requirements' estimate. The locked file can't be mended here, so signoff/pending lists it and the project holds itself to 38,000.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in a 3 x 3 grid, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls it. `make gds` builds every stage to GDS, `make handoff` writes the hand-off views (LEF, netlist, SDC, and SPEF and Liberty at each corner), `make own-checks` runs the project's own scripts on the final files, and `make signoff` does all of these and the whole `signoff run`, outside CI.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
