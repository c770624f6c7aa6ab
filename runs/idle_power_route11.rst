Idle power breakdown of route11
===============================

This record is written by scripts/power_breakdown.tcl from the files of the idle power check of route11:
its netlist testbench's activity over the idle window and over the six-bin search (full load), the final
database and its typical extraction, with the typical Liberty of the cells and the SRAM macros, as the
check reads them. Every standard cell's internal, switching and leakage power comes from the timer
(``instance_power``). Macro power is left out, as in the check. Figures are in mW, and the allowance is
15% of the full load, 3.55 mW. The script is run from the project root with
``openroad -exit``, given the check's folder (POWER_WORK), the database (POWER_ODB), its extraction
(POWER_SPEF), a folder for the cell lists (POWER_OUT), this file (POWER_RECORD) and the run (POWER_RUN_NAME).

.. code-block:: text

   idle      3.6433 mW over cells, 3.6432 mW in the check
   full load 23.6443 mW over cells, 23.6440 mW in the check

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
     - 0.9712
     - 1.0145
     - 0.0000
     - 1.9857
     - 56.0
     - 2.8607
     - 3.3208
     - 0.0000
     - 6.1815
   * - clk_core sequential
     - 0.6019
     - 0.0005
     - 0.0000
     - 0.6024
     - 17.0
     - 4.8109
     - 1.4220
     - 0.0000
     - 6.2329
   * - clk_ahb clock tree and gates
     - 0.2275
     - 0.3077
     - 0.0000
     - 0.5351
     - 15.1
     - 0.2275
     - 0.3077
     - 0.0000
     - 0.5351
   * - clk_smp clock tree and gates
     - 0.1525
     - 0.1870
     - 0.0000
     - 0.3396
     - 9.6
     - 0.1525
     - 0.1870
     - 0.0000
     - 0.3396
   * - clk_ahb sequential
     - 0.1013
     - 0.0000
     - 0.0000
     - 0.1013
     - 2.9
     - 0.1013
     - 0.0000
     - 0.0000
     - 0.1013
   * - clk_smp combinational
     - 0.0138
     - 0.0244
     - 0.0000
     - 0.0381
     - 1.1
     - 0.0140
     - 0.0250
     - 0.0000
     - 0.0390
   * - clk_smp sequential
     - 0.0326
     - 0.0052
     - 0.0000
     - 0.0378
     - 1.1
     - 0.0326
     - 0.0052
     - 0.0000
     - 0.0378
   * - clk_core combinational
     - 0.0005
     - 0.0027
     - 0.0001
     - 0.0032
     - 0.1
     - 2.4122
     - 7.7646
     - 0.0001
     - 10.1769
   * - clk_ahb combinational
     - 0.0000
     - 0.0001
     - 0.0000
     - 0.0002
     - 0.0
     - 0.0000
     - 0.0001
     - 0.0000
     - 0.0001
   * - no clock combinational
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0
     - 0.0001
     - 0.0001
     - 0.0000
     - 0.0002
   * - total
     - 2.1011
     - 1.5420
     - 0.0002
     - 3.6433
     - 102.7
     - 10.6118
     - 13.0324
     - 0.0002
     - 23.6443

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
     - 1.2467
     - 1.5034
     - 0.0000
     - 2.7502
     - 77.5
     - 3.0915
     - 3.7988
     - 0.0000
     - 6.8903
   * - u_sched
     - 0.4598
     - 0.0031
     - 0.0000
     - 0.4629
     - 13.1
     - 0.1780
     - 0.0028
     - 0.0000
     - 0.1808
   * - u_regs
     - 0.1918
     - 0.0030
     - 0.0000
     - 0.1948
     - 5.5
     - 0.1875
     - 0.0005
     - 0.0000
     - 0.1880
   * - u_combine
     - 0.0844
     - 0.0001
     - 0.0000
     - 0.0846
     - 2.4
     - 0.0861
     - 0.0053
     - 0.0000
     - 0.0913
   * - u_capture
     - 0.0408
     - 0.0295
     - 0.0000
     - 0.0703
     - 2.0
     - 0.0408
     - 0.0295
     - 0.0000
     - 0.0703
   * - top crossings
     - 0.0462
     - 0.0000
     - 0.0000
     - 0.0462
     - 1.3
     - 0.0462
     - 0.0000
     - 0.0000
     - 0.0462
   * - reset synchronizers
     - 0.0165
     - 0.0000
     - 0.0000
     - 0.0165
     - 0.5
     - 0.0165
     - 0.0000
     - 0.0000
     - 0.0165
   * - u_corr_l5
     - 0.0047
     - 0.0014
     - 0.0001
     - 0.0061
     - 0.2
     - 0.0087
     - 0.0143
     - 0.0001
     - 0.0231
   * - u_snapshot
     - 0.0055
     - 0.0000
     - 0.0000
     - 0.0056
     - 0.2
     - 0.0085
     - 0.0030
     - 0.0000
     - 0.0115
   * - u_corr_l1
     - 0.0024
     - 0.0014
     - 0.0001
     - 0.0039
     - 0.1
     - 6.9457
     - 9.1782
     - 0.0001
     - 16.1240
   * - others
     - 0.0023
     - 0.0000
     - 0.0000
     - 0.0023
     - 0.1
     - 0.0023
     - 0.0001
     - 0.0000
     - 0.0025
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
   * - total
     - 2.1011
     - 1.5420
     - 0.0002
     - 3.6433
     - 102.7
     - 10.6118
     - 13.0324
     - 0.0002
     - 23.6443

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
     - 0.4932
     - 0.5429
     - 0.0000
     - 1.0361
     - 29.2
     - 0.3156
     - 0.3910
     - 0.0000
     - 0.7066
   * - u_regs
     - 0.2998
     - 0.3659
     - 0.0000
     - 0.6658
     - 18.8
     - 0.2999
     - 0.3659
     - 0.0000
     - 0.6658
   * - u_combine
     - 0.1372
     - 0.1559
     - 0.0000
     - 0.2931
     - 8.3
     - 0.1372
     - 0.1559
     - 0.0000
     - 0.2931
   * - others
     - 0.0856
     - 0.1709
     - 0.0000
     - 0.2565
     - 7.2
     - 0.1154
     - 0.3096
     - 0.0000
     - 0.4250
   * - u_capture
     - 0.0874
     - 0.0892
     - 0.0000
     - 0.1766
     - 5.0
     - 0.0874
     - 0.0892
     - 0.0000
     - 0.1766
   * - top crossings
     - 0.0674
     - 0.0931
     - 0.0000
     - 0.1605
     - 4.5
     - 0.0674
     - 0.0931
     - 0.0000
     - 0.1605
   * - u_snapshot
     - 0.0357
     - 0.0377
     - 0.0000
     - 0.0734
     - 2.1
     - 0.0373
     - 0.0382
     - 0.0000
     - 0.0755
   * - reset synchronizers
     - 0.0346
     - 0.0386
     - 0.0000
     - 0.0732
     - 2.1
     - 0.0346
     - 0.0386
     - 0.0000
     - 0.0732
   * - u_corr_l5
     - 0.0057
     - 0.0089
     - 0.0000
     - 0.0145
     - 0.4
     - 0.0057
     - 0.0089
     - 0.0000
     - 0.0145
   * - u_corr_l1
     - 0.0002
     - 0.0003
     - 0.0000
     - 0.0006
     - 0.0
     - 1.9911
     - 2.3084
     - 0.0000
     - 4.2995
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
   * - clk_core tree buffers
     - 0.8641
     - 0.9732
     - 0.0000
     - 1.8373
     - 51.8
     - 2.7089
     - 3.2685
     - 0.0000
     - 5.9774
   * - clk_ahb tree buffers
     - 0.2102
     - 0.2986
     - 0.0000
     - 0.5088
     - 14.3
     - 0.2102
     - 0.2986
     - 0.0000
     - 0.5088
   * - clk_smp tree buffers
     - 0.1407
     - 0.1763
     - 0.0000
     - 0.3171
     - 8.9
     - 0.1407
     - 0.1763
     - 0.0000
     - 0.3171
   * - clk_core port buffers
     - 0.0153
     - 0.0359
     - 0.0000
     - 0.0512
     - 1.4
     - 0.0153
     - 0.0359
     - 0.0000
     - 0.0512
   * - clk_ahb port buffers
     - 0.0090
     - 0.0090
     - 0.0000
     - 0.0180
     - 0.5
     - 0.0090
     - 0.0090
     - 0.0000
     - 0.0180
   * - clk_smp port buffers
     - 0.0075
     - 0.0103
     - 0.0000
     - 0.0178
     - 0.5
     - 0.0075
     - 0.0103
     - 0.0000
     - 0.0178

The gates that draw most at idle, each with the tree cells, further gates and registers below it, are
named by their first register. A gate that is closed at idle draws only its own clock pin.

.. list-table:: Clock gates by idle power below them
   :header-rows: 1

   * - Gate
     - First register
     - Registers
     - Idle total
     - Load total
   * - ``_63246_``
     - ``u_sched.req_bins_last[0]_reg``
     - 70
     - 0.5710
     - 0.0024
   * - ``_63229_``
     - ``u_sched.result_status[0]_reg``
     - 4
     - 0.0767
     - 0.0023
   * - ``_63206_``
     - ``u_capture.l5_count[0]_reg``
     - 15
     - 0.0193
     - 0.0193
   * - ``u_corr_l1.u_clock_gate.u_cell``
     - ``ANTENNA_1850``
     - 1349
     - 0.0025
     - 10.4429
   * - ``u_corr_l5.u_clock_gate.u_cell``
     - ``ANTENNA_1884``
     - 1251
     - 0.0024
     - 0.0027
   * - ``u_regs.u_res_fifo.u_entry_gate.u_cell``
     - ``ANTENNA_4195``
     - 517
     - 0.0023
     - 0.0023
   * - ``_63254_``
     - ``u_combine.front_l1_lag[0]_reg``
     - 50
     - 0.0023
     - 0.0023
   * - ``_63202_``
     - ``u_snapshot.read_data_q[0]_reg``
     - 8
     - 0.0023
     - 0.0080

SRAM models
-----------

The SRAM macros have a typical Liberty only. Its pin capacitances and output slews enter the power of the
cells next to the macros: the clock buffers of leaf nets that carry a macro clock pin, the drivers of
address, data and enable pins, and the cells fed by the read data. Those cells give 0.0149 mW at idle
and 1.5246 mW at full load, and only these figures of the breakdown rest on that model. So does every
macro figure of the idle power check, which this breakdown leaves out.

Leakage of the standard cells at tt and 25 C is 0.164 uW in all, below the resolution of the tables.
