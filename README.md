# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,890 cells after synthesis.

![placed block with its clock tree, run route3](runs/yamba_acq_placed.png)

**Status: not signed off.** The RTL is frozen at commit dc53b58, the last commit that changed rtl/. The first full pass (route5, flow of commit 61ebf7a and later) takes the block through scan, clock trees, global and detailed routing to GDS, with a global route that still overflows and a detailed route stopped after five iterations. The RTL, the testbench and the reference model pass together, with coverage and mutants, and the bench passes on the synthesized and the tree netlists (gatesim).

At 46% starting utilization the frozen RTL gives a core of 2,241.12 by 1,602.08 um (3,590,454 um2) and a die of 2,261.36 by 1,623.84 um (3,672,087 um2), from 275,732 um2 of synthesized standard-cell area with scan flops (45.7% over the core less the macros and their 30 um keep-outs).

## Targets

Figures come from the runs named, at the commit that the run table in runs/runs.csv gives (route3 is the flow of commit a222642, and the function checks are of commit 60ff690). Timing at ss_100C_1v60 uses placement parasitics, since nothing is extracted yet, and every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | worst slack +0.095 ns placed (ideal clocks), +0.036 ns after the tree | route3, 6_legal and 7_cts |
| Placed clk_core slack within 5% of the period | -0.61 ns | +0.095 ns | route3, 6_legal |
| Sample and fabric clocks | 24.414 ns, 20 ns | +10.2 ns, +1.9 ns after the tree | route3, 7_cts |
| Port budgets, uncertainties, derates in the SDC | locked limits | met (sdc, constrained, exceptions pass) | `signoff run --early` |
| Hold at ss and ff | 0 ns | -0.000 ns after 702 hold buffers | route3, 7_cts |
| Crossings to scan inputs | 0 ns | -2.102 ns (scan_in into the clk_core to clk_smp bound), TNS -3.135 ns | route3, 7_cts |
| clk_core insertion delay | 3.5 ns | 8.678 ns (missed) | `make clock_tree` on route3 7_cts |
| clk_core skew, SRAM clock pins included | 0.6 ns | 2.279 ns (missed) | `make clock_tree` on route3 7_cts |
| Idle standard-cell power | 15% of full load | 21.2% (6.545 of 30.865 mW, estimated wires; missed) | `make idle_power` on route3 7_cts |
| Static IR drop | 3% per rail | not measured (no routed layout) | |
| Routing | no overflow | 111,078 overflow at global route (missed) | route3 |
| Starting utilization | 46% | 45.7% | `make utilization`, route3 |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | `signoff --only bench` |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | `signoff --only bench` |
| Size | about 38,000 cells | 36,890 after synthesis at FFT_WIDTH 14 | flow synthesis |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass, about 25 s of CPU together |
| Coverage | 99.0% of lines, 98.3% of branches (signoff coverage) |
| Mutants | 29 of 30, and 19 of 20 in control logic, caught (bars 26 and 14) |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Model self-test | passes, and fails on its deliberately broken input |
| Scan shift through all eight chains | passes on route3 (chains of 563 and 564 flops) |
| Four-state simulation | RTL and synthesized netlist pass; the placed netlist fails (see below) |

These figures are from `signoff run --only lock,design,bench,coverage,mutants` at commit 60ff690. Two mutants survive. One is a read-pointer synchronizer stage of the request queue without its reset: a fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset. The other is the L1 correlator's busy flag without its reset. It survived once the bench began to start with its resets high, and no better test for it has been written yet.

## Open items

- Routing. The SRAM views block met1 to met4 over each macro, and no signal may use met5, so all wires run in the channels. With the plan's 10 um halos the channels overflowed at 119% (place2). A 30 um keep-out counted out of the core like the halo brought usage to 72 to 81%, but the vertical layers still overflow where nets cross the macro rows (runs/route1.rst to route3.rst). The macro arrangement, not the total resource, has to change.
- Clock tree. The insertion delay and skew at ss are far over their limits, with 277 delay buffers balancing the gated branches (runs/route3.rst).
- Idle power is 21.2% of full load after the tree, against 5.7% before it, because the tree's own buffers switch while the unit gates are closed.
- The scan chains end on datapath flops without reset, so `scan_out` is unknown after reset in a four-state simulation of the layout netlist.
- The locked limits give a planned size of 76,000 cells, twice the requirements' estimate. The locked file can't be mended here, so signoff/pending lists it and the project holds itself to 38,000.
- Not yet run: detailed routing, GDS, extraction, a whole `signoff run` (gatesim, equivalence, slack, power, IR, DRC, LVS), the hand-off views. The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in a 3 x 3 grid, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls it. `make legal`, `make cts` and `make groute` build the later stages, and `make own-checks` runs the project's own scripts on the final files.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
