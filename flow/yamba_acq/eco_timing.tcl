# Settings of the late kit update's timing ECO after its repair (flow/eco_timing.tcl), on the routed wires
# extracted with the corrected maximum and minimum rules: setup and hold margins (ns) at the slow and fast
# corners, as the block's stage 9_eco uses (flow/yamba_acq/route_eco.tcl).
set eco_timing_setup_margin 0.1
set eco_timing_hold_margin 0.1
# Margins (%) of the design repair in each round, ahead of the timing repair, as the block's timing stage has.
set eco_timing_slew_margin 10
set eco_timing_cap_margin 10
# the buffer halfway along nets that the design repair leaves over the slew limit (flow/eco_lib.tcl,
# split_slew_nets), as the repair's own long-wire buffers are
set eco_slew_buffer sky130_fd_sc_hd__buf_16
# Rounds of extraction, repair and route; a last extraction follows the last round. The rounds go on until
# a round's extraction reads at least this setup slack (ns): route11's ECO stopped at +0.001 ns, and after the
# antenna rounds sign-off read -0.053 ns at ss.
set eco_timing_rounds 3
set eco_timing_setup_reserve 0.08
# Touched nets whose guides run over this many times their pins' box and more than this many um get guides
# over that box, grown by the margin (um), on every signal layer (flow/guide_boxes.tcl).
set eco_timing_box_ratio 3
set eco_timing_box_excess 300
set eco_timing_box_margin 10
# Port registers more than this fraction of their clock's bound after the mean at ss, on the corrected
# maximum rules, lose buffers of their own clock chains at this delay (ns) a buffer (trim_port_chains,
# flow/eco_fixes.tcl); the block's repair stage aims at 0.6 of the bound with chain buffers of about 0.14 ns
# (flow/yamba_acq/route_repair.tcl).
set eco_port_clock_fill 0.7
set eco_port_clock_step 0.14
