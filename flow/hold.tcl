source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/7_cts.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
placement_padding

# hold in shift mode, where the three trees carry one clock and the chains cross between them
set ::clock_tree_built 1
read_sdc $sdc_shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 400}
check_placement
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/7_hold_shift.txt
utl::info FLW 6 "7_hold shift worst hold slack: [format %.3f [worst_slack -min]]"

write_stage 7_hold
