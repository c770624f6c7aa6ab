# Shift-mode hold of the late kit update's ECO, on the placement estimate, ahead of the route of the whole
# block (flow/eco_route.tcl), in a session of its own so that no constraint of function mode remains, as the
# block's hold stage does (flow/hold.tcl). The banned delay buffers carried the hold of the scan chains in
# shift mode, where the three trees carry one tester clock and the chains cross the clk_core tree's skew.
# On route9a the ECO without this session read shift-mode hold of -2.812 ns at 1,183 endpoints after its
# route, and the repair on the routed wires added 7,575 buffers there and touched 16,402 nets, too many to
# route among the kept wires of the others (runs/route9a_eco.rst). Here those buffers come before the
# route, which routes them with every other net.
source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/eco_kit.tcl
set kit_eco $::env(ECO_KIT)

read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_shift
source $kit_eco/setRC.tcl
set banned [read_banned $kit_eco/banned_cells.txt]
set_dont_use [concat $dont_use [dict keys $banned]]
placement_padding

# the placement estimate, with the signed-off wires' corrected extraction over it for the nets that it holds,
# as the first repair reads them (flow/eco.tcl)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_corrected.spef
}
report_stage eco_hold_start
utl::info FLW 6 "eco_hold_start worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

record_start
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
report_stage eco_held
utl::info FLW 6 "eco_held worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

place_changed $banned
unroute [touched_nets $report_dir/eco_hold_moved.txt]
check_clock_gates

write_stage eco_held
