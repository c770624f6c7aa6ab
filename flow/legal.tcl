source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/5_repair.odb
read_constraints
source $platform_dir/setRC.tcl

# conb_1 next to some cells breaks npc.2
placement_padding
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 6_legal

write_stage 6_legal
write_def $build_dir/6_legal.def
