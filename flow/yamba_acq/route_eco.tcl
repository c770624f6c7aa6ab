# Settings of the timing ECO after the repair stage (flow/route_eco.tcl), on the routed wires extracted with
# the kit's maximum and minimum rules: setup and hold margins (ns) at the flow's slow and fast corners.
set route_eco_setup_margin 0.1
set route_eco_hold_margin 0.1
# Margins (%) of the design repair on those wires, ahead of the timing repair.
set route_eco_slew_margin 10
set route_eco_cap_margin 10
