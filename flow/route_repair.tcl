# Repair on the routed database, one session for each mode, so that no constraint of the other mode
# remains: hold in shift mode first, where the three trees carry one tester clock, then design rules, setup
# and hold in function mode. Each session extracts the routed wires with the flow's nominal rules, as the
# final stage does, and repairs with margins for sign-off's maximum and minimum rules at the slow and fast
# corners. It changes the netlist and places only new and changed cells with every other cell locked. The
# shift session leaves the nets whose pins changed or moved unrouted, without parasitics in the function
# session's extraction; the function session routes them anew in the global route and then routes the block
# again from the guides (flow/eco_lib.tcl).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/guide_boxes.tcl
source $::env(BLOCK_DIR)/route_repair.tcl
use_guide_boxes $route_repair_box_ratio $route_repair_box_excess $route_repair_box_margin
source $::env(FLOW_DIR)/buffer_chains.tcl

set mode $::env(MODE)
set from [dict get {shift 9_droute func 9_shift} $mode]
set name [dict get {shift 9_shift func 9_repair} $mode]
set eco_max_displacement $route_repair_displacement

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
placement_padding

# Detoured buffer chains go before the function session's extraction, so that their joined nets have no wire
# and the repair below buffers them on the placement's estimate (flow/buffer_chains.tcl).
if {$mode eq "func"} {
  set chain_buffers [detoured_chains $route_repair_chain_ratio $route_repair_chain_excess \
    $report_dir/${name}_chains.txt]
  utl::info FLW 83 "[remove_chains $chain_buffers] buffers of detoured chains removed"
}

define_process_corner -ext_model_index 0 nominal
extract_spef $platform_dir/rcx_patterns.rules $build_dir/$name.spef
if {$mode eq "func"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The global router counts every standing wire as used tracks: in route8 the repair's incremental route
  # with the wires standing sent 141 nets round the east and north edges (net4610: 5,010 um of wire for
  # 726 um, 0.954 pF; setup -10.513 ns after the route), and a global route of the whole block after it,
  # without wires, changed the route of every net (setup -1.234 ns, hold -0.823 ns against the repair's
  # -0.460 and +0.100 ns). The session therefore lifts every wire after the extraction, starts the
  # incremental global route without them, and puts the wires of the untouched nets back after it, so that
  # the detailed router routes only the changed nets and the shift session's (flow/eco_lib.tcl).
  start_incremental_route [lift_wires]
}
# Nets that the repair adds or changes lose their extracted parasitics, and the repair estimates them again
# from the placement. Without an estimate first, it saw them with no wire at all: route7's repair put a
# clkbuf_1 (wire4367) on an L1 butterfly net whose route then carried 0.32 pF at 5.8 ns of slew, and set
# setup at -1.57 ns on the final extraction after a repair that reported +0.083 ns.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$name.spef
}
report_stage ${name}_start
utl::info FLW 6 "${name}_start worst hold slack: [format %.3f [worst_slack -min]]"

record_start
# The shift session goes first, so the port registers' clock chains and the buffers at slow clock pins are
# in place before either session repairs hold (flow/port_clocks.tcl). Their bounds are the function mode's.
if {$mode eq "shift"} {
  set balanced [balance_port_registers [port_clock_bounds constraints/func.sdc] $port_clock_buffer \
    $port_clock_fill $port_clock_step $port_clock_rounds $build_dir/$name.spef $clock_pin_slew_limit $clock_pin_buffer]
  set sharpened [sharpen_clock_pins $clock_pin_slew_limit $clock_pin_buffer]
  utl::info FLW 63 "$balanced buffers ahead of port registers, $sharpened at slow clock pins"
  if {$balanced + $sharpened} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$name.spef
    }
  }
}
if {$mode eq "func"} {
  repair_design_all
  # No buffer removal: removing a buffer merges the global routes of its two nets, and a net whose route was
  # read from the guides of the database has no segment ending at the pin position, so that route8's repair
  # stopped with GRT-0703 (No segment was found in the routing that connects to the pin position).
  repair_timing -setup -setup_margin $route_repair_setup_margin -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $route_repair_hold_margin -repair_tns 100
set chained [hold_chains $route_repair_hold_buffer $route_repair_hold_margin $route_repair_chain_rounds \
  $route_repair_setup_reserve ${mode}_hold]
utl::info FLW 44 "$chained buffers in hold chains"
report_stage ${name}_repaired
utl::info FLW 6 "${name}_repaired worst hold slack: [format %.3f [worst_slack -min]]"

place_changed [dict create]
set touched [touched_nets $report_dir/${name}_moved.txt]
check_clock_gates
unroute $touched

# The shift session leaves its touched nets unrouted, and the function session routes them. Antennas are
# repaired on the guides (flow/groute.tcl), and what the route leaves in a session of its own
# (flow/antenna.tcl), where the router keeps the wires that it reads.
if {$mode eq "func"} {
  reroute $name $droute_iterations 0 $route_repair_keep_wires 0 $touched
}

write_stage $name
