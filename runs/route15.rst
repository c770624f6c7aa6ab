route15: rst_ahb_n as a clk_ahb input, the fixed outline; a flow fault in the port-register balance
=================================================================================================

route15 is the first layout with the constraints and floorplan of commit 5672b13: ``rst_ahb_n`` is an input
of clk_ahb in function mode (10 ns, minimum 0, against the clock's mean arrival), so recovery and removal
are checked on each clk_ahb flop that it clears directly; its path into the core reset synchronizer is
bounded at 10 ns plus one clk_core period; in shift mode it keeps its one-period bound and cut removal. The
floorplan draws release 1.1's die and core from the block's settings. The same commit also changed
``port_registers`` (flow/port_clocks.tcl) to count only paths with a launching clock, in place of skipping
the reset ports by name. One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` ran in a clean clone
with an empty build folder from 20:11 UTC on 2026-12-27, at the pinned 12 flow threads.

Trials ahead of it
------------------

On the main checkout's build folder, at the same flow with the first constraint text (no bound of its own
for the path into ``u_rst_core``), through global route:

- A probe of 7_hold (an OpenROAD session outside the repository, placement estimates, both corners) found 58
  endpoints of ``rst_ahb_n``: 56 clk_ahb flops (``u_regs.hrdata_reg[*]``, ``hreadyout``, ``hresp``,
  ``state[*]``, ``write_pending``, ``access_*``, ``u_rst_ahb``, ``u_sync_core_ahb``, ``u_sync_smp_ahb``,
  ``u_sync_busy``, ``u_sync_record_valid``) and the two stages of ``u_rst_core``. The hold stage had
  repaired removal (worst +0.06 ns), but recovery into ``u_rst_core`` read -1.180 ns: the crossing bound
  from clk_ahb to clk_core (12.218 ns, ``-ignore_clock_latency``) counts from clk_ahb's arrival at the
  input delay's reference register (2.683 ns at ss) plus the 10 ns budget. The path got its own bound of
  10 ns plus one clk_core period; after that the probe read removal +0.317 ns and recovery +6.42 ns at the
  worst endpoint.
- ``signoff run --early`` on 4_place failed sdc (``rst_ahb_n: no [[timing.port]] gives input_ns``) until
  both configurations got an ``rst_ahb_n`` entry (0 to 10 ns, function mode); it then gave SIGNOFF PARTIAL
  with lock, constrained, sdc, exceptions and placement passing.
- ``signoff run --only crossings -D stage=7_hold`` passed with the configuration's ``other`` entry for
  ``rst_ahb_n``; without it the check failed on 46 unlisted crossings from ``rst_ahb_n`` (asynchronous) into
  clk_ahb flops, so the entry stays, its reason now naming the recovery and removal checks.
- Global route: 0 overflow (``FLW-0012``), setup +0.005 ns on the flow's estimate, as in route12.
- ``make utilization`` on the new floorplan: 46.0% of the fixed core, PASS; with 4,000 buf_16 added to the
  floorplan's netlist (tests/cases/scripts/utilization_grown_netlist.tcl): 47.9%, ``UTILIZATION FAIL:
  utilization 47.9 % against 46 %``.

The run
-------

- Synthesis to the detailed route: the same netlist (36,906 cells by the flow's count), the fixed outline
  (core 2,846.48 by 2,031.84 um, 46.0%), global route without overflow, setup +0.005 ns at global route.
- Shift session of the repair stage: the port-register balance counted 538 clk_core, 120 clk_smp and 199
  clk_ahb port registers (route13: 13, 11 and 151), and put 859 buffers or moves ahead of them
  (``FLW-0063``; route13: 101). In shift mode test_mode passes every reset port straight to the flops of
  every domain, and the paths from the reset ports, bounded by ``set_max_delay``, still passed the new
  launching-clock filter. The balance moved the late scheduler registers up their tree round by round and
  removed the buffers that it emptied (``FLW-0065``: ``clkbuf_3_0__f__31039_`` and some forty ``clkbuf_far``
  buffers), until 71 register taps hung on the scheduler's request-field gate net ``_31039_``, 27 on
  ``_31049_`` and 18 on ``_31048_`` (one clock buffer each after the tree).
- The block's timing stage then read 336 pins over the slew limit and hold at -2.046 ns at its start
  (``9_eco_start``), and put slew buffers on those three gate nets (``FLW-0089``: ``route_eco_0_slew_02918``,
  buf_16, 71 pins), and the late stage another (``route_late_0_slew_03038``). The flow's final report, in
  function mode, read setup +0.120 ns and hold +0.063 ns.
- Sign-off of the block (``signoff run`` in the make): slack fails on

  .. code-block:: text

     fail setup/func/ss_100C_1v60: -0.087325 ns (at least 0), u_corr_l1.u_fft.u_butterfly.window_im_5[4]_reg/Q to u_corr_l1.u_fft.bank0_write_im[10]_reg/D; 1 of 9550 endpoints miss, by 0.08732 ns in all
     fail hold/shift/tt_025C_1v80: -0.25099 ns (at least 0), u_regs.u_req_fifo.entry[3][0]_reg/Q to u_sched.req_prn[0]_reg/D; 5 of 9539 endpoints miss, by 0.8269 ns in all
     fail hold/shift/ff_n40C_1v95: -0.1957 ns (at least 0), u_regs.u_req_fifo.entry[3][0]_reg/Q to u_sched.req_prn[0]_reg/D; 5 of 9539 endpoints miss, by 0.6797 ns in all

  The hold path's capture clock passes both slew buffers (``route_eco_0_slew_02918`` with 72 loads and
  ``route_late_0_slew_03038`` with 21) and reaches ``u_sched.req_prn[0]_reg`` at 3.447 ns at tt, about
  0.9 ns later than the clock tree had it. The verdict: ``SIGNOFF FAIL yamba_acq (not signed off): 27
  passed; failed: slack``; every other check that applies passed (clocks, electrical, drc, lvs, antenna,
  mutants and gatesim among them). The figures that ``--record`` wrote to the clone's runs/signoff.csv
  were not taken into the repository. The own clock-tree script read clk_core's insertion at 6.552 ns and
  its skew at 3.418 ns at ss (route14: 5.478 and 2.366 ns).
- The ECO level's build was stopped in its routing stage to free the cores; it has no result.

What sign-off read of rst_ahb_n
-------------------------------

``scripts/reset_timing.sh`` (``make reset-timing``) on route15's block sign-off folder and hand-off. Every
one of the 56 clk_ahb flops that ``rst_ahb_n`` clears directly has a removal check at each corner, and the
Liberty models carry setup and hold arcs of ``rst_ahb_n`` against clk_ahb, and against clk_core from its
path into ``u_rst_core``:

.. code-block:: text

   func ss_100C_1v60 recovery: 58 endpoints from rst_ahb_n, worst slack 6.060 ns at u_rst_core.stage[1]_reg/RESET_B
   func ss_100C_1v60 removal: 56 endpoints from rst_ahb_n, worst slack 0.476 ns at u_regs.state[1]_reg/RESET_B
   func tt_025C_1v80 removal: 56 endpoints from rst_ahb_n, worst slack 0.251 ns at u_regs.state[1]_reg/RESET_B
   func ff_n40C_1v95 recovery: 58 endpoints from rst_ahb_n, worst slack 8.397 ns at u_sync_smp_ahb.stage[1]_reg/RESET_B
   func ff_n40C_1v95 removal: 56 endpoints from rst_ahb_n, worst slack 0.213 ns at u_regs.state[1]_reg/RESET_B
   shift ss_100C_1v60 recovery: 686 endpoints from rst_ahb_n, worst slack 33.942 ns at u_corr_l5.u_doppler_step.ready_reg/RESET_B
   yamba_acq_ss_100C_1v60.lib rst_ahb_n hold_rising against clk_ahb: 1.89044 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n setup_rising against clk_ahb: -0.58209 ns
   yamba_acq_ff_n40C_1v95.lib rst_ahb_n hold_rising against clk_ahb: 0.60960 ns
   yamba_acq_ff_n40C_1v95.lib rst_ahb_n setup_rising against clk_ahb: -0.15677 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n hold_rising against clk_core: 1.04299 ns
   yamba_acq_ss_100C_1v60.lib rst_ahb_n setup_rising against clk_core: -0.62832 ns

These come from a layout that failed sign-off, so they show what the constraints make the tools check, not
the figures of a delivered view. The model's arcs against clk_core come from a path whose hold the block
cuts as a crossing; write_timing_model gives it a hold arc all the same (1.043 ns at ss), which the chip
reads as the crossing between its clk_ahb and clk_core.

Cause and change
----------------

The launching-clock filter in ``port_registers`` was meant to leave the flow unchanged but for
``rst_ahb_n`` in function mode. The balance runs only in the shift session, where ``rst_ahb_n`` has no
input delay, so the filter could not serve it there, and it let every reset path in. Commit 4cc4a1d puts
back route14's ``port_registers`` (every reset port skipped by name), so the flow does not aim the
``rst_ahb_n`` flops. At route15's 9_repair they lay within 0.05 ns of clk_ahb's mean on the flow's nominal
extraction (probe), and sign-off's clock check, which counts them, passed on route15's block; whether they
stay within the bound without that balance is for route16 to show.

route16 (commit 4cc4a1d) is the next layout: a clean clone with route15's block stages up to the detailed
route copied into its build folder, which the stage keys keep, and ``make signoff`` from the repair stage on,
started at 23:21 UTC. Its shift session counted 151 clk_ahb, 11 clk_smp and 13 clk_core port registers and
put 101 buffers ahead of them (``FLW-0063``), as route13 did; its timing stage started at setup +0.202 ns
and hold +0.065 ns (268 pins over the slew limit), its antenna rounds ended with no net over a rule in
their fourth round, and at 00:54 UTC its late stage read setup +0.204 ns and hold +0.091 ns at its second
round's start. It had produced no GDS and no sign-off when this record was written.
