Idle power breakdown of route5
==============================

This record is written by scripts/power_breakdown.tcl from the files of the idle power check of route5:
its netlist testbench's activity over the idle window and over the six-bin search (full load), the final
database and its typical extraction, with the typical Liberty of the cells and the SRAM macros, as the
check reads them. Every standard cell's internal, switching and leakage power comes from the timer
(``instance_power``). Macro power is left out, as in the check. Figures are in mW, and the allowance is
15% of the full load, 5.42 mW. The script is run from the project root with
``openroad -exit``, given the check's folder (POWER_WORK), the database (POWER_ODB), its extraction
(POWER_SPEF), a folder for the cell lists (POWER_OUT), this file (POWER_RECORD) and the run (POWER_RUN_NAME).

.. code-block:: text

   idle      6.2742 mW over cells, 6.2741 mW in the check
   full load 36.1643 mW over cells, 36.1639 mW in the check

A net's switching power is counted with the cell that drives it, so the clock pins of registers and gates
appear under the clock buffer of their net, and a register's own figure is the internal power of its clock
and data pins. Flattening has kept the names of registers, gates of the RTL and reset and crossing
synchronizers. Every other cell takes the unit and clock of the named cells that it drives, and else of
those that drive it. Clock cells are given the clock at the root of their tree. Buffers and delay cells
of the tree builder form the clock tree, and each leaf gate of synthesis counts with the registers that
it clocks.

.. list-table:: By clock domain
   :header-rows: 1

   * - Domain
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Allowance %
     - Load internal
     - Load switching
     - Load leakage
     - Load total
   * - clk_core clock tree and gates
     - 2.0975
     - 2.1490
     - 0.0000
     - 4.2465
     - 78.3
     - 3.6450
     - 4.9818
     - 0.0000
     - 8.6269
   * - clk_core sequential
     - 0.6039
     - 0.0016
     - 0.0000
     - 0.6056
     - 11.2
     - 4.8917
     - 3.9892
     - 0.0000
     - 8.8810
   * - clk_smp clock tree and gates
     - 0.1234
     - 0.4436
     - 0.0000
     - 0.5671
     - 10.5
     - 0.1234
     - 0.4436
     - 0.0000
     - 0.5671
   * - clk_ahb clock tree and gates
     - 0.2285
     - 0.2816
     - 0.0000
     - 0.5101
     - 9.4
     - 0.2285
     - 0.2816
     - 0.0000
     - 0.5101
   * - clk_smp sequential
     - 0.1037
     - 0.0066
     - 0.0000
     - 0.1103
     - 2.0
     - 0.1038
     - 0.0066
     - 0.0000
     - 0.1104
   * - clk_ahb sequential
     - 0.1058
     - 0.0000
     - 0.0000
     - 0.1058
     - 2.0
     - 0.1058
     - 0.0000
     - 0.0000
     - 0.1058
   * - clk_core combinational
     - 0.0537
     - 0.0041
     - 0.0001
     - 0.0579
     - 1.1
     - 3.4745
     - 13.8157
     - 0.0001
     - 17.2902
   * - clk_smp combinational
     - 0.0153
     - 0.0395
     - 0.0000
     - 0.0548
     - 1.0
     - 0.0157
     - 0.0413
     - 0.0000
     - 0.0570
   * - clk_ahb combinational
     - 0.0159
     - 0.0001
     - 0.0000
     - 0.0160
     - 0.3
     - 0.0159
     - 0.0001
     - 0.0000
     - 0.0159
   * - no clock combinational
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - total
     - 3.3477
     - 2.9263
     - 0.0002
     - 6.2742
     - 115.7
     - 12.6042
     - 23.5600
     - 0.0002
     - 36.1643

.. list-table:: By unit
   :header-rows: 1

   * - Unit
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Allowance %
     - Load internal
     - Load switching
     - Load leakage
     - Load total
   * - clock tree
     - 2.3964
     - 2.8679
     - 0.0000
     - 5.2643
     - 97.0
     - 4.0277
     - 5.6748
     - 0.0000
     - 9.7025
   * - u_sched
     - 0.4661
     - 0.0064
     - 0.0000
     - 0.4725
     - 8.7
     - 0.2596
     - 0.2753
     - 0.0000
     - 0.5349
   * - u_regs
     - 0.1995
     - 0.0006
     - 0.0000
     - 0.2001
     - 3.7
     - 0.3443
     - 0.7625
     - 0.0000
     - 1.1069
   * - u_capture
     - 0.1172
     - 0.0465
     - 0.0000
     - 0.1637
     - 3.0
     - 0.1172
     - 0.0466
     - 0.0000
     - 0.1639
   * - u_combine
     - 0.0846
     - 0.0002
     - 0.0000
     - 0.0848
     - 1.6
     - 0.1479
     - 0.1149
     - 0.0000
     - 0.2628
   * - top crossings
     - 0.0464
     - 0.0000
     - 0.0000
     - 0.0464
     - 0.9
     - 0.0511
     - 0.0012
     - 0.0000
     - 0.0523
   * - reset synchronizers
     - 0.0169
     - 0.0000
     - 0.0000
     - 0.0169
     - 0.3
     - 0.0187
     - 0.0051
     - 0.0000
     - 0.0238
   * - u_corr_l5
     - 0.0104
     - 0.0021
     - 0.0001
     - 0.0125
     - 0.2
     - 0.3762
     - 1.4057
     - 0.0001
     - 1.7820
   * - u_corr_l1
     - 0.0048
     - 0.0026
     - 0.0001
     - 0.0074
     - 0.1
     - 7.2511
     - 15.2669
     - 0.0001
     - 22.5181
   * - u_snapshot
     - 0.0056
     - 0.0000
     - 0.0000
     - 0.0056
     - 0.1
     - 0.0104
     - 0.0069
     - 0.0000
     - 0.0173
   * - scan lockups
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - others
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - total
     - 3.3477
     - 2.9263
     - 0.0002
     - 6.2742
     - 115.7
     - 12.6042
     - 23.5600
     - 0.0002
     - 36.1643

The clock tree's share of each unit below is its power divided over the registers, macro clock pins and
clock gates under each tree cell, in equal parts for each. A gate counts once, however many registers
it clocks.

.. list-table:: Clock tree by the units it serves
   :header-rows: 1

   * - Unit
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Allowance %
     - Load internal
     - Load switching
     - Load leakage
     - Load total
   * - u_sched
     - 0.9374
     - 1.0462
     - 0.0000
     - 1.9836
     - 36.6
     - 0.7674
     - 0.8335
     - 0.0000
     - 1.6009
   * - u_regs
     - 0.4156
     - 0.5951
     - 0.0000
     - 1.0108
     - 18.6
     - 0.4156
     - 0.5952
     - 0.0000
     - 1.0108
   * - u_combine
     - 0.4442
     - 0.3546
     - 0.0000
     - 0.7988
     - 14.7
     - 0.4442
     - 0.3546
     - 0.0000
     - 0.7988
   * - u_capture
     - 0.0971
     - 0.3806
     - 0.0000
     - 0.4777
     - 8.8
     - 0.0971
     - 0.3806
     - 0.0000
     - 0.4777
   * - u_corr_l5
     - 0.1097
     - 0.1394
     - 0.0000
     - 0.2490
     - 4.6
     - 0.1097
     - 0.1394
     - 0.0000
     - 0.2490
   * - u_snapshot
     - 0.1374
     - 0.1071
     - 0.0000
     - 0.2445
     - 4.5
     - 0.1391
     - 0.1080
     - 0.0000
     - 0.2471
   * - top crossings
     - 0.0597
     - 0.1147
     - 0.0000
     - 0.1744
     - 3.2
     - 0.0597
     - 0.1147
     - 0.0000
     - 0.1744
   * - u_corr_l1
     - 0.0663
     - 0.0612
     - 0.0000
     - 0.1274
     - 2.3
     - 1.6496
     - 3.0798
     - 0.0000
     - 4.7294
   * - dummy loads
     - 0.1074
     - 0.0000
     - 0.0000
     - 0.1074
     - 2.0
     - 0.3237
     - 0.0000
     - 0.0000
     - 0.3237
   * - reset synchronizers
     - 0.0216
     - 0.0690
     - 0.0000
     - 0.0906
     - 1.7
     - 0.0216
     - 0.0690
     - 0.0000
     - 0.0906
   * - scan lockups
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000

.. list-table:: Clock tree by kind of cell
   :header-rows: 1

   * - Cells
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Allowance %
     - Load internal
     - Load switching
     - Load leakage
     - Load total
   * - clk_core delay buffers
     - 1.4183
     - 0.7073
     - 0.0000
     - 2.1255
     - 39.2
     - 1.6316
     - 0.9059
     - 0.0000
     - 2.5375
   * - clk_core tree buffers
     - 0.5432
     - 1.2386
     - 0.0000
     - 1.7819
     - 32.8
     - 1.7449
     - 3.8469
     - 0.0000
     - 5.5919
   * - clk_smp tree buffers
     - 0.0869
     - 0.3779
     - 0.0000
     - 0.4648
     - 8.6
     - 0.0869
     - 0.3779
     - 0.0000
     - 0.4648
   * - clk_ahb tree buffers
     - 0.1073
     - 0.2000
     - 0.0000
     - 0.3073
     - 5.7
     - 0.1073
     - 0.2000
     - 0.0000
     - 0.3073
   * - clk_core port buffers
     - 0.0146
     - 0.1971
     - 0.0000
     - 0.2117
     - 3.9
     - 0.0146
     - 0.1971
     - 0.0000
     - 0.2117
   * - clk_ahb delay buffers
     - 0.0871
     - 0.0506
     - 0.0000
     - 0.1378
     - 2.5
     - 0.0871
     - 0.0506
     - 0.0000
     - 0.1378
   * - clk_core dummy loads
     - 0.0764
     - 0.0000
     - 0.0000
     - 0.0764
     - 1.4
     - 0.2926
     - 0.0000
     - 0.0000
     - 0.2926
   * - clk_smp port buffers
     - 0.0076
     - 0.0374
     - 0.0000
     - 0.0450
     - 0.8
     - 0.0076
     - 0.0374
     - 0.0000
     - 0.0450
   * - clk_smp delay buffers
     - 0.0145
     - 0.0280
     - 0.0000
     - 0.0425
     - 0.8
     - 0.0145
     - 0.0280
     - 0.0000
     - 0.0425
   * - clk_ahb port buffers
     - 0.0093
     - 0.0310
     - 0.0000
     - 0.0403
     - 0.7
     - 0.0093
     - 0.0310
     - 0.0000
     - 0.0403
   * - clk_ahb dummy loads
     - 0.0241
     - 0.0000
     - 0.0000
     - 0.0241
     - 0.4
     - 0.0241
     - 0.0000
     - 0.0000
     - 0.0241
   * - clk_smp dummy loads
     - 0.0069
     - 0.0000
     - 0.0000
     - 0.0069
     - 0.1
     - 0.0069
     - 0.0000
     - 0.0000
     - 0.0069

The gates that draw most at idle, each with the tree cells, further gates and registers below it, are
named by their first register. A gate that is closed at idle draws only its own clock pin.

.. list-table:: Clock gates by idle power below them
   :header-rows: 1

   * - Gate
     - First register
     - Registers
     - Idle total
     - Load total
   * - ``_63391_``
     - ``u_sched.req_bins_last[0]_reg``
     - 70
     - 0.6274
     - 0.0024
   * - ``_63374_``
     - ``u_sched.result_status[0]_reg``
     - 4
     - 0.0786
     - 0.0023
   * - ``_63354_``
     - ``u_capture.l5_count[0]_reg``
     - 15
     - 0.0203
     - 0.0203
   * - ``u_corr_l1.u_clock_gate.u_cell``
     - ``u_corr_l1.busy_q_reg``
     - 1325
     - 0.0028
     - 13.4611
   * - ``u_corr_l5.u_clock_gate.u_cell``
     - ``u_corr_l5.busy_q_reg``
     - 1221
     - 0.0027
     - 0.0030
   * - ``_63322_``
     - ``u_regs.u_res_fifo.entry[0][0]_reg``
     - 129
     - 0.0024
     - 0.0023
   * - ``_63320_``
     - ``u_regs.u_res_fifo.entry[2][0]_reg``
     - 129
     - 0.0023
     - 0.0023
   * - ``_63321_``
     - ``u_regs.u_res_fifo.entry[1][0]_reg``
     - 129
     - 0.0023
     - 0.0023

SRAM models
-----------

The SRAM macros have a typical Liberty only. Its pin capacitances and output slews enter the power of the
cells next to the macros: the clock buffers of leaf nets that carry a macro clock pin, the drivers of
address, data and enable pins, and the cells fed by the read data. Those cells give 0.1716 mW at idle
and 2.6281 mW at full load, and only these figures of the breakdown rest on that model. So does every
macro figure of the idle power check, which this breakdown leaves out.

Leakage of the standard cells at tt and 25 C is 0.171 uW in all, below the resolution of the tables.
