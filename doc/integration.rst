YAMBA-ACQ integration notes
===========================

``yamba_acq`` is a hard block on sky130hd with nine SRAM macros, a core of 2,846.48 by 2,031.84 um and a margin of 10.12 um at the west and east and 10.88 um at the south and north, which gives an outline of 2,866.72 by 2,053.60 um. The exact outline is the one in its LEF. The block is delivered twice, as ``yamba_acq`` and as ``yamba_acq_eco``, the ECO for the late kit update. The ECO keeps the outline, pins, macro placement and clock gates, so either one fits the same place in the chip. The ports, registers and reset outcomes are specified in the interface document, and the engine, its clocking and its floorplan in the specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 60 14 16

   * - Edge
     - Pins
     - Clock
     - Layer
   * - west
     - ``smp_l1_data[3:0]``, ``smp_l1_valid``, ``smp_l5_data[3:0]``, ``smp_l5_valid``, ``smp_epoch``, ``clk_smp``, ``rst_smp_n``
     - clk_smp
     - met3
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``, ``irq``, ``clk_ahb``, ``rst_ahb_n``
     - clk_ahb
     - met2
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     - met2
   * - east
     - none
     -
     -

The sample bus should come from the front end to the west edge and the AHB-Lite port from the fabric to the north edge. Every output is driven straight from a register, and the sample bus is registered at its pins. The block obstructs met1 to met4 over its whole area and uses met5 only for its supply straps, so the chip routes no signal across it.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock
     - Function mode
     - Shift mode
     - Relation
   * - ``clk_core``
     - 81.84 MHz
     - 25 MHz
     - asynchronous in function mode
   * - ``clk_smp``
     - 40.96 MHz, the front-end sample clock
     - 25 MHz
     - asynchronous in function mode
   * - ``clk_ahb``
     - 50 MHz, the fabric clock
     - 25 MHz
     - asynchronous in function mode

In shift mode the three clocks must come from one tester source. In function mode they may have any phase relation, since every crossing inside the block is synchronized. Each clock must run while its reset port is high. A front end that stops clk_smp holds rst_smp_n low from before the clock stops until it runs again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``smp_*``
     - 10 ns
     -
     - clk_smp
   * - ``ahb_*``
     - 10 ns
     - 9 ns
     - clk_ahb
   * - ``irq``
     -
     - 8 ns
     - clk_ahb
   * - ``rst_ahb_n``
     - 10 ns
     -
     - clk_ahb
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 4 ns
     - 4 ns
     - clk_core, shift mode

The minimum delay is zero on every port. The budgets of the sample, AHB, interrupt and ``rst_ahb_n`` ports apply in function mode. Every budget is counted from the mean arrival of the clock at the registers of the block, not from the clock pin. The Liberty model gives the arcs from the clock pins with the insertion delay of the block included, and the chip times the interface from that model. ``rst_ahb_n`` is released synchronously to clk_ahb, so the block checks its recovery and removal at each flop that it clears directly (the AHB front end, ``u_rst_ahb`` and the clk_ahb synchronizers), and its budget counts as the AHB inputs' do. The block bounds every path from ``rst_core_n`` and ``rst_smp_n``, and from ``rst_ahb_n`` in shift mode and into the core reset synchronizer, at one period of the clock of the receiving domain. ``scan_en`` and ``test_mode`` are static in function mode.

Clock insertion. The mean clock arrival at the registers of each clock, from ``signoff run`` on
route16 (sign-off's extraction at each corner, function mode; shift mode reads the same figures) in
release 1.2's run (runs/route16.rst). The port budgets count from these arrivals; the insertion delay over
all sinks of clk_core is larger (5.495 ns at ss at its latest register, ``make clock_tree`` in the same
make). The ECO keeps the clock tree but for the chains of three clk_ahb port registers, which it shortens; on
route16-eco the means are 4.102, 2.299 and 1.523 ns on clk_core, 3.068, 1.690 and 1.123 ns on clk_smp and
2.778, 1.516 and 1.002 ns on clk_ahb at ss, tt and ff (corrected extraction).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``clk_core``
     - 3.950 ns
     - 2.214 ns
     - 1.470 ns
   * - ``clk_smp``
     - 3.003 ns
     - 1.653 ns
     - 1.099 ns
   * - ``clk_ahb``
     - 2.732 ns
     - 1.490 ns
     - 0.987 ns

On the block the port registers of every clock arrive within sign-off's bound of this mean at every corner
(at ss: clk_core 0.443 ns off it against 0.5 ns, clk_smp 0.466 against 0.732, clk_ahb 0.593 against 0.6, its
``u_sync_record_valid.stage[1]_reg`` the earliest). On the ECO level they do too (at ss: clk_core 0.464 ns,
clk_smp 0.452, clk_ahb 0.597 with the same register the earliest); the ECO shortens the clock chains of three
registers that its corrected extraction reads late, ``u_regs.state[1]_reg`` at 0.752 ns after the mean.

Resets
------

Each domain has its own active-low reset. A reset may be asserted at any time, alone or with the others, and the resets may be released in any order. ``rst_core_n`` and ``rst_smp_n`` may be released asynchronously. ``rst_ahb_n`` must be released synchronously to ``clk_ahb``, as AHB-Lite requires, because the AHB front end uses it without a synchronizer.

Every reset must be held low for at least 100 ns while all three clocks run. At power-up all three resets are held low until the clocks have run for at least 100 ns. A master may start a transfer in the first cycle after ``rst_ahb_n`` rises, and the slave then inserts at most three wait states in all, a read's own included. What each reset clears, and what software sees afterwards, is given in the interface document, section Resets.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and resets
   * - function
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - three clocks at 25 MHz from one source, resets high
   * - scan capture
     - 0
     - 1
     - three clocks at 25 MHz from one source, resets under tester control

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Their lengths differ by at most one flop, and the length is given in the run records. ``test_mode`` opens every clock gate and passes each reset port straight to its flops.

Power
-----

The block has one supply and its ground, ``VDD`` and ``VSS``, which reach the cells' VPWR and VGND pins and the SRAMs' vccd1 and vssd1. Its supply pins are horizontal met5 straps, 1.6 um wide at a pitch of 55.2 um, running across the core from its west to its east edge (10.12 um inside the outline on each side). They are the part of the chip's met5 grid that lies over the block, so the chip grid must use the same pitch and track positions there and connect every strap at both ends.

The static drop inside the block is at most 3% of the supply on each rail, counted from these pins, and it is the block's whole share. The drop along the straps belongs to the chip. With both ends fed, a strap of about 52 ohm carries 1/36 of the block current ``I`` and drops ``I`` times 0.18 ohm at its middle, 4.5 mV for the 25 mA of the nine macros at 5 mW each. Fed from one end it drops four times as much. The standard-cell current comes from the power figure in the run records.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into the folder ``handoff`` of its build folder, from the final database ``6_final.odb``, and ``make gds`` writes the layout. The views of the ECO are written in the same way from its own database, which ``HANDOFF_ODB`` names, into the folder that ``HANDOFF_DIR`` names. A view is written again only when the content of its inputs changes, and a step that cannot run stops the build without leaving a file behind. The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The views of release 1.2 are those that its run, route16, wrote for both levels at commit f4cd4b1 (runs/route16.rst); the scan chain lengths are 563 and 564 flops (``make scan_shift`` in that run).

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - Layout of the routed block, with the layouts of the cells and SRAM macros.
   * - LEF
     - ``yamba_acq.lef``
     - Abstract with the outline, the signal pins on met2 and met3, the met5 straps as the supply pins ``VDD`` and ``VSS``, and obstructions on met1 to met4 over the whole outline.
   * - netlist
     - ``yamba_acq.v``
     - Gate-level Verilog of the final block without supply pins and fill cells, with the SRAM macros as instances.
   * - SPEF
     - ``yamba_acq_<corner>.spef``
     - Parasitics of the routed wires, extracted by OpenRCX.
   * - Liberty
     - ``yamba_acq_<corner>.lib``
     - Timing model of the block, library ``yamba_acq_<corner>``.
   * - SDC
     - ``yamba_acq.sdc``
     - Function-mode constraints after the clock tree, with propagated clocks.

Each corner's SPEF is extracted with the rules that sign-off takes at that corner: the kit's maximum rules at ``ss_100C_1v60``, its nominal rules at ``tt_025C_1v80`` and its minimum rules at ``ff_n40C_1v95``, and for the ECO level the same rules with the late kit update's 10% on the capacitance of met1 to met4. A corner can be given another rules file with ``HANDOFF_RULES_<corner>``.

Each Liberty model is written in a session that holds only its corner, with the cell library of that corner and its own SPEF, because with several corners loaded the fast model takes the slow clock-to-output times. In route16's models the first entry of ``ahb_hreadyout``'s clock-to-output table reads 4.408 ns at ss, 2.397 ns at tt and 1.602 ns at ff (read from the three files of the block's hand-off). The model holds the setup and hold arcs of each input against its clock, the clock-to-output arcs and the minimum and maximum insertion delay of each clock. It is written from ``yamba_acq.sdc`` without the driving cells of the ports, since the chip's own drivers are timed at the top. The on-chip-variation derates of the block (5% on cells and wires, 10% on the SRAM macros) are part of the arcs, and the chip must not derate them again. ``scan_en`` and ``test_mode`` are held low and have no arcs, and neither has an input that the block does not read. ``rst_core_n`` and ``rst_smp_n`` have setup arcs only, because their removal is cut. With the current constraints ``rst_ahb_n`` has setup and hold arcs against clk_ahb, the recovery and removal of the flops that it clears directly, and arcs against clk_core from its path into the core reset synchronizer, which the chip times as the crossing between its clk_ahb and clk_core that it is (route16's block models: against clk_ahb a hold of 1.877 ns and a setup of -0.150 ns at ss, 0.595 and -0.012 ns at ff; the ECO level's 1.560 and -0.103 ns at ss, 0.572 and 0.010 ns at ff; ``make reset-timing``). Release 1.1's models give ``rst_ahb_n`` setup arcs only, since its constraints cut that removal.

The SRAM macros have a typical view only (``TT_1p8V_25C``), and the sessions at ``ss_100C_1v60`` and ``ff_n40C_1v95`` read that view as well. Those two models are therefore estimates wherever a path passes through or ends at a macro.

The port delays of ``yamba_acq.sdc`` are counted from the clock pin of one register of each domain (``-reference_pin``), the register nearest the mean clock arrival at the typical corner, as given under Clocks and port budgets. Shift mode is timed at the sign-off of the block and has no view.
