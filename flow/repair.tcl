source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/4_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

estimate_parasitics -placement
repair_design

# spread the new buffers before timing repair, since they land where the channels are already full
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/HI]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/LO]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_stage 5_repair

write_stage 5_repair
