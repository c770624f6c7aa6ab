# late kit update: delay buffers and drive-1 xor and xnor gates are banned

# each delay buffer becomes this buffer in place, and hold repair adds the delay that it lacks
set eco_delay_buffer sky130_fd_sc_hd__buf_1

# repair
set eco_hold_margin $hold_margin
set eco_setup_margin 0.0
set eco_repair_tns 100
set eco_setup_repair 1
set eco_chain_rounds 8
set eco_chain_setup_reserve 0.5

# placement of new and resized cells, every other cell locked
set eco_max_displacement {1000 400}

# The net-by-net repair of long nets after repair_design (flow/long_nets.tcl) is off: with it, the ECO on
# route9a added 261 buffers in 238 nets, and its route of the whole block stood at 39,583 violations in its
# fifth iteration after 80 minutes (the block's own route: 4,435); the repair stage's trial route9d, which
# had it, converged far more slowly than route9c, which had only the diodes (runs/route9.rst).
set eco_long_nets 0

# Routing after the ECO (runs/route9.rst, runs/route9a_eco.rst). Routes of only the touched nets failed on
# route9a's database: with every untouched net keeping its wires, the router met 161,967 violations in its
# first iteration (7,245 nets to route); routed in detail from an incremental global route round the others'
# old guides, it went from 143,229 to 16,676 violations in nine iterations and had all but stopped, since the
# 8,947 touched nets, a fifth of the block, went to met1 and met2 over used tracks. So the ECO routes the
# whole block globally with the congestion iterations and pin access of the block's global route, and in
# detail from those guides (flow/eco_route.tcl); the repair on the routed wires follows in each mode
# (flow/eco_repair.tcl), with the untouched nets' wires kept, as the block's repair stage does.
# The first build of that route (flow of commit 925387a, 64 iterations) went from 86,085 violations to 14 in
# its 30th iteration and to 6 in its 58th, but from its 40th iteration on some iterations ran one worker on
# one core for 11 to 30 minutes, and its stubborn-tiles iteration 61 stood at 30% after 26 minutes; it was
# stopped. The route stops after 36 iterations, and the repair's route after 30, and what violations remain
# are left to the sign-off's routing and DRC checks.
set eco_droute_iterations 36
set eco_repair_droute_iterations 30
