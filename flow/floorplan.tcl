source $::env(FLOW_DIR)/common.tcl
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
source $platform_dir/setRC.tcl

# scan flops before the outline, which is sized with them
set_dft_config -max_chains 8
scan_replace

# the fixed outline of the block's settings; the instance area of the netlist, standard cells with scan flops
# and the macros, is reported against it as initialize_floorplan -utilization counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box left bottom right top
set core_width [expr {$right - $left}]
set core_height [expr {$top - $bottom}]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $::env(BLOCK_DIR)/macros.tcl
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $report_dir/floorplan.txt w]
puts $channel [format "cell area %.0f um2\nmacro area %.0f um2\ncore %.2f x %.2f um, aspect %.2f\nutilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

source $::env(BLOCK_DIR)/floorplan.tcl

# taps, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tapcell leaves the short row pieces between two keep-outs in a macro gap without a tap, so each gets one
# at its middle. Removing those rows instead cut the rails in the channels off from the straps (PSM-0069).
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap [$inst getBBox]
    dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax]]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_step [expr {round($site_width * $dbu)}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  set row_taps [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  foreach tap $row_taps {
    if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped && [$box xMax] - [$box xMin] >= [$tap_master getWidth]} {
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap_master getWidth]) / 2 / $site_step) * $site_step}]
    set inst [odb::dbInst_create $block $tap_master TAP_FRAGMENT_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 7 "added $added taps in short row pieces"

write_stage 2_floorplan
