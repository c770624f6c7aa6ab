source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/4_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# buffer trees for the nets of a thousand or more loads: the resets, the scan enable and the test enable
# Each load joins a buffer at the middle of its tile, and the tile buffers join one buffer for each group of
# tiles. repair_design alone rebuilt the whole Steiner tree of such a net after every buffer that it added,
# and had not finished in 25 minutes.
proc buffer_tree {net tile group master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set level 0
  foreach size [list $tile $group] {
    set step [expr {round($size * $dbu)}]
    set tiles [dict create]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      dict lappend tiles [list [expr {$x / $step}] [expr {$y / $step}]] $term
    }
    if {[dict size $tiles] < 2} {
      break
    }
    set index 0
    dict for {key terms} $tiles {
      set name [$net getName]_tree_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $term disconnect
        $term connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= 1000} {
    continue
  }
  set clock 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    utl::info FLW 10 "buffer tree for [$net getName], [$net getITermCount] pins"
    buffer_tree $net $reset_tile $reset_group $reset_buffer
  }
}

# with the scan enable and test mode nets freed for the repair to buffer them (flow/common.tcl)
estimate_parasitics -placement
repair_design_all

# spread the new buffers before timing repair, since they land where the channels are already full
global_placement -incremental -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/HI]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/LO]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_stage 5_repair

write_stage 5_repair
