# Repair of the late kit update's ECO on its routed database, one session for each mode, as the block's
# repair stage does (flow/route_repair.tcl): hold in shift mode first, where the three trees carry one tester
# clock, then design rules, setup and hold in function mode. Here the wires are extracted with the corrected
# rules and estimated with the corrected layer RC, and the banned cells stay out of every repair. The ECO's
# route of the whole block (flow/eco.tcl) differs from the placement estimate that its first repair read,
# as the block's own route did (runs/route8.rst), so this repair reads the routed wires. Shift-mode hold was
# repaired on the estimate before that route (flow/eco_hold.tcl). The shift session
# leaves its touched nets unrouted; the function session lifts every wire, routes the touched nets in an
# incremental global route, puts the untouched nets' wires back, and routes only the touched nets in detail.
source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/eco_kit.tcl
set kit_eco $::env(ECO_KIT)

set mode $::env(MODE)
set from [dict get {shift eco_routed func eco_shift} $mode]
set name [dict get {shift eco_shift func eco_repair} $mode]
set eco_max_displacement $route_repair_displacement

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $kit_eco/setRC.tcl

# banned cells (flow/eco_kit.tcl)
set banned [read_banned $kit_eco/banned_cells.txt]
set_dont_use [concat $dont_use [dict keys $banned]]
placement_padding

define_process_corner -ext_model_index 0 nominal
extract_spef $kit_eco/rcx_patterns.rules $build_dir/$name.spef
if {$mode eq "func"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  start_incremental_route [lift_wires]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$name.spef
}
report_stage ${name}_start
utl::info FLW 6 "${name}_start worst hold slack: [format %.3f [worst_slack -min]]"

record_start
if {$mode eq "func"} {
  repair_design_all
  repair_timing -setup -setup_margin $route_repair_setup_margin -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $route_repair_hold_margin -repair_tns 100
set chained [hold_chains $eco_delay_buffer $route_repair_hold_margin $route_repair_chain_rounds \
  $route_repair_setup_reserve eco_${mode}_hold]
utl::info FLW 44 "$chained buffers in hold chains"
report_stage ${name}_repaired
utl::info FLW 6 "${name}_repaired worst hold slack: [format %.3f [worst_slack -min]]"

place_changed $banned
set touched [touched_nets $report_dir/${name}_moved.txt]
check_clock_gates
unroute $touched

if {$mode eq "func"} {
  reroute $name $eco_repair_droute_iterations 0 $route_repair_keep_wires 0 $touched
}

write_stage $name
