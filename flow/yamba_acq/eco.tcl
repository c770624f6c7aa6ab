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

# routing of the changed nets from the incremental global route, every other net keeping its wires
# (flow/eco_lib.tcl, reroute); a round of diodes for the antennas that the new wires break follows in a
# session of its own (flow/antenna.tcl)
set eco_droute_iterations 64
set eco_keep_wires 1
