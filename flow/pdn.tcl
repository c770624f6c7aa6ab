source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/2_floorplan.odb
read_constraints

# supply nets, the srams included
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and met4 straps over the cells, met5 straps across the whole block with the supply pins
# The met5 straps are the part of the chip grid that lies over the block.
define_pdn_grid -name block -pins met5
add_pdn_stripe -grid block -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid block -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}]
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# sram rings, reached only by via4 from the met5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
