# Settings of the design-rule repair on a routed database that came after the block setup; the block setup
# is read by every stage, and these only by the late kit ECO (flow/eco.tcl).

# Nets whose loads see more than this share of the 1.5 ns slew limit at ss on the extracted wires, and the
# nets that macros drive, are repaired alone with this wire-length limit (um), after repair_design
# (flow/long_nets.tcl). On route9a's final layout this took the flow's count of pins over a limit from 2,960
# to 327 on its estimate, with 229 buffers in 210 nets.
set long_net_slew_limit 1.5
set long_net_margin 0.8
set long_net_length 700
