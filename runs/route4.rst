route4: route3's floorplan with the new taps, chain ends and gate moves, stopped in the global route stage
=========================================================================================================

The flow of commit e3f46e8 is route3's floorplan (channel weights 1.5, 3, 3 and 2, 30 um keep-outs, no
fences) with a tap in each short row piece, chains that end on a reset flop with a known input cone, the
sample pins within the middle row's band, and the synthesis leaf gates moved to their registers with
``sdlclkp_4``. The core and die are route3's.

.. code-block:: text

   [INFO FLW-0007] added 882 taps in short row pieces
   [INFO FLW-0003] stitched 4507 scan flops into 8 chains with 2 lockup latches
   [INFO FLW-0002] 5_repair worst slack: clk_core 0.484, clk_smp 10.511, clk_ahb 3.804; tns 0.000
   max displacement          510.3 u
   [INFO FLW-0002] 6_legal worst slack: clk_core -0.569, clk_smp 10.505, clk_ahb 3.808; tns -0.000
   [INFO RSZ-0032] Inserted 852 hold buffers.
   [INFO FLW-0002] 7_cts worst slack: clk_core -0.491, clk_smp 10.240, clk_ahb 3.151; tns -0.000

A trial global route of the legal placement (10 iterations) overflowed by 90,506, against 131,609 with the
fences of place4. The same trial at a placement density of 0.5 stopped in the router with
``GRT-0229 Vertical edge usage exceeds the maximum allowed``. The global route stage on the tree database
(15 iterations) ended at 99,713, nearly all of it on the vertical layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            351318        239332           68.12%             6 /  2 / 6870
   met2            280692        269016           95.84%             1 /  7 / 71782
   met3            229717        125420           54.60%             4 /  1 / 2594
   met4            152819         89820           58.78%             1 /  5 / 18467
   Total          1014546        723588           71.32%            12 / 15 / 99713
   [INFO GRT-0018] Total wirelength: 6237655 um

The repair on the global-route parasitics then inserted 500 buffers, and the legalization after it had not
ended after more than 25 minutes of one thread, so the run was stopped. The global route stage has no repair
from commit 61ebf7a on.

The own clock script on the tree database (``make clock_tree``, estimated wires):

.. code-block:: text

   clk_core func ss_100C_1v60: insertion 8.606 ns at u_sched.wait_count[8]_reg/CLK, earliest 4.395 ns at
     u_corr_l5.u_fft.u_spec_bank0.u_macro/clk0, skew 4.211 ns, 3948 sinks with 17 macro clock pins
   clk_core func ss_100C_1v60: largest clock slew 1.064 ns at clkbuf_0__30983_/A of 5570 tree pins

The largest clock slew fell from route3's 1.587 ns to 1.064 ns (the driver of that root buffer was not
looked at), but the tree's insertion and skew stay far over 3.5 and 0.6 ns. The SRAM clock pins, hung on the nearest leaf net after the
tree, arrive earliest.

signoff's logic checks ran on this tree database (``-D stage=7_cts``): size, structure, equiv, rtl and gatesim
(24 of 24 runs on the synthesized and the tree netlist) passed, and crossings failed twice. Chain 0 ended on
a clk_ahb flop that drives ``scan_out[0]``, which is timed against clk_core, and a synchronizer's first stage
fed a lockup latch where a chain changed domain. Commit 4b2d219 mends both in flow/scan.tcl (crossings and
structure then pass on its placement), so route4 went no further.
