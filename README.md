# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution. It is built at `FFT_WIDTH` 14, which gives 36,821 cells by the flow's synthesis count and 36,812 by sign-off's size check (RTL of commit 52eb590).

![routed block with fill, run route9a](runs/yamba_acq_routed.png)

**Status: not signed off.** The RTL was frozen at commit dc53b58 and changed once after freeze, at commit 52eb590, which gates the register file's storage and configuration registers and the capture unit's record logic by their enables. The idle power breakdown of the first layout (runs/idle_power_route5.rst) is its reason, and the design review row O4 its record. The first full pass (route5) showed that the outline left no routing room, so the outline, macro arrangement, clock tree and repair stages were redone (review rows O1 to O5, runs/route6.rst to runs/route8.rst). The block's layout is route9a (runs/route9.rst, flow of commit cd4cfa9): its repair stage on the routed wires lifts every wire before an incremental global route and puts the untouched nets' wires back after it, so that only the changed nets are routed again. `signoff run` on it gives SIGNOFF OPEN (runs/signoff.csv): 25 checks pass, DRC, LVS, routing, IR, power, crossings, equivalence, gate-level runs, mutants and the bench among them, hold and recovery pass at every corner in both modes, and setup (-1.038 ns at ss on 8 endpoints, the L1 surface SRAM's read path), antenna (523 nets), clocks (port-register skew, one clock pin's slew) and electrical (slew and capacitance) stay open, each with its row in signoff/pending and the open items below. The late kit update's ECO level, `yamba_acq_eco`, has not been signed off (below).

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core, as the floorplan tool and sign-off count it. At 46% the RTL of commit 52eb590 (277,235 um2 of cells and 2,385,755 um2 of macros) gives a core of 2,846.94 by 2,034.56 um and a die of 2,867.18 by 2,056.32 um (5.896 mm2, aspect 1.394).

## Targets

Figures come from the run named. The block's sign-off figures are from `signoff run signoff/yamba_acq.toml -j 10 --record` on route9a (runs/signoff.csv; flow of commit cd4cfa9), its own scripts' from `make own-checks` on route9a's final files and hand-off SPEF. Every path through an SRAM rests on its typical-only model, so those slacks are estimates.

| Target | Limit | yamba_acq, route9a |
|---|---|---|
| Starting utilization | 46% of cells and macros over the core | 46.0%, `make utilization` |
| Die area and aspect | 5.76 to 6.00 mm2, 1.35 to 1.45 | 5.896 mm2, 1.394 (signoff goals) |
| Global route | no overflow | 2 gcells of capacity 0 over by one after the first route, 3 after the antenna repair's incremental route (usage 27.9%; route8's global route, which route9a keeps) |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass |
| Core clock period at ss, with OCV and uncertainty | 12.218 ns | setup -1.038 ns on 8 of 9,560 endpoints, the L1 surface SRAM's read path (missed) |
| Hold, recovery and removal, both modes, ss, tt and ff | 0 ns | pass (worst hold +0.090 ns) |
| Port budgets, uncertainties, derates in the SDC | locked limits | pass (sdc, constrained, exceptions) |
| Crossings | listed schemes | pass |
| clk_core insertion delay | 3.5 ns | 6.479 ns at ss (missed), `make clock_tree` |
| clk_core skew, SRAM clock pins included | 0.6 ns | 3.103 ns at ss (missed), `make clock_tree` |
| Clock-pin slew at tt | 150 ps | 172.9 ps on 1 of 4,510 pins (missed) |
| Port-register skew | 3% of the period or 500 ps | clk_smp 1.103 ns, clk_core 0.956 ns at ss, clk_core 0.517 ns at tt (missed); clk_ahb passes |
| Slew and capacitance | Liberty and SDC limits | 5,394 pins over slew and 173 over capacitance at ss (missed) |
| Antenna | clean | 523 nets (missed) |
| Idle standard-cell power | 15% of full load | 11.4% (4.191 of 36.783 mW, extracted), `make idle_power` |
| Static IR drop | 3% per rail | pass |
| One L1 Doppler bin | 12,500 cycles | 11,955 (bench_bin_cycles) |
| Six-bin search | 95,000 cycles | 78,508 (bench_search_cycles) |
| Size | about 38,000 cells | 36,812 after synthesis at FFT_WIDTH 14 |

The late kit update's level, `yamba_acq_eco`, has no figures from a database that `make eco` builds. Its ECO on route9a (`make eco`) replaces the 1,004 delay buffers and the 1,674 drive-1 XOR and XNOR gates, repairs timing on its estimate in function mode (setup +0.022 ns, hold +0.050 ns) and in shift mode, and routes the whole block again (runs/route9a_eco.rst). A trial sign-off of its fifth build's route (flow of commit adef103), without the repair on the routed wires (`signoff run signoff/yamba_acq_eco.toml -D eco=<trial folder>`, runs/yamba_acq_eco_trial_signoff.txt), gave SIGNOFF FAIL with 23 checks passing, frozen (outline, pins, macros, clock gates) among them, and setup -5.379 ns, hold -3.037 ns, 931 antenna nets, 13 router violations and port skew of 2.441 ns at ss: that route had routed the clock nets anew, with up to 1.36 pF on nets of 0.09 to 0.27 pF. The sixth build (commit 7dad81a) keeps the clock nets' wires and repairs shift-mode hold before the route; its route had not finished when this state was committed. Before the ECO, route9a's own wires extracted with the corrected deck read setup -1.055 ns and hold +0.012 ns at the flow's slow and fast corners.

## Verification

| Check | Result |
|---|---|
| Testbench, twelve runs (tb/) | all pass (route9a, signoff bench) |
| Coverage | pass (route9a, signoff coverage, also in CI) |
| Mutants | 29 of 30, and 20 of 20 in control logic, caught (signoff mutants passes on route9a) |
| Gate-level runs of the bench | 24 of 24 on the synthesized and final netlists of route9a (signoff gatesim) |
| Equivalence, RTL match, structure | all items pass on route9a's final netlist |
| Unit benches (tests/unit) | butterfly and transform bit-exact against the model at FFT_WIDTH 14, 15 and 16 |
| Scan shift through all eight chains | passes on route9a (chains of 563 and 564 flops), `make scan_shift` |
| Four-state simulation | passes on the RTL, the synthesized and route9a's final netlist, `make four_state` |

One mutant survives: a read-pointer synchronizer stage of the request queue without its reset. A fabric reset of legal length flushes it from the already reset core side, so no legal test has shown it, although the bench checks the queue status back to back after every fabric reset.

## Open items

Each miss below lists its attempts; runs/route9.rst has route9's, and the earlier records the rest.

- Setup at ss: -1.038 ns on 8 endpoints, all on the L1 surface SRAM's read path into `read_data_q`. The SRAM launches on the falling edge, so the path has half a cycle; its read clock leaf sits on a 1,127 fF clock net (1.26 ns in the leaf buffer), `dout1[16]` drives 218.5 fF, and thirteen wire buffers carry the bit about 3 mm to its register (4.09 ns). Attempts: route7 repaired and routed the whole block again (-2.134 ns), route8 did so with an estimate of the changed nets (-1.621 ns), route9a routes only the changed nets (-1.038 ns; every other path passes); route9d's repair of each macro-driven net with a wire limit did not reach a routed block. A register beside the read port, or the read clock leaf off that clock net, is the next item.
- Electrical: 5,394 pins over the slew limit and 173 over capacitance at ss, on 359 nets: repair buffers driving long routes with antenna diodes (up to 4.64 ns), and the same SRAM outputs. repair_design judges a net on its extraction but buffers it on its own estimate of the route. Attempts: route8 and route9a (repair before the route); route9d's net-by-net repair with a 700 um wire limit (flow/long_nets.tcl, 2,960 pins over a limit to 327 on the flow's estimate) did not reach a routed block, since its router converged far more slowly (10,820 violations in its seventh iteration); the ECO level carries that repair.
- Antenna: 523 nets. Antennas are repaired on the global route's guides in five rounds; the detailed route leaves new ones. Attempts: a round after the detailed route in the routing session (route7, route8: stopped), in a session of its own (route8: 36,475 to 2,909 router violations in 40 minutes, stopped), and diodes at the violating pins of the detailed wires in the repair stage (route9c, route9d: stopped in the route). The ECO level carries the diodes.
- Clocks: the clk_core tree misses its insertion and skew targets (6.479 and 3.103 ns at ss on the routed wires, `make clock_tree`); five tree structures were tried (runs/route6.rst to runs/route8.rst). Port-register skew misses on clk_smp (1.103 ns) and clk_core (0.956 ns at ss, 0.517 ns at tt), and one clock pin sees 172.9 ps at tt. route9b delays the early port registers with clock-buffer chains (flow/port_clocks.tcl on branch route9b: clk_core from 0.896 to 0.384 ns and clk_smp from 1.075 to 0.448 ns off their mean on the flow's estimate) and buffers that pin, but was stopped in its route to free the cores; the ECO keeps the clock tree frozen, so it cannot carry them.
- Global route: two or three gcells of capacity 0 over the top edge of the north row overflow by one each, where the L5 macros' write-face pins are reached. The stage lets up to 20 such gcells through and reports each. Their cause is not found.
- The late kit update. The scripts of the notice and the corrected deck, the banned-instance count, the ECO stages (`make eco`: swaps and repair on the estimate, shift-mode hold on the estimate, a route of the whole block that keeps the clock nets' wires, repair on the routed wires in shift and function mode, antenna round, fill with the corrected extraction), signoff/yamba_acq_eco.toml and the ECO level's early run in CI are committed (runs/eco_scripts.rst). Attempts, all on route9a (runs/route9.rst, runs/route9a_eco.rst): routes of only the touched nets among kept wires (161,967 router violations in the first iteration) or from an incremental global route (stalled at 16,676); a route of the whole block (86,085 violations down to 6 in 58 iterations, stopped when late iterations took up to 30 minutes each; capped at 36 iterations it ends at 13 in one 40 by 25 um area), whose repair on the routed wires met shift-mode hold of -2.812 ns at 1,183 endpoints and needed 7,575 buffers, and whose trial sign-off failed on timing because the clock nets were routed anew. The sixth build keeps the clock nets' wires and repairs shift-mode hold before the route; it was still routing when this state was committed, so the ECO level has no sign-off by the committed flow, no hand-off views and no own-script results, and signoff/pending lists the trial's misses.
- Release 1.0 was not made. `make signoff` has never run as a whole from a clean checkout: the block's stages and the ECO were built stage by stage in build folders kept between sessions, and the flow from synthesis to the ECO's sign-off takes over five hours at 12 threads. The figures above come from those stage builds, at the commits named.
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
