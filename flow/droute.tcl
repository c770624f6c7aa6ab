source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/8_groute.odb

# A trial, or a first pass with a congested global route, may stop the router early.
if {[info exists ::env(DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(DROUTE_ITERATIONS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -droute_end_iter $droute_iterations -output_drc $report_dir/9_droute_drc.rpt -verbose 1]
detailed_route {*}$arguments

# Antennas are repaired on the guides (flow/groute.tcl), and what the route leaves in the function session of
# the repair on the routed wires (flow/route_repair.tcl). A round of diodes here makes the router route the
# whole block again, since in the session that routed them no net counts as read with wires: route7's first
# round placed 13,225 diodes on 1,905 nets and its route started again from 142,325 violations.
check_antennas -report_file $report_dir/9_droute_antennas.txt

write_stage 9_droute
