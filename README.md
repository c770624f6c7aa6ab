# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![legal placement and global-route congestion (red), run route6](runs/yamba_acq_groute.png)

**Status: not signed off.** The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5). The second full pass is route6.

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394), run route6.

## Targets

Figures come from the run named, at the commit that runs/runs.csv gives. route5 is the first full pass on the withdrawn outline, with `signoff run` on a layout whose detailed route was unfinished. route6 is the pass on the new outline; its figures up to the global route are from the flow's own reports on placement and global-route parasitics. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0% | route6, `make utilization` on the first floorplan |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 | route6 |
| Global route | no overflow | 9 gcells of capacity 0 over the north row's write-face pins, none other (usage 29.4%) | route6, 8_groute |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | +0.252 ns after the tree (placement parasitics) | route6, 7_cts |
| Hold in shift mode after the tree | 0 ns | +0.050 ns (placement parasitics) | route6, 7_hold |
| Recovery at ss | 0 ns | +3.369 ns (global-route parasitics) | route6, 8_groute |
| clk_core insertion delay | 3.5 ns | 4.996 ns at ss on placement parasitics (missed) | route6, 7_cts |
| clk_core skew, SRAM clock pins included | 0.6 ns | 1.942 ns at ss on placement parasitics (missed) | route6, 7_cts |
| Clock-pin slew at tt | 150 ps | 7 of 4,619 pins over, worst 261 ps (placement parasitics) | route6, 7_cts |
| Idle standard-cell power | 15% of full load | 17.3% on route5 (missed there); not yet measured on route6 | route5 |
| Routing, DRC, LVS, antenna, whole sign-off | clean, SIGNOFF PASS | route5: SIGNOFF FAIL, 22 checks passed; route6: see Status | route5 |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) | RTL of 52eb590, signoff bench |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) | RTL of 52eb590, signoff bench |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 | RTL of 52eb590, signoff size |

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass on the RTL of 52eb590 (signoff bench) |
| Coverage | 98.9% of lines, 98.1% of branches (signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught |
| Gate-level runs of the bench | 12 of 12 on the synthesized netlist of 52eb590; 24 of 24 on route5's synthesized and final netlists |
| Equivalence, RTL match, structure | pass on route5; not yet run on route6 |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route5 (chains of 563 and 564 flops); route6's placement has 8 chains of 563 and 564 flops (floorplan check) |
| Four-state simulation | passes on route5's RTL, synthesized and final netlists |

The bench, coverage, mutant and synthesized gate-level figures on the RTL of 52eb590 were run with `signoff run --only`; the rest are from route5's whole run, as marked. One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

- Sign-off of route6. The detailed route, fill, GDS, the whole `signoff run` and the own scripts on the routed layout had not run when this README was written; runs/route6.rst records how far the run came. signoff/pending keeps route5's figures for the checks that need a routed layout.
- Global route. Nine gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached. The stage lets up to 20 such gcells through and stops on any other overflow. Their cause is not found: taking away the met1 and met2 keep-outs over the macros did not remove them.
- Clock tree. clk_core insertion is about 5.0 ns and skew about 1.9 ns at ss on placement parasitics, against 3.5 and 0.6 ns. Three tree structures were tried (runs/route6.rst); the tree builder's binary trees below the branch buffers are deeper and less even than the budget of the specification, which asks for about four levels below the unit gates.
- Repair on global-route parasitics covers setup and design rules only. Hold is repaired after the tree in both modes, since the hold repair at global route rerouted each buffer around the capacity-0 gcells and did not progress.
- Idle power was 17.3% on route5. The tree of route6 has no delay-buffer chain (2.1 mW of route5's idle power) and the register file and capture gates are in, but it is not yet measured on route6.
- The late kit update ECO and the hand-off views of both levels need the signed-off or best routed database of route6.
- The locked limits give a planned size of 76,000 cells, twice the requirements' estimate. The locked file can't be mended here, so signoff/pending lists it and the project holds itself to 38,000.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Layout

The macros stand in three rows, the L1 correlator's row in the south, the L5 row in the north, and the snapshot and the two surfaces in the middle, with each row's openings sized from the nets that cross them. The clk_core pin sits under the middle row's gap between the surfaces, where the trunk ends at the unit gates. Sample pins are on the west edge, AHB and the interrupt on the north, core clock, reset and test on the south. The power grid has met1 rails, met4 straps over the cells, and met5 straps across the block that join the macro rings and carry the supply pins.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The project also uses Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, as installed on the machine.

## Build and test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls it. `make gds` builds every stage to GDS, `make handoff` writes the hand-off views (LEF, netlist, SDC, and SPEF and Liberty at each corner), `make own-checks` runs the project's own scripts on the final files, and `make signoff` does all of these and the whole `signoff run`, outside CI.

doc/specification.rst is the specification, doc/interface.rst the ports, registers and records, doc/design_review.rst the review table, and doc/integration.rst the notes for chip integration. runs/ keeps the run table and a record of each run that decided something.
