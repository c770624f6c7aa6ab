source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/6_legal.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set_placement_padding -masters $tie_cell -left 1 -right 1
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 7_cts

write_stage 7_cts
