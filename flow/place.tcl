source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/3_pdn.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
source $::env(BLOCK_DIR)/place.tcl
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# scan chains by placement
source $::env(FLOW_DIR)/scan.tcl
estimate_parasitics -placement
report_stage 4_place

write_stage 4_place
