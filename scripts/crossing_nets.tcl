source $::env(FLOW_DIR)/common.tcl
set stage 4_place
if {[info exists ::env(CROSSING_STAGE)]} {
  set stage $::env(CROSSING_STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macro rows, by the vertical overlap of their macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
  set box [$inst getBBox]
  set last [lindex $rows end]
  if {[llength $last] && [$box yMin] < [lindex $last 1]} {
    lset rows end [list [expr {max([lindex $last 0], [$box yMin])}] [expr {min([lindex $last 1], [$box yMax])}] \
      [concat [lindex $last 2] [list $inst]]]
  } else {
    lappend rows [list [$box yMin] [$box yMax] [list $inst]]
  }
}

# pin positions of each signal net
proc net_points {net} {
  set points {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}

# A net with pins below and above a row passes one of its openings: the one that its horizontal extent
# overlaps most, or else the nearest.
set report [open $report_dir/crossing_nets.txt w]
set row_index 0
foreach row $rows {
  lassign $row bottom top insts
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  set openings [list [list west_end [$core xMin] [[[lindex $insts 0] getBBox] xMin]]]
  set gap 1
  foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
    lappend openings [list gap_$gap [[$left getBBox] xMax] [[$right getBBox] xMin]]
    incr gap
  }
  lappend openings [list east_end [[[lindex $insts end] getBBox] xMax] [$core xMax]]
  foreach opening $openings {
    set count([lindex $opening 0]) 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set points [net_points $net]
    if {[llength $points] < 2} {
      continue
    }
    set ys [lmap point $points {lindex $point 1}]
    if {[tcl::mathfunc::min {*}$ys] > $bottom || [tcl::mathfunc::max {*}$ys] < $top} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set best ""
    set best_score ""
    foreach opening $openings {
      lassign $opening name left right
      set overlap [expr {min($x1, $right) - max($x0, $left)}]
      set score [expr {$overlap >= 0 ? -$overlap : -$overlap * 1000}]
      if {$best eq "" || $score < $best_score} {
        set best $name
        set best_score $score
      }
    }
    incr count($best)
  }
  puts $report [format "row %d, y %.1f to %.1f um: %s" $row_index [expr {$bottom / double($dbu)}] \
    [expr {$top / double($dbu)}] [join [lmap inst $insts {$inst getName}] ", "]]
  foreach opening $openings {
    lassign $opening name left right
    set width [expr {($right - $left) / double($dbu)}]
    # vertical tracks of met2 and met4 across the opening
    set tracks [expr {int($width / 0.46) + int($width / 0.92)}]
    puts $report [format "  %-40s %7.1f um %5d tracks %5d nets %5.1f %%" $name $width $tracks $count($name) \
      [expr {$tracks > 0 ? 100.0 * $count($name) / $tracks : 0}]]
    unset count($name)
  }
  incr row_index
}
close $report
puts [exec cat $report_dir/crossing_nets.txt]
