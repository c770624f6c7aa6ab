eco_scripts: self-tests of the late kit update scripts
======================================================

The late kit update bans delay buffers and the drive-1 exclusive-or and exclusive-nor gates, and its
corrected extraction deck raises the wire capacitance of met1 to met4 by 10%. Three scripts derive and
check this from the installed kit, and ``make eco-selftest`` shows each of them failing on a bad input
and passing on the kit. The runs below used the flow of the commit that adds ``mk/eco.mk``, with
``ECO_DIR=build/eco/route5`` and the first full layout (route5) as the bad database.

Banned cells
------------

``scripts/banned_cells.py`` reads all 18 Liberty files of sky130_fd_sc_hd and the platform's merged LEF.
A buffer (one input, one output of the same truth table, no level shifter or isolation cell) is a delay
buffer when its family name holds ``dly``, when its footprint is the kit's delay footprint, or when its
intrinsic delay is over 1.8 times that of a buffer that drives at least as much from no more than 1.1
times its input capacitance. The threshold lies between the permitted buffers and the delay cells:

.. code-block:: text

   buffer clkbuf_16                    permitted (intrinsic 0.072 ns at ff_100C_1v95, 1.42 times buf_8)
   buffer clkdlybuf4s15_1              delay buffer by name and timing (intrinsic 0.837 ns at ss_n40C_1v28, 2.43 times clkbuf_2)
   buffer dlymetal6s2s_1               delay buffer by name and footprint (intrinsic 0.494 ns at ss_n40C_1v28, 1.17 times buf_2)

An exclusive-or or exclusive-nor gate is found by the truth table of its single output over all of its
inputs, and its drive by the number that ends its name.

======================  ===========================================================  ================
Class                   Cells                                                        Replacement
======================  ===========================================================  ================
delay buffer            clkdlybuf4s15, 4s18, 4s25 and 4s50 (drives 1 and 2),         permitted
                        dlygate4sd1_1, sd2_1, sd3_1, dlymetal6s2s_1, 6s4s_1, 6s6s_1  buffers
exclusive-or, drive 1   xor2_1, xor3_1                                               xor2_2, xor3_2
exclusive-nor, drive 1  xnor2_1, xnor3_1                                             xnor2_2, xnor3_2
======================  ===========================================================  ================

Corrected deck
--------------

``scripts/extraction_rules.py`` maps the rules' layers to the technology LEF's routing layers by count
and by table width (Metal 2 to Metal 5 are met1 to met4), raises the coupling and fringe entries of those
layers' capacitance tables by exactly 1.10 in decimal, and leaves the resistance tables and every other
line alone. Each copy is then compared with its original line by line.

.. code-block:: text

   build/eco/route5/kit/rcx_patterns.rules: 1316 capacitance entries of met1-met4 raised to 1.10 times, 988 other lines unchanged
   build/eco/route5/kit/rules.openrcx.sky130A.max.calibre: 1316 capacitance entries of met1-met4 raised to 1.10 times, 988 other lines unchanged
   build/eco/route5/kit/setRC.tcl: 4 capacitance entries of met1-met4 raised to 1.10 times, 15 other lines unchanged

=====  ==========================  ==========================
Layer  set_layer_rc, platform      corrected copy
=====  ==========================  ==========================
met1   1.72375E-04 pF/um           0.0001896125 pF/um
met2   1.36233E-04 pF/um           0.0001498563 pF/um
met3   2.14962E-04 pF/um           0.0002364582 pF/um
met4   1.48128E-04 pF/um           0.0001629408 pF/um
=====  ==========================  ==========================

Self-tests
----------

.. code-block:: text

   pass banned_cells fails: BANNED CELLS FAIL: no delay buffer found in 1 Liberty files
   pass extraction_rules fails: EXTRACTION RULES FAIL: ... line 1546 (Metal 6 OVER), met5:
     '1.6 7.70727e-05 1.280519e-05 9.17806e-06', from '1.6 7.70727e-05 1.28051e-05 9.17806e-06'; it must be unchanged
   pass banned_count fails: BANNED COUNT FAIL: 2547 banned instances in build/scan2/7_cts.odb
   pass banned_cells on the kit: BANNED CELLS PASS: 14 delay buffers and 4 exclusive-or and exclusive-nor gates of drive 1
   pass extraction_rules on the kit: EXTRACTION RULES PASS: 5 corrected files in build/eco/route5/kit

The bad inputs are ``tests/cases/scripts/eco_no_delay.lib``, a small library of plain buffers and
exclusive-or gates, ``tests/cases/scripts/eco_rules_met5.sed``, which changes a met5 entry of the
corrected copy, and route5's tree database. ``scripts/banned_count.tcl`` finds the same instances in
route5's final database:

======  =========  ========================================
Class   route5     cells
======  =========  ========================================
delay   839        dlygate4sd3_1 838, dlymetal6s4s_1 1
xor     1,367      xor2_1
xnor    341        xnor2_1
======  =========  ========================================

On the database that the ECO stage wrote from route5's (``make eco ECO_DIR=build/eco/route5
ECO_START=build/scan2/6_final.odb``), the count passes:

.. code-block:: text

   BANNED COUNT PASS: no banned instance among 94299 in build/eco/route5/6_final.odb

The timing rule of the banned list was checked only against this kit's buffers, and the corrected deck
only by the comparison with its original and by OpenRCX reading it in the ECO stage.
