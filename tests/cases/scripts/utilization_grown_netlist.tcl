# Bad input of the utilization script: the floorplan's netlist grows by 4,000 unplaced sky130_fd_sc_hd__buf_16
# (about 2 points of the fixed core), as a larger netlist on the fixed outline would.
set master [$floorplan_db findMaster sky130_fd_sc_hd__buf_16]
for {set i 0} {$i < 4000} {incr i} {
  odb::dbInst_create $floorplan_block $master utilization_grown_$i
}
