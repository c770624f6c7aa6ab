route10: detoured buffer chains out, port-register clock chains, and a timing ECO on the routed wires
=====================================================================================================

route10 keeps route8's stages up to the detailed route (``9_droute``, as route9a does) and changes the
stages after it: the repair stage on the routed wires (flow/route_repair.tcl) and a new timing ECO stage
(``9_eco``, flow/route_eco.tcl). It ran ``make gds`` in a git worktree of branch route10 with a build
folder holding copies of route9a's databases up to ``9_droute`` (same stage keys), at the pinned 12 threads,
beside the late kit ECO's build (runs/route9a_eco.rst) on separate cores.

Why route9a's worst setup path was slow
---------------------------------------

route9a's worst setup path (-1.038 ns at ss, runs/route9.rst) ran from the L1 surface SRAM's ``dout1[16]``
to ``read_data_q[16]_reg``, 241 um away (cell and pin centres), through eleven buffers whose nets' pin boxes
add up to 1,717 um: the buffers zigzag between x = 645 and 1,087 um along the macro's north face. On
``7_hold`` the same net had three buffers in a straight line (``wire1791`` to ``wire1789``). The repair at
global route (``8_groute``, flow/groute.tcl) buffered the net again along its global route, which went round
the congested north face of the macro, and the repair on the routed wires never removes a buffer, so the
detour stayed through the detailed route. A count over route9a's final database (chains of buffers with one
load each, starting at a driver that is not a buffer, whose nets' pin boxes add up to more than twice the
distance from the driver to the farthest end load plus 300 um) found 82 such chains with 243 buffers, 21 of
them on the L1 surface SRAM's read outputs; ``7_hold`` had 6.

Changes
-------

- flow/buffer_chains.tcl (new): the function session of the repair stage takes the buffers of such chains
  out before its extraction (their nets' wires go first), so that the joined nets have no wire, and the
  repair buffers them on the placement's estimate (``route_repair_chain_ratio`` 2 and
  ``route_repair_chain_excess`` 300 um, flow/yamba_acq/route_repair.tcl).
- flow/port_clocks.tcl (route9b's, merged): the shift session delays the early port registers' clocks with
  clock-buffer chains and buffers slow clock pins, ahead of both hold repairs.
- flow/route_eco.tcl (new stage ``9_eco`` after ``9_repair``): the routed wires are extracted with the kit's
  maximum rules for the slow corner and its minimum rules for the fast corner, as sign-off's ss and ff
  corners read them; setup and hold are repaired there with margins of 0.1 ns, only new and changed cells
  are placed, and only the touched nets are routed among the kept wires of the others. The antenna session
  now reads ``9_eco``.
