Utilization of the old outline, counted with the macros
=======================================================

The starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and
the nine SRAM macros, over the core area of the floorplan database. This is the figure that
``initialize_floorplan -utilization`` and the placement check of sign-off use. The macro keep-outs no longer
enter it. Before, the standard-cell area alone was set over the core less the macros and their 30 um
keep-outs, which gave 45.7% for route5's outline. Counted the new way, that outline is far too small.

``make utilization`` ran with the floorplan check and utilization script of commit b2431f9 on route5's
databases (core 2,241.12 by 1,602.08 um), linked into a build folder of its own:

.. code-block:: text

   FAIL utilization 74.1 % against 46 %
   die 2261.36 x 1623.84 um, 3672087 um2
   core 2241.12 x 1602.08 um, 3590454 um2
   standard-cell area 275732 um2 in 36881 instances of <build>/2_floorplan.odb, scan flops included, taps left out
   macros 2385755 um2 in 9 instances, keep-outs not counted
   utilization 74.1 % of the core, cells and macros, target 46 %
   UTILIZATION FAIL: utilization 74.1 % against 46 %

The check fails by 28 points. The macros alone take 66.4% of this core, so no placement change can bring it
near 46%, and the outline must grow to about 5.79 mm2 of core. A floorplan database of the new outline (core
2,846.02 by 2,031.84 um), built from route5's netlist by the floorplan stage as it stood before that stage was
committed, gives 46.0% with the same script and passes:

.. code-block:: text

   core 2846.02 x 2031.84 um, 5782657 um2
   utilization 46.0 % of the core, cells and macros, target 46 %
   UTILIZATION PASS: 46.0 %

.. list-table::
   :header-rows: 1

   * - Count
     - Area over the core
     - Old outline
     - New outline
   * - before (cells over the core less the macros and 30 um keep-outs)
     - 275,732 of 603,708 um2
     - 45.7%
     - not run
   * - now (cells and macros over the core)
     - 2,661,487 of 3,590,454 um2
     - 74.1% (fail)
     - 46.0% (pass)

The bad-target case of the script self-test (target 60%) still fails on route5's databases with
``UTILIZATION FAIL: utilization 74.1 % against 60 %``, and with 46.0% against 60% on the new outline. Only
that part of ``make scripts-selftest`` was run, by hand with the self-test's own pattern.

Scan chains after the clock tree
--------------------------------

Hold repair at the tree stage puts delay cells and buffers in front of the scan inputs. On route5's tree
database (``7_cts.odb``) 697 ``dlygate4sd3_1`` delay cells and 804 buffers stand in front of scan inputs, up
to four in a row. The floorplan check traces through them, because the flow's common script has read the
cell library and the tracer tells buffers from inverters by their Liberty function:

.. code-block:: text

   FAIL utilization 74.1 % against 46 %

No chain failure is reported, so all 8 chains reach their scan outputs, and the only failure is the
utilization of the old outline. Without the cell library, the tracer of commit ca2c487 takes every buffer for
the end of its chain, and chain 1 of the tree database ends after 0 flops with no message about the cause.
Since commit 67a750a, a chain cell with one input and one output and no Liberty cell stops the session with
its name.

``make check_floorplan_tree_test`` (commit 67a750a) runs the check on the tree database, where no chain may
fail, and then ties low the input of the first delay cell in chain 1. It ran on route5's tree database with
``-o <build>/7_cts.odb``, so that make kept the linked database:

.. code-block:: text

   input of the delay cell hold3138 (sky130_fd_sc_hd__dlygate4sd3_1) in chain 1 tied low
   FAIL utilization 74.1 % against 46 %
   FAIL chain 1 from scan_in[1] ends at no scan output after 22 flops
   FAIL 7 scan chains reach their scan output, against 8
   FAIL chain lengths from 22 to 564 flops, more than one flop apart

The three bad inputs of ``make check_floorplan_test`` on route5's placed database still fail as expected
(missing 10 um halos, chain 3 ending after 199 flops, and the inverter in chain 6), and ``make scan_shift`` on
route5's final database passes with 8 chains of 563 and 564 flops. CI builds no tree, so it never runs the
tree test. The test was not run on a tree database of the new outline, since none has been built yet.
