source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/antenna_diodes.tcl
source $::env(FLOW_DIR)/long_nets.tcl
source $::env(FLOW_DIR)/eco_kit.tcl
source $::env(BLOCK_DIR)/repair.tcl
set kit_eco $::env(ECO_KIT)

# A first pass may leave out setup repair.
foreach {name variable} {
  ECO_SETUP_REPAIR eco_setup_repair
} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

read_db $build_dir/0_signed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $kit_eco/setRC.tcl

# banned cells (flow/eco_kit.tcl)
set banned [read_banned $kit_eco/banned_cells.txt]
set_dont_use [concat $dont_use [dict keys $banned]]

# start state
record_start

# timing of the signed-off layout, on its own parasitics and on the corrected rules
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_signed.spef
}
report_stage 0_signed
utl::info FLW 6 "0_signed worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

define_process_corner -ext_model_index 0 nominal
extract_spef $kit_eco/rcx_patterns.rules $build_dir/0_corrected.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_corrected.spef
}
report_stage 0_corrected
utl::info FLW 6 "0_corrected worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# antennas of the signed-off wires, which get diodes once the wires are lifted (flow/antenna_diodes.tcl)
file delete $report_dir/eco_antennas_signed.txt
check_antennas -report_file $report_dir/eco_antennas_signed.txt

# Banned instances are replaced in place, ahead of the incremental global route, since the estimator
# refuses to repair after cells that changed under it (EST-0104).
remove_fillers
set replaced [dict create delay 0 xor 0 xnor 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  lassign [dict get $banned $master] class replacement
  if {$class eq "delay"} {
    set replacement $eco_delay_buffer
  }
  $inst swapMaster [[ord::get_db] findMaster $replacement]
  dict incr replaced $class
}
utl::info FLW 41 "replaced [dict get $replaced delay] delay buffers by $eco_delay_buffer,\
  [dict get $replaced xor] xor and [dict get $replaced xnor] xnor gates by drive 2"

# Repair reads the routed wires as extracted with the corrected rules, as the repair stage of the flow reads
# its own extraction. Estimates on the global routes stopped the repair on route7's database with RSZ-0074
# (a global route that reached 8 of a net's 9 pins). The wires stay until the route of the whole block
# (flow/eco_route.tcl), which takes every wire off; an incremental global route round the old guides stalled
# the router (runs/route9a_eco.rst).
if {[file exists $report_dir/eco_antennas_signed.txt]} {
  insert_antenna_diodes $report_dir/eco_antennas_signed.txt $diode_cell
}

# Nets that the ECO adds or changes lose their extracted parasitics, and the repair estimates them again from
# the placement on the corrected layer RC. Without an estimate, it saw them with no wire at all, as route7's
# repair stage did (flow/route_repair.tcl), which likely gave route7's ECO its -8.901 ns after the route on
# paths that the repair had reported met. The estimate follows the swaps, since one made ahead of them stops
# the repair (EST-0104), and the corrected extraction is read again over it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_corrected.spef
}

report_stage eco_swapped
utl::info FLW 6 "eco_swapped worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# repair with the permitted cells
repair_design_all
if {$eco_long_nets} {
  repair_long_nets $long_net_slew_limit $long_net_margin $long_net_length
}
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -skip_buffer_removal
}

set chained [hold_chains $eco_delay_buffer $eco_hold_margin $eco_chain_rounds $eco_chain_setup_reserve eco_hold]
utl::info FLW 44 "$chained buffers in hold chains"

report_stage eco_repaired
utl::info FLW 6 "eco_repaired worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# the repaired netlist before placement, to study a placement that fails
write_db $build_dir/eco_repaired.odb

# new and changed cells, every other cell locked
place_changed $banned

# the nets whose pins changed or moved
set touched [touched_nets $report_dir/eco_moved.txt]

check_clock_gates

# The touched nets lose their wires; the route of the whole block (flow/eco_route.tcl), after the shift-mode
# hold repair (flow/eco_hold.tcl), routes every signal net anew and keeps the wires of the untouched clock
# nets.
unroute $touched
write_stage eco_placed
