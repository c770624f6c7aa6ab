source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/8_groute.odb

# A trial, or a first pass with a congested global route, may stop the router early.
if {[info exists ::env(DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(DROUTE_ITERATIONS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -droute_end_iter $droute_iterations -output_drc $report_dir/9_droute_drc.rpt -verbose 1]
detailed_route {*}$arguments

# antennas that the detailed wires break, one more route for each round of diodes
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(ANTENNA_ROUNDS)
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$arguments
}
check_antennas -report_file $report_dir/9_droute_antennas.txt

write_stage 9_droute
