route14: the ECO level's capacitance and clk_ahb port registers; release 1.1
==========================================================================

route14 changes only the late kit update's timing stage (flow/eco_timing.tcl) and the ECO level's frozen
exceptions; the block's flow is route13's. A trial ECO on route13's block database (route14a) and then one
``make signoff`` from an empty build folder (route14, the release 1.1 run) were run, at the pinned 12 threads.
Stage figures come from the stage logs, sign-off figures from ``signoff run`` on the final files.

Causes found on route13-eco
---------------------------

- Electrical, the L1 surface SRAM's ``dout1[0]`` (54.51 fF at ss against 27.56): in route13's final
  database the net runs 43 um from the macro's top edge to ``read_data_q[0]_reg`` on met4, met3 and met2.
  The ECO's route of the whole block (flow/eco_route.tcl) sent it east on met3 to x 1,021.7 um, up met4 and
  back on met3 to x 929.4 um, about 220 um of wire (its DEF in route13-eco's final files). No later stage
  touches it: the design repair leaves a macro's output, ``split_slew_nets`` mends slew only, and the timing
  rounds route again only the nets that their repair touched.
- Clocks, clk_ahb's port-register skew at ss (0.607 ns against 0.600): ``u_regs.state[1]_reg`` is clocked
  through a chain of five clkbuf_1 that the block's shift session gave it as an early port register, sized
  on the flow's nominal extraction (``u_regs_state_1__reg_port_clock_2_0`` to ``_2_4``, placed up to 30 um
  apart). On sign-off's maximum rules with the update's 10% the chain's delay takes the register past the
  bound on the late side.
- route13-eco's timing rounds 1 and 2 touched no net and still routed the whole block again (about 10
  minutes each).

Changes
-------

- flow/eco_fixes.tcl (new, commit 0fd72f8), read by flow/eco_timing.tcl only, so that the block's stage keys
  stay as they were:

  - ``trim_port_chains``: at the slow corner of the round's extraction (corrected maximum rules), each port
    register that arrives more than ``eco_port_clock_fill`` (0.7) of its clock's bound after the clock's
    mean loses, from the register's end of its own chain, as many chain buffers (``*_port_clock_*``, each
    driving only the next one or the register) as its lateness over that aim needs at
    ``eco_port_clock_step`` (0.14 ns) a buffer (``FLW-0101``, ``FLW-0102``, ``FLW-0105``). The clock tree
    above the chains stays.
  - ``capacitance_nets``: the nets whose driver is still over its capacitance limit after the round's
    repair (``FLW-0103``) join the touched nets, lose their wires and get guides over their pins' box grown
    by 10 um, whatever their length (``FLW-0104``), before the detailed route.

- flow/eco_timing.tcl (commit 0fd72f8): the trim runs after the round's start state is recorded, so that the
  chains' nets count as touched; a round that touches no net puts the lifted wires back and ends the rounds
  (``FLW-0106``) instead of routing the block again.
- signoff/yamba_acq_eco.toml (commits b80da0c, 592aab0): the frozen check's ``except`` names the three port
  registers whose chains the ECO trims and their chain buffers, with the reason; the clock tree is otherwise
  held as before. A trial on route13-eco's final database with one chain buffer taken out by hand (a scratch
  folder, not a committed run; ``signoff run --only frozen``) showed how the check prints such a change
  (``u_regs.state[1]_reg (was on ..._2_42359.X, is on ..._2_32358.X)`` and the removed buffer) and that a
  pattern ``u_regs.state?1?_reg`` matched nothing (frozen failed on ``listed``); the literal name passed.
- signoff/pending (commit b146f13): the ECO level's electrical and clocks rows were removed before
  route14a's ECO sign-off started.

Trial ECO on route13's block (route14a)
---------------------------------------

A clean clone of commit 0fd72f8 (brought by git pull to b80da0c, 592aab0 and b146f13 before its ECO
sign-off started; those change signoff/ only) with a copy of route13's build folder: ``make eco`` kept every
block stage and the ECO's stages up to its antenna rounds by their keys and ran the ECO's timing stage on.

- Timing stage, round 0 (corrected maximum and minimum rules): setup +0.129 ns, hold -0.036 ns, 43 pins over
  the slew limit and 2 over capacitance at its start. ``trim_port_chains`` read clk_ahb's 151 port
  registers against a mean of 2.778 ns: ``u_regs.state[1]_reg`` at 3.555 ns (0.777 ns after it; sign-off had
  read 3.386 ns on route13-eco), ``u_regs.write_pending_reg`` 0.470 ns and ``u_regs.state[2]_reg`` 0.434 ns
  after it, against an aim of 0.420 ns; it took out 3, 1 and 1 chain buffers. clk_smp's latest port
  register read 0.463 ns after its mean (bound 0.732), clk_core's 0.316 ns (bound 0.5). The design repair
  and ``split_slew_nets`` (2 nets) followed; ``dout1[0]`` stayed over capacitance and its net got guides
  over its pins' box (324 um of guides for a box of 54 um). 40 cells added, 21 resized, 10 moved, 5 removed;
  150 nets routed again.
  The stage's own lines (build/yamba_acq_eco/logs/eco_timing.log; FLW-0101 lines cut at 200 characters):

  .. code-block:: text

     [INFO FLW-0090] eco_timing_0_start: 43 pins over the slew limit, 2 over capacitance
     [INFO FLW-0101] clk_ahb:  port register u_regs.state[2]_reg at 3.213 ns, 0.434 ns after the mean (bound 0.600, aim 0.420); 1 of 1 chain buffers taken out: u_regs_state_2__reg_port_clock_2_42364
     [INFO FLW-0101] clk_ahb:  port register u_regs.state[1]_reg at 3.555 ns, 0.777 ns after the mean (bound 0.600, aim 0.420); 3 of 3 chain buffers taken out: u_regs_state_1__reg_port_clock_2_42359, u_reg
     [INFO FLW-0101] clk_ahb:  port register u_regs.write_pending_reg at 3.248 ns, 0.470 ns after the mean (bound 0.600, aim 0.420); 1 of 1 chain buffers taken out: u_regs_write_pending_reg_port_clock_2_42
     [INFO FLW-0102] clk_ahb: 151 port registers, the latest 0.777 ns after the mean 2.778 ns (bound 0.600)
     [INFO FLW-0102] clk_smp: 11 port registers, the latest 0.463 ns after the mean 3.068 ns (bound 0.732)
     [INFO FLW-0102] clk_core: 13 port registers, the latest 0.316 ns after the mean 4.115 ns (bound 0.500)
     [INFO FLW-0105] 5 port-register chain buffers taken out
     [INFO FLW-0103] u_corr_l1.u_surface.g_l1.u_ram.u_macro/dout1[0] over its capacitance limit after the repair: u_corr_l1.u_surface.g_l1.u_ram.macro_data\[0\] is routed again within its pins' box
     [INFO FLW-0042] 40 cells added, 21 resized, 10 moved and 5 removed; 150 nets touched
     [INFO FLW-0104] 1 of 1 nets over capacitance get guides within their boxes
     [INFO FLW-0090] eco_timing_1_start: 0 pins over the slew limit, 0 over capacitance

- Round 1's extraction read setup +0.129 ns, hold +0.101 ns and no pin over the slew or capacitance limit,
  and the stage ended there. The late antenna round took 1 net to 0.
- Final: setup +0.337 ns, hold +0.097 ns on the flow's corrected nominal extraction; 0 banned instances
  among 419,094.
- ``make signoff-level-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: SIGNOFF PASS, 30 checks (frozen,
  electrical and clocks among them). Setup +0.128 ns at ss, hold +0.078 ns at ff; port-register skew at ss
  clk_core 0.448 ns, clk_smp 0.486 ns, clk_ahb 0.381 ns (``u_regs.threshold[5]_reg`` early, at 2.395 ns
  against a mean of 2.775 ns); no pin over slew, capacitance or fanout at any corner, the worst capacitance
  the L1 surface SRAM's ``dout1[12]`` at 27.04 fF of 27.56 at ss. The own scripts: four-state and scan shift
  pass, the clock tree fails (5.698 ns and 2.468 ns, as on route13-eco).
  The same clone ran the block's sign-off (``make signoff-level-block SIGNOFF_FLAGS=--record
  SIGNOFF_CORES=3``) on route13's unchanged block database.

--release on route14a
---------------------

``signoff run signoff/yamba_acq_eco.toml -j 3 --release`` into a folder of its own in route14a's build
folder, after the recorded sign-off above: SIGNOFF PASS, 31 checks (record among them: 22 of 22 figures as
recorded). The same run on the block (``-j 2``) was stopped after 26 checks had passed, to free its cores for
the release run's own ``--release`` runs (runs/release_1.1.rst); it gave no verdict.

Release run (route14)
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` from an empty build folder at commit b146f13, the
release 1.1 run: both levels SIGNOFF PASS, and ``signoff run --release`` on its folder after it too (runs/release_1.1.rst). Its stage logs equal route13's for the
block and route14a's for the ECO level. ``flow/picture.py`` on its final DEF wrote runs/yamba_acq_routed.png
byte for byte as route13's.

Weaknesses seen
---------------

- The flow's corrected maximum extraction read ``u_regs.state[1]_reg`` 0.17 ns later against the mean than
  sign-off did on route13-eco (0.777 against 0.607 ns, same mean), so the trim took 3 buffers where 1 or 2
  would have met the aim; clk_ahb's widest register is now an early one (0.381 ns). The cause of the
  difference was not found.
- The frozen check's exceptions name the trimmed chains; a change that trims others fails that check until
  the list follows it.
- The worst SRAM output capacitance on the ECO level is 27.04 fF of 27.56 at ss (``dout1[12]``); only nets
  over the limit are routed again within their box.
- ``FLW-0101`` prints two spaces after the clock's name when buffers were taken out (an empty field of
  the message).
- The block's timing rounds still route the whole block again when a round touches nothing; the ECO's
  stop, which lives in files that the block's stages do not read, was not carried over to them, since that
  changes their keys and reruns the block from its repair stage.
