source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/6_legal.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

placement_padding
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement -max_displacement {1000 400}

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow -include_internal_latency -digits 3 > $report_dir/7_cts_clock.txt
report_clock_skew -scenes slow -include_internal_latency -digits 3 >> $report_dir/7_cts_clock.txt
report_clock_skew -hold -scenes fast -include_internal_latency -digits 3 >> $report_dir/7_cts_clock.txt

# The leaf gates moved to their registers, which leaves their enable nets long and unbuffered.
repair_design_all
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement -max_displacement {1000 400}
check_placement
estimate_parasitics -placement
report_stage 7_cts
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/7_cts_hold.txt
utl::info FLW 6 "7_cts worst hold slack: [format %.3f [worst_slack -min]]"

write_stage 7_cts
