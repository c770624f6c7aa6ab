route9a-eco: the late kit ECO routes the whole block again
=========================================================

The late kit ECO (``make eco``, flow/eco.tcl) on route9a's final database, the block's layout
(runs/route9.rst). The three earlier builds of the ECO on route9a, none of which reached a routed database,
are recorded in runs/route9.rst. Every build below ran at the pinned 12 threads on this machine.

Why the third build's router stalled
------------------------------------

The third build (flow of commit 76b5ca2) routed the 8,947 touched nets in an incremental global route round
the kept guides of every other net, and then routed the whole block in detail from those guides. Its first
iteration met 143,229 violations, 81,169 shorts on met1 and 32,631 on met2, against 80,439 (46,307 and
10,354) for the block's own detailed route from its global route (route8's ``9_droute``). Its guides held
less of met3 and met4 (12,630 and 4,984 guide boxes against 15,434 and 5,976), and its router had all but
stopped at 16,676 violations in its ninth iteration. The incremental route gives the touched nets no
congestion iterations of their own, and every other net keeps its old guides, so the touched nets, a fifth
of the block, went to the lower layers and over the used tracks.

Fourth build: a global route of the whole block
-----------------------------------------------

Flow of commit 925387a: the ECO takes every wire off, runs the pin access and a global route of the whole
block with the flow's congestion iterations (as the block's global route stage does), and routes the block
in detail from those guides; a repair on the routed wires follows in shift and in function mode
(flow/eco_repair.tcl), with the untouched nets' wires kept, as the block's repair stage does.

The start and the repair on the estimate are those of the third build: setup -0.758 ns and hold +0.046 ns
on the signed-off extraction, setup -1.055 ns (TNS -8.893 ns) and hold +0.012 ns on the same wires
extracted with the corrected deck; 1,004 delay buffers replaced by ``buf_1`` and 1,310 XOR and 364 XNOR
gates of drive 1 by drive 2 (hold then -1.494 ns); 598 diodes at the pins of the 523 nets over an antenna
rule; ``repair_design`` resized 236 cells, 1,050 hold buffers went in at 399 endpoints and 2 buffers for
setup at 22, to setup +0.022 ns and hold +0.050 ns on the estimate; 5,427 cells placed with every other
cell locked (2,504 added, 2,923 resized, 1,812 moved), 8,947 nets touched.

The global route of the whole block overflowed in one gcell, of capacity 0, at a write-face pin of the L5
bank 0 macro (``u_corr_l5.u_fft.bank0_write_re[12]``), as the block's own global route does at the same
macro edge. The detailed router went from 86,085 violations in its first iteration (the block's own route:
80,439) to 18,748 in its fourth, 1,399 in its tenth, 26 in its 23rd and 14 in its 30th, and then to 6 in its
58th:

    86085, 62886, 60194, 18748, 7416, 4712, 3352, 2421, 1803, 1399, 747, 614, 289, 246, 160, 140, 139,
    139, 95, 66, 49, 49, 26, 26, 26, 26, 26, 16, 16, 14, 14, 14, 14, 14, 14, 13, 13, 13, 13, 12, 12, 12,
    12, 12, 12, 11, 10, 10, 9, 9, 7, 7, 7, 7, 7, 7, 6, 6

From its 40th iteration on, some iterations ran one worker on one core for 11 to 30 minutes, and the
stubborn-tiles iteration 61 stood at 30% after 26 minutes, 190 minutes after the route started. It was
stopped, so this build left no database. The route now stops after 36 iterations (``eco_droute_iterations``
in flow/yamba_acq/eco.tcl, commit adef103), and the repair's route after 30; what violations remain go to
the sign-off's routing and DRC checks.

Fifth build: the route capped at 36 iterations
----------------------------------------------

The session ran the flow of commit 925387a with the route's limit at 36 iterations
(``ECO_DROUTE_ITERATIONS=36``, in a build folder of its own, at the pinned 12 threads), which is the flow of
commit adef103, where that limit is the committed ``eco_droute_iterations``; its database was taken into
the ECO build folder with the stage key of commit adef103. The router repeated the fourth build's curve exactly and ended
at 13 violations, 11 shorts and 2 spacing faults on met1 and met2 (``eco_drc.rpt``), all of them in one area
of about 40 by 25 um at x 762 to 802 um and y 1,323 to 1,347 um, between nets of synthesized logic and one
clock leaf net. The global route again overflowed only in the capacity-0 gcell at the L5 bank 0 macro. The
antenna check after the route reads 931 nets over a rule (1,086 pins), against 523 on route9a's final
database, since the diodes sit at the pins of the signed-off wires' violations and the whole block was
routed anew.
