source $::env(FLOW_DIR)/common.tcl
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
source $platform_dir/setRC.tcl

# scan flops before the outline, which is sized with them
set_dft_config -max_chains 8
scan_replace

# area of the macros with their keep-outs, clipped to the core, overlaps counted once
proc keep_out_area {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    }
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box left bottom right top
      if {$left <= $x0 && $right >= $x1} {
        lappend spans [list $bottom $top]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      set bottom [expr {max($bottom, $reach)}]
      if {$top > $bottom} {
        incr covered [expr {$top - $bottom}]
        set reach $top
      }
    }
    set area [expr {$area + double($x1 - $x0) * $covered}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# outline from the cell area at the target utilization, with the macros and their keep-outs taken out
# The keep-outs that the core clips depend on where the macros land, so the height is found by placing
# the macro grid, measuring, and sizing again until it holds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_width [expr {[$master getWidth] / double($dbu)}]
  set master_height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($master_width + 2 * $macro_halo) * ($master_height + 2 * $macro_halo)}]
    lappend macro_widths $master_width
  } else {
    set cell_area [expr {$cell_area + $master_width * $master_height}]
  }
}
set row_width [expr {[tcl::mathop::+ {*}[lrange [lsort -real -decreasing $macro_widths] 0 $macro_columns-1]] + ($macro_columns - 1) * $macro_spacing + 2 * $macro_halo}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_width [expr {ceil(max(sqrt($core_area * $aspect_ratio), $row_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
for {set pass 0} {$pass < 5} {incr pass} {
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
  source $::env(BLOCK_DIR)/macros.tcl
  set macro_area [keep_out_area]
  set needed_height [expr {ceil(($cell_area / $utilization + $macro_area) / $core_width / $row_height) * $row_height}]
  if {abs($needed_height - $core_height) < $row_height / 2} {
    break
  }
  set core_height $needed_height
}
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $report_dir/floorplan.txt w]
puts $channel [format "cell area %.0f um2\nmacro area with keep-outs %.0f um2\ncore %.2f x %.2f um, aspect %.2f\nutilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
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
