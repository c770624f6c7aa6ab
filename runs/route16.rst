route16: rst_ahb_n's removal checked and the fixed outline, signed off on both levels
=====================================================================================

route16 is the layout of the constraints and floorplan of commit 5672b13 with the port-register balance of
route14 again (commit 4cc4a1d, runs/route15.rst). Its stages were built in one build folder,
/var/cache/yamba_acq/r19 on this machine, at the pinned 12 flow threads, in three makes:

- route15's make (a clean clone of commit 5672b13, the build folder empty, from 20:11 UTC on 2026-12-27)
  built synthesis, floorplan, power grid, placement, repair, legalization, clock tree, hold, global and
  detailed route. Those stages read the same inputs at commit 4cc4a1d, so their stage keys are the same,
  and they were copied into the new build folder.
- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` in a clean clone of commit 4cc4a1d, from 23:21
  UTC, kept them by their keys and built the block's shift session, repair, timing, antenna and late
  stages, the final files, GDS and hand-off views, and the ECO level up to its hold stage. The stop of the
  session ended it while the block's sign-off and the ECO level's routing ran.
- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` in a clean clone of commit f4cd4b1 (main; it
  changes no stage input of 4cc4a1d, only the documents, runs/, ``scripts/reset_timing.sh`` and
  ``mk/release.mk``'s ``reset-timing``), with the same build folder, from 02:07 UTC on 2026-12-28: every
  finished stage kept its key, the ECO level was built from its routing stage on, and ``signoff run`` and
  the own scripts ran on both levels from the start.

The block's stages up to the detailed route are therefore route15's; this record gives the figures of the
stages after it. That clone stood in a folder with no locked limits beside it, so the make's sign-off
marked lock not applicable on both levels; the release runs below compared the lock.

yamba_acq (route16)
-------------------

- Through the detailed route (route15's stages): 36,906 cells by the flow's synthesis count, the fixed
  outline at 46.0%, global route with 0 overflowing gcells (``FLW-0012``), setup +0.005 ns and hold
  -0.017 ns on the flow's estimate at global route.
- Shift session: ``FLW-0061 clk_ahb round 0: 151 port registers from 1.998 to 3.137 ns, mean of the
  clock's registers 2.675, 0.678 ns from it (bound 0.600)``; the balance moved the request queue's late
  entries above their ``clkbuf_far`` buffers, removed seven buffers that it emptied and put 101 buffers
  ahead of port registers (``FLW-0063``), as route13 did; 11 clk_smp and 13 clk_core port registers.
- Repair stage: setup -0.384 ns at its start, +0.337 ns after it; hold +0.100 ns.
- Timing stage: ``9_eco_start worst slack: clk_core 0.202``, hold +0.065 ns, 268 pins over the slew limit
  and 30 over capacitance at the start (route15: 336 and a hold of -2.046 ns); after the repair and round 1
  no pin over either, setup +0.134 ns, hold +0.093 ns.
- Antenna rounds: 120 nets to 7, 1, 1 and 0; the first round met DRT-1231 at
  ``u_regs.doppler_first[6]_reg/RESET_B`` and ran again once (``FLW-0095``, ``FLW-0093``), as in route13
  and route14.
- Late stage: setup +0.204 ns and hold +0.091 ns at its second round's start, +0.157 ns and +0.098 ns at its
  third; late antenna rounds 54 nets to 6 and 0 (the first met DRT-1231 at the same pin and ran again).
- Final stage: ``6_final worst slack: clk_core 0.335``, hold +0.085 ns on the flow's nominal extraction.
- ``signoff run signoff/yamba_acq.toml -j 7 --record``: **SIGNOFF PASS yamba_acq: 28 passed; not
  applicable: lock, frozen, rebuilt, levels, faults, record**. Setup +0.162 ns at ss
  (``u_regs.u_req_fifo.read_binary[0]_reg`` to ``u_sched.result_status[0]_reg``), hold +0.052 ns at ff in
  shift mode (``u_regs.u_req_fifo.entry[3][0]_reg`` to ``u_sched.req_prn[0]_reg``, the path that failed in
  route15). Port-register skew at ss in function mode: clk_core 0.443 ns (of 0.5), clk_smp 0.466 ns (of
  0.732), clk_ahb 0.593 ns (of 0.6; ``u_sync_record_valid.stage[1]_reg`` early, at 2.139 ns against a mean
  of 2.732 ns, one of the clk_ahb synchronizers that only ``rst_ahb_n`` makes port registers, which the
  flow does not aim); in shift mode clk_ahb reads 0.526 ns over its 151 port registers. Clock-pin slew
  123.4 ps at tt. No pin over slew, capacitance or fanout. IR drop 0.062% on VDD. Cell area 361,165 um2,
  wire 2.801 m, power 76.4 mW.
- Own scripts: four-state and scan shift (chains of 563 and 564 flops) pass; utilization 46.0% of the
  fixed core passes; idle power 13.5% (3.176 of 23.579 mW in standard cells at tt on the hand-off SPEF)
  passes; the clock tree fails: clk_core insertion 5.495 ns at ``u_corr_l1.u_doppler_step.bits[2]_reg`` and skew
  2.370 ns at ss (limits 3.5 and 0.6 ns; route14: 5.478 and 2.366 ns).

yamba_acq_eco (route16-eco)
---------------------------

- The ECO on the block's final database (``make eco``): the flow's extraction read setup +0.335 ns before
  and -0.254 ns after the corrected rules (``0_signed``, ``0_corrected``); the swaps replaced 902 delay
  buffers by ``buf_1`` and 1,321 XOR and 380 XNOR gates of drive 1 by drive 2 (setup -0.373 ns, hold
  -0.534 ns after them); the repair on the estimate took setup to +0.014 ns and hold to +0.051 ns (289 cells
  added, 2,607 resized, 1,137 moved), shift-mode hold added 692 buffers, and the repair on the routed wires
  took setup to +0.273 ns (its session met DRT-1231 at the same pin and ran again). The antenna rounds took
  248 nets to 26, 3 and 0.
- Timing stage: at its start setup +0.132 ns and hold -0.031 ns; it trimmed the clock chains of
  ``u_regs.state[1]_reg`` (3 buffers, 0.752 ns after the mean of 2.781 ns), ``u_regs.state[2]_reg`` (1,
  0.424 ns) and ``u_regs.write_pending_reg`` (1, 0.479 ns), the same three as route14-eco, so the frozen
  check's listed exceptions still match; no net was over capacitance; round 1 started with no pin over slew
  or capacitance, setup +0.132 ns, hold +0.099 ns, and ended the stage. The late antenna round found no net
  over a rule. Final: setup +0.217 ns, hold +0.091 ns on the corrected nominal extraction; no banned
  instance among 419,012 (``make eco-banned-count``).
- ``signoff run signoff/yamba_acq_eco.toml -j 7 --record``: **SIGNOFF PASS yamba_acq_eco: 29 passed; not
  applicable: lock, rebuilt, levels, faults, record**. Frozen: ports, logic, clock tree, base layers, pins,
  pin order and outline pass, with 8 clock-tree changes allowed by the listed exceptions; 1,329 cells added,
  5 removed, 2,635 resized, 1,153 moved, 31,024 nets routed again. Setup +0.132 ns at ss
  (``u_corr_l1.u_fft.u_butterfly.window_im_5[0]_reg`` to ``u_corr_l1.u_fft.bank0_write_im[10]_reg``), hold
  +0.044 ns at ff in shift mode (``u_regs.u_req_fifo.entry[1][5]_reg`` to ``u_sched.req_prn[5]_reg``).
  Port-register skew at ss in function mode: clk_core 0.464 ns, clk_smp 0.452 ns, clk_ahb 0.597 ns of 0.6
  (``u_sync_record_valid.stage[1]_reg`` early, at 2.181 ns against a mean of 2.778 ns); in shift mode
  clk_ahb 0.380 ns (``u_regs.threshold[5]_reg`` early). Clock-pin slew 125.1 ps at tt. No pin over slew,
  capacitance or fanout; the worst capacitance is 27.07 fF of 27.56 at ss, the L5 spectrum bank 0 SRAM's
  ``dout1[27]``. Cell area 379,693 um2, wire 2.820 m, power 77.3 mW.
- Own scripts: four-state and scan shift pass; utilization 46.0% (the block's netlist) passes; idle power
  13.2% (3.291 of 24.884 mW in standard cells, corrected extraction) passes; the clock tree fails: clk_core
  insertion 5.706 ns and skew 2.447 ns at ss (route14-eco: 5.698 and 2.468 ns).

``make signoff`` ends with an error, since the own clock-tree script fails on both levels.

What sign-off read of rst_ahb_n
-------------------------------

``scripts/reset_timing.sh build/signoff/yamba_acq build/yamba_acq/handoff`` (``make reset-timing``) on the
block's sign-off folder and hand-off views: each of the 56 clk_ahb flops that ``rst_ahb_n`` clears directly
has a removal check at ss, tt and ff, and the models carry ``rst_ahb_n``'s setup and hold arcs against
clk_ahb, and against clk_core from its path into ``u_rst_core``:

.. code-block:: text

   func ss_100C_1v60 recovery: 58 endpoints from rst_ahb_n, worst slack 6.177 ns at u_rst_core.stage[1]_reg/RESET_B
   func ss_100C_1v60 removal: 56 endpoints from rst_ahb_n, worst slack 0.443 ns at u_regs.state[1]_reg/RESET_B
   func tt_025C_1v80 removal: 56 endpoints from rst_ahb_n, worst slack 0.239 ns at u_regs.state[1]_reg/RESET_B
   func ff_n40C_1v95 recovery: 58 endpoints from rst_ahb_n, worst slack 8.274 ns at u_sync_record_valid.stage[0]_reg/RESET_B
   func ff_n40C_1v95 removal: 56 endpoints from rst_ahb_n, worst slack 0.211 ns at u_regs.state[1]_reg/RESET_B
   yamba_acq_ss_100C_1v60.lib rst_ahb_n hold_rising against clk_ahb: 1.87686 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n setup_rising against clk_ahb: -0.15040 ns
   yamba_acq_tt_025C_1v80.lib rst_ahb_n hold_rising against clk_ahb: 1.00376 ns
   yamba_acq_tt_025C_1v80.lib rst_ahb_n setup_rising against clk_ahb: -0.07838 ns
   yamba_acq_ff_n40C_1v95.lib rst_ahb_n hold_rising against clk_ahb: 0.59498 ns
   yamba_acq_ff_n40C_1v95.lib rst_ahb_n setup_rising against clk_ahb: -0.01172 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n hold_rising against clk_core: 1.13418 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n setup_rising against clk_core: -0.71336 ns

The arcs against clk_core come from the path into ``u_rst_core``, whose hold the block cuts as a crossing;
write_timing_model gives it a hold arc all the same, which the chip reads as its clk_ahb to clk_core
crossing.

Release bars
------------

After the make, ``signoff run signoff/yamba_acq.toml -j 7 --release`` and ``signoff run
signoff/yamba_acq_eco.toml -j 7 --release`` ran side by side from 04:15 to 04:54 UTC on 2026-12-28, each into
a folder of its own (``build/signoff_release/NAME``), in a second clone of commit f4cd4b1, unchanged but for
runs/signoff.csv, which was the one that the make had recorded, and whose build folder was the same one. That clone stood
where the locked limits lie beside it, so lock ran. Their verdicts:

.. code-block:: text

   SIGNOFF PASS yamba_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yamba_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

The two more checks in each are lock (2 of 2 items) and record (22 of 22 figures as the make recorded
them). Release 1.2 is commit f4cd4b1 (tag ``release-1.2``); its hand-off views are the ones that this make
wrote for both levels.

Not run
-------

- No make of commit f4cd4b1 or 4cc4a1d ran from an empty build folder; the block's stages up to the detailed
  route are route15's (above).
- No chip-level timing was run on the hand-off views; the Liberty views at ss and ff rest on the SRAMs'
  typical-only model wherever a path passes a macro, so they are estimates there.
