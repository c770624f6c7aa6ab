place4: transform engines fenced to their channels (dropped)
===========================================================

The route3 global route overflowed where vertical wires cross the macro rows. A count on its placed database
(``4_place.odb``) of the signal nets whose pins lie on both sides of a macro row, and of those among them with
a pin on one of that row's macros, showed that the crossings came from the placement and not from the macros:

.. list-table::
   :header-rows: 1

   * - Macro row
     - Nets across
     - Of them with a pin on a macro of the row
   * - south
     - 542
     - 90
   * - middle
     - 648
     - 8
   * - north
     - 1,181
     - 96

The placer had spread each correlator over all four channels. The gaps and row ends give each row about 630
vertical tracks on met2 and met4 before the layer adjustments, so the north row needed nearly twice what it
has. Commits b5d8704 and 9041db8 held each transform engine in the channels that face its banks during global
placement, by OpenROAD regions and groups removed again after global placement. The cells of a unit were
found from register and wire names, and the unnamed cells took the unit of most of their neighbours.

Runs, each to global placement and the last two on to a global route trial of 10 iterations:

.. list-table::
   :header-rows: 1

   * - Fence
     - Result
   * - whole correlators, lower and upper half of the core
     - diverged, ``GPL-0305``
   * - whole correlators, channel rectangles only
     - diverged, ``GPL-0305``
   * - transform engines, channel rectangles only
     - converged, but 21,527 cells lay over macros or their keep-outs: the placer counts no macro inside a
       fence as blocking it unless the macro is a member
   * - transform engines, macro rows as members
     - 256, 403 and 1,031 nets across the south, middle and north rows; the L5 engine split between its
       channel and the north strip
   * - as above, L5 engine in its channel only, channel weights 1.5, 3, 3.9, 1.4
     - 191, 437 and 513 nets across; legalization moved 3,720 cells more than 50 um (up to 467 um) and
       clk_core fell from +0.040 ns after repair to -32.386 ns; after the tree and repair -30.383 ns
       (tree database of commit 9041db8)

.. code-block:: text

   [INFO FLW-0002] 5_repair worst slack: clk_core 0.040, clk_smp 10.607, clk_ahb 2.212; tns 0.000
   max displacement          467.1 u
   [INFO FLW-0002] 6_legal worst slack: clk_core -32.386, clk_smp 10.594, clk_ahb 2.201; tns -0.000
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            351525        270204           76.87%            23 /  2 / 40012
   met2            280608        247964           88.37%             2 / 18 / 57920
   met3            229697        146222           63.66%            16 /  2 / 12777
   met4            152749         93601           61.28%             1 / 11 / 20900

The trial route of the last placement overflowed by 131,609, more than route3's trials (96,403 and 105,036).
Fewer nets crossed the rows, but the engines filled the two channels to the legalizer's limit, and the
overflow map showed the router crossing the middle and south macros to get out of the packed L1 channel. The
channels are too thin to hold an engine each at the placer's density, and the fences were taken out of the
flow again. The other changes of those commits stay: a tap in every short row piece between two keep-outs,
scan chains that end on a reset flop whose input holds reset state (the four-state run then passed on the
placed netlist), leaf clock gates moved to their registers, and the sample pins within the middle row's band.

The SRAM LEFs were read again for this record. They obstruct met1 and met2 over the whole macro and about 97%
of met3 and met4 (pin access holes only), so no signal can cross a macro.
