source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# one session for each mode, so that no constraint of the other mode remains
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set file $report_dir/6_final_$mode.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_tns -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
utl::info FLW 7 "6_final $mode: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]]"
