# Timing ECO on the routed database after the repair stage (flow/route_repair.tcl), in a session of its own.
# The repair stage extracts with the flow's nominal rules and repairs with margins for sign-off's maximum and
# minimum rules; route10 still read setup -0.143 ns in the flow's final report and -0.342 ns at sign-off's
# ss corner on 6 endpoints, and hold -0.023 ns at one scan input, after a repair that ended at +0.244 ns and
# +0.100 ns on its estimate (runs/route10.rst). This session extracts the slow corner with the kit's maximum
# rules and the fast corner with its minimum rules, as sign-off's ss and ff corners do, repairs setup and hold
# on those parasitics with margins of its own, places only new and changed cells with every other cell
# locked, and routes only the touched nets among the kept wires of the others (flow/eco_lib.tcl).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/route_repair.tcl
source $::env(BLOCK_DIR)/route_eco.tcl
source $::env(FLOW_DIR)/guide_boxes.tcl
use_guide_boxes $route_repair_box_ratio $route_repair_box_excess $route_repair_box_margin

set from 9_repair
set name 9_eco
set eco_max_displacement $route_repair_displacement
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
placement_padding

define_process_corner -ext_model_index 0 slow
extract_spef $kit_rules/rules.openrcx.sky130A.max.calibre $build_dir/${name}_slow.spef
extract_spef $kit_rules/rules.openrcx.sky130A.min.calibre $build_dir/${name}_fast.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
start_incremental_route [lift_wires]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${name}_$corner.spef
}
# The port budgets count from the mean clock arrival at the registers, which the SDC takes when it is read
# ('signoff help timing'). Read before the parasitics, it took another reference register than sign-off
# does: route10's first 9_eco read hold +0.033 ns where sign-off read -0.031 ns at ss, from scan_in[6] to
# u_regs.u_res_fifo.entry[2][34]_reg/SCD, counted from u_sched.l1_epoch[15]_reg's clock (runs/route10.rst).
read_sdc constraints/func.sdc
report_stage ${name}_start
utl::info FLW 6 "${name}_start worst hold slack: [format %.3f [worst_slack -min]]"

record_start
# Slew and capacitance on the kit's maximum rules, as sign-off reads them at ss, with a margin: route11's
# sign-off before this found 284 pins over the slew limit and 16 over capacitance at ss that the repair
# stage, on the flow's nominal extraction, had left.
repair_design_all -slew_margin $route_eco_slew_margin -cap_margin $route_eco_cap_margin
repair_timing -setup -setup_margin $route_eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $route_eco_hold_margin -repair_tns 100
set chained [hold_chains $route_repair_hold_buffer $route_eco_hold_margin $route_repair_chain_rounds \
  $route_repair_setup_reserve eco_hold]
utl::info FLW 44 "$chained buffers in hold chains"
report_stage ${name}_repaired
utl::info FLW 6 "${name}_repaired worst hold slack: [format %.3f [worst_slack -min]]"

place_changed [dict create]
set touched [touched_nets $report_dir/${name}_moved.txt]
check_clock_gates
unroute $touched
reroute $name $droute_iterations 0 $route_repair_keep_wires 0 $touched

write_stage $name
