Release 1.1: ``make signoff`` on both levels from an empty build folder (route14)
================================================================================

Release 1.1 is commit b146f13 (tag ``release-1.1``). Its run, route14: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` in a clean clone of that commit (``git clone`` of the main
checkout, no local change) whose ``build`` was a link to a new, empty folder, from 08:31:25 UTC on
2026-12-27, on this machine, at the pinned 12 threads. Every stage of both levels ran: synthesis to GDS of
the block, the late kit update's ECO on it, the hand-off views of both levels, ``signoff run`` on both levels
with ``--record``, and every own script on both levels' final files. The clone was not changed while the run
went on. The commits after b146f13 change README.md, doc/, runs/ and signoff/pending (the clock_tree row's
text) only, none of them an input of a stage or of sign-off's checks.

``make signoff`` exits with status 2, since the own clock-tree script fails on both levels (below).
runs/signoff.csv holds the run's recorded figures; runs/route14_signoff.txt is an excerpt of both levels'
sign-off logs.

The block's stage logs give the same slack, hold and antenna-count lines (``FLW-0002``, ``FLW-0006``,
``FLW-0051``, ``FLW-0053``) in every stage as route13's build folder, whose stages had the same keys, and the
ECO's the same as route14a's (runs/route14.rst). The first antenna round and the first late antenna round
each met DRT-1231 at ``u_regs.doppler_first[6]_reg/RESET_B`` and ran again once (``FLW-0095``, ``FLW-0093``).

yamba_acq (route14)
-------------------

- Global route: 0 overflowing gcells (``FLW-0012``); the detailed route and every later route ended with 0
  violations.
- Final stage: setup +0.392 ns, hold +0.094 ns on the flow's nominal extraction.
- ``signoff run signoff/yamba_acq.toml -j 7 --record``: **SIGNOFF PASS**, 29 checks; frozen, rebuilt,
  levels, faults and record not applicable. Setup +0.240 ns at ss, hold +0.061 ns at ff. Port-register skew
  at ss: clk_core 0.448 ns (of 0.5), clk_smp 0.491 ns (of 0.732), clk_ahb 0.528 ns (of 0.6,
  ``u_regs.state[1]_reg`` late); clock-pin slew 124.2 ps at tt. No pin over slew, capacitance or fanout at
  any corner (worst slew 1.326 ns at ss, the L5 spectrum bank 0 SRAM's ``addr0[5]``). Cell area
  361,363 um2, wire 2.802 m, power 76.4 mW, die 5.887 mm2.
- Own scripts: four-state and scan shift pass; utilization 46.0% (276,394 um2 of cells in 36,897
  instances and 2,385,755 um2 of macros over the core) passes; idle power 13.5% (3.173 of 23.565 mW in
  standard cells at tt on the hand-off SPEF) passes; the clock tree fails: clk_core insertion 5.478 ns at
  ``u_corr_l1.u_doppler_step.bits[2]_reg`` and skew 2.366 ns at ss, in both modes (limits 3.5 and 0.6 ns).

yamba_acq_eco (route14-eco)
---------------------------

- Banned list (``make eco-kit``): 14 delay buffers and 4 XOR and XNOR cells of drive 1 from the kit's
  Liberty and LEF. Corrected rules: 5 files, each met1 to met4 capacitance entry 1.10 times the kit's.
- The ECO (``make eco``) on the block's signed-off database: the flow's extraction read setup +0.392 ns
  before and -0.205 ns after the corrected rules (``0_signed``, ``0_corrected``); the swaps replaced 906
  delay buffers by ``buf_1`` and 1,321 XOR and 380 XNOR gates of drive 1 by drive 2; the repair on the
  estimate took setup to +0.280 ns (279 cells added, 2,610 resized, 1,148 moved), shift-mode hold added 683
  buffers, and the repair on the routed wires took setup to +0.311 ns. The antenna rounds took 233 nets to
  27, 5 and 1. The timing stage trimmed the clock chains of ``u_regs.state[1]_reg`` (3 buffers),
  ``u_regs.state[2]_reg`` and ``u_regs.write_pending_reg`` (1 each), routed ``dout1[0]``'s net within its
  pins' box, and ended after round 1 (setup +0.129 ns, hold +0.101 ns, no pin over slew or capacitance on
  the corrected maximum and minimum rules). The late antenna round took 1 net to 0. Final: setup
  +0.337 ns, hold +0.097 ns on the corrected nominal extraction; 0 banned instances among 419,094
  (``make eco-banned-count``). These lines equal route14a's (runs/route14.rst).
- ``signoff run signoff/yamba_acq_eco.toml -j 7 --record``: **SIGNOFF PASS**, 30 checks; rebuilt, levels,
  faults and record not applicable. Frozen: ports, logic, clock tree, base layers, pins, pin order and
  outline pass, with 8 clock-tree changes (the three registers and five chain buffers) allowed by the listed
  exceptions; 1,354 cells added, 5 removed, 2,632 resized, 1,159 moved, 31,247 nets routed again. Setup
  +0.128 ns at ss, hold +0.078 ns at ff. Port-register skew at ss: clk_core 0.448 ns, clk_smp 0.486 ns,
  clk_ahb 0.381 ns (``u_regs.threshold[5]_reg`` early, at 2.395 ns against a mean of 2.775 ns; route13-eco:
  0.607 ns); clock-pin slew 126.0 ps at tt. No pin over slew, capacitance or fanout at any corner: the worst
  slew 1.415 ns at ss (the L5 spectrum bank 0 SRAM's ``addr0[5]``), the worst capacitance 27.04 fF of
  27.56 at ss (the L1 surface SRAM's ``dout1[12]``; route13-eco's ``dout1[0]`` read 54.51 fF). Antenna, DRC,
  LVS pass; IR 0.06%. Cell area 379,637 um2, wire 2.820 m, power 77.3 mW.
- Own scripts: four-state and scan shift pass; utilization 46.0% (the block's netlist) and idle power 13.3%
  (3.297 of 24.845 mW in standard cells at tt on the corrected hand-off SPEF) pass; the clock tree fails: clk_core insertion 5.698 ns
  and skew 2.468 ns at ss (the block's tree, kept).

Release bars
------------

After the make, ``signoff run signoff/yamba_acq.toml -j 6 --release`` and ``signoff run
signoff/yamba_acq_eco.toml -j 6 --release`` ran side by side in the run's clone, each into a folder of its own
(``build/signoff_release/NAME``), from 12:17 to 13:04 UTC, with the clone's runs/signoff.csv as the make had
recorded it. Their verdicts:

.. code-block:: text

   SIGNOFF PASS yamba_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yamba_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check is the one more check in each (the figures as recorded by the make).

Not run
-------

- No chip-level timing was run on the hand-off views; the Liberty views at ss and ff rest on the SRAMs'
  typical-only model wherever a path passes a macro, so they are estimates there.
