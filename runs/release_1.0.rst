Release 1.0: ``make signoff`` on both levels
===========================================

Release 1.0 is commit 18cc9e9. Its run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a
clean clone of that commit (``git clone`` of the main checkout, no local change), from 12:16:40 to
13:24:53 UTC on 2026-12-26, on this machine. The clone's ``build`` was the build folder kept between sessions
(a link made by hand), so every stage whose inputs had the same content as when it was built was taken as
built: the stage keys (flow/stage_key.sh) hash each stage's input files, and none of them changed, so no
stage of either level ran again. The run rebuilt the ECO's banned-cell list and corrected extraction rules
(their rules go by file dates, and the clone's scripts were newer; their content came out unchanged, as the
ECO's stage keys show), counted the banned instances, checked the hand-off views of both levels against
their keys (all current: both had been written at this commit's hand-off rules before the run), ran
``signoff run`` on both levels with ``--record``, and ran every own script on both levels' final files.
``make signoff`` exited with status 2, since neither level gives SIGNOFF PASS and the own clock-tree script
fails on both. It did not run synthesis, placement, routing or the ECO's stages: those databases were built stage by
stage at the commits named in runs/route10.rst and runs/route10_eco.rst, and ``make signoff`` from an empty
build folder, which would rebuild them (about seven hours at 12 threads), was not run.

A first start of the run, in an environment cleared with ``env -i``, stopped within a second: without
``FLOW_HOME`` the synthesis settings read differently, so the synthesis stage's key was written anew and
Yosys started and stopped, writing over the synthesis log in the build folder (the netlist
``1_synth.v`` was not written). The key was written again in the full environment (same content as
before), the netlist's date set after it, and ``make gds`` then found nothing to build. The run above is the
second start.

yamba_acq (route10)
-------------------

``signoff run signoff/yamba_acq.toml -j 14 --record``: **SIGNOFF OPEN**, 26 checks passing, open antenna,
clocks and electrical (each with its row in signoff/pending); frozen, rebuilt, levels, faults and record
not applicable. The figures equal those of route10's recorded run (runs/route10.rst): setup +0.011 ns and
hold +0.100 ns at ss, 519 antenna nets, clk_core's port-register skew 1.192 ns at ss, 5,626 pins over the
slew limit at ss.

Own scripts (``make own-checks`` on the final files and the hand-off SPEF): four-state pass (RTL, synthesized
and final netlists), scan shift pass (eight chains of 563 and 564 flops), idle power pass (11.7%: 4.166 of
35.739 mW in standard cells, on the typical SPEF from the kit's nominal rules), utilization pass (46.0%),
clock tree fail (clk_core insertion 6.512 ns and skew 3.031 ns at ss on the SPEF from the kit's maximum
rules, against 3.5 and 0.6 ns).

yamba_acq_eco (route10-eco)
---------------------------

``signoff run signoff/yamba_acq_eco.toml -j 14 --record``: **SIGNOFF OPEN**, 27 checks passing, frozen
among them (outline, pins, macros, clock gates and logic kept against route10's final database), with
routing, DRC, LVS and slack passing (setup +0.070 ns and hold +0.103 ns at ss, the corrected deck's maximum
and minimum rules); open antenna (871 nets), clocks (clk_core's port-register skew 1.115 ns at ss and
0.595 ns at tt, one clock pin at 188.0 ps at tt) and electrical (11,410 pins over the slew limit and 160
over capacitance at ss), each with its row in signoff/pending; rebuilt, levels, faults and record not
applicable. The banned-instance count passed: no banned cell among the 459,390 instances.

Own scripts (``make eco-own-checks`` on the ECO's final files and its hand-off SPEF from the corrected
rules): four-state pass, scan shift pass (eight chains of 563 and 564 flops), idle power pass (10.8%: 4.386 of 40.708 mW in standard cells),
utilization pass (46.0%, the block's netlist), clock tree fail (clk_core insertion 7.213 ns and skew 3.472 ns at ss).

runs/release_1.0_signoff.txt holds both sign-offs' check lines and failing items; runs/signoff.csv holds
the recorded figures.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` (prerequisites of ``make signoff``) found the views of both levels
current: GDS, LEF abstract, netlist, SDC, and SPEF and Liberty at ss, tt and ff, each level's in the folder
``handoff`` of its build folder (doc/integration.rst, section Hand-off views). The SPEF of each corner is
extracted with the rules that sign-off takes there (the kit's maximum, nominal and minimum rules; for the
ECO, their corrected copies), and each Liberty model is written in a session of its own corner. The views
were written at 11:10 (block) and 11:51 (ECO) UTC from the files of commit 18cc9e9, before it was
committed.

Rebuild from an empty build folder, in part
-------------------------------------------

After the release run, a second clean clone (of commit ee7bb77, whose flow files equal release 1.0's) with
an empty build folder of its own ran the block's stages in order, at the pinned 12 threads, to see whether
``make`` rebuilds the kept databases from the committed files alone:

- ``make build/yamba_acq/1_synth.v``: 30 s; the netlist is byte for byte the kept one (36,821 cells by the
  flow's count), and the stage key equal. Its log took the place of the synthesis log that the first start
  of the release run had overwritten in the kept build folder.
- ``make build/yamba_acq/6_legal.odb`` (floorplan, power grid, placement, repair, legalization): under three
  minutes; the legalized DEF equals the kept one line for line (``DATE`` aside), and every stage key is
  equal.
- ``make build/yamba_acq/8_groute.odb`` (clock tree, hold, global route with its repair and antenna
  rounds): 34 minutes; each stage's log equals the kept one but for run times, the keys are equal, and the
  global route ends at setup -1.013 ns and hold -0.819 ns as before.
- ``make gds`` then went on: the detailed route (``9_droute``, 42 minutes) repeated the kept route's 23
  iterations to the violation (80,439 to 0), and the shift session of the repair stage (``9_shift``) ended
  at hold +0.101 ns as before; both logs equal the kept ones but for run times. The stage keys are equal but
  for the detailed route's, whose input ``8_groute.odb`` differs from the kept one in its bytes although its
  log does not; ``9_droute.odb`` itself hashes equal to the kept one, so the key of ``9_shift`` is equal
  again. The function session of the repair stage was still running when this record was written.

The rest (the repair stage's function session, the timing ECO stage, the antenna session, the final
session, the ECO level and both sign-offs) was not rebuilt from empty in this session.
