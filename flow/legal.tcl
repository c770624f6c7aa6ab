source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/5_repair.odb
read_constraints
source $platform_dir/setRC.tcl

# The port buffers stood fixed at their pins through global placement (flow/yamba_acq/place.tcl). From here
# on they are placed cells like any other, so that a repair that resizes one can also move it: route12's
# first repair on the routed wires upsized cells in place among the fixed ones and failed the padding check
# (DPL-0033), since its placement moves only placed cells.
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
utl::info FLW 87 "$released port buffers released for the legalizer"

# conb_1 next to some cells breaks npc.2
placement_padding
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 6_legal

write_stage 6_legal
write_def $build_dir/6_legal.def
