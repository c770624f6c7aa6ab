# The transform engine of each correlator is held in the channel that faces the read side of its spectrum
# banks during global placement, the L1 engine also in the south edge strip. Left free, the placer spread the correlators'
# logic over all four channels, so that most nets crossing a macro row joined cells of one unit (route3
# database: 1,181 nets crossed the north row and only 96 of them had a pin on one of its macros). Whole
# correlators fill their channels beyond the target density and the placer diverged (GPL-0305), so the rest
# of each correlator stays free. With the north edge strip in the L5 fence, the engine split between the
# strip and its channel and 860 nets still crossed the north row, so the L5 channel is made taller instead. The fences are removed after global placement, since repair and tree
# buffers would join no fence.

proc unit_of_name {name} {
  global fence_units
  set name [string map {\\ {}} $name]
  dict for {unit pattern} $fence_units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  if {[string match _* $name]} {
    return ""
  }
  return middle
}

# vertical spans of the three macro rows with their keep-outs, south first
proc macro_row_spans {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set rows {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    if {[llength $rows] && $bottom < [lindex $rows end 1]} {
      lset rows end 1 [expr {max($top, [lindex $rows end 1])}]
    } else {
      lappend rows $span
    }
  }
  return $rows
}

proc middle_row_span {} {
  return [lindex [macro_row_spans] 1]
}

# unit of every standard cell
# Synthesis keeps the unit in the names of registers and named wires only. The other cells take the unit
# that most of their neighbours on nets of up to 40 pins have, pass by pass. A port buffer takes the side of
# its pin.
proc label_units {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set pins($net) [$net getITermCount]
  }
  lassign [middle_row_span] bottom top
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getBTermCount] && $pins($net) <= 2} {
        foreach bterm [$net getBTerms] {
          set y [[$bterm getBBox] yMin]
          set unit [expr {$y < $bottom ? "l1" : $y > $top ? "l5" : "middle"}]
        }
      }
      if {$unit eq "" && [$term isOutputSignal]} {
        set unit [unit_of_name [$net getName]]
      }
    }
    if {$unit eq ""} {
      lappend unknown $inst
    } else {
      set ::cell_unit($inst) $unit
    }
  }

  # neighbours of each unlabelled cell, looked up once
  foreach inst $unknown {
    set neighbours($inst) {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pins($net) > 40} {
        continue
      }
      foreach other [$net getITerms] {
        lappend neighbours($inst) [$other getInst]
      }
    }
  }
  while {[llength $unknown]} {
    set left {}
    set found {}
    foreach inst $unknown {
      set votes [dict create]
      foreach neighbour $neighbours($inst) {
        if {[info exists ::cell_unit($neighbour)]} {
          dict incr votes $::cell_unit($neighbour)
        }
      }
      if {[dict size $votes]} {
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $found]} {
      foreach inst $left {
        set ::cell_unit($inst) middle
      }
      break
    }
    foreach {inst unit} $found {
      set ::cell_unit($inst) $unit
    }
    set unknown $left
  }
}

proc create_unit_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  label_units
  lassign [macro_row_spans] south middle north
  set boxes [dict create l1 [list [list [$core xMin] [$core yMin] [$core xMax] [lindex $south 0]]] l5 {}]

  # the channels next to the middle row reach each middle macro's keep-out
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set columns {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] >= [lindex $middle 0] && [$box yMax] <= [lindex $middle 1]} {
      lappend columns [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set x [$core xMin]
  foreach column [concat [lsort -integer -index 0 $columns] [list [list [$core xMax] [$core xMax] 0 0]]] {
    lassign $column left right bottom top
    if {$left > $x} {
      dict lappend boxes l1 [list $x [lindex $south 1] $left [lindex $middle 0]]
      dict lappend boxes l5 [list $x [lindex $middle 1] $left [lindex $north 0]]
    }
    if {$right > $left} {
      dict lappend boxes l1 [list [expr {max($x, $left)}] [lindex $south 1] [expr {min($right, [$core xMax])}] $bottom]
      dict lappend boxes l5 [list [expr {max($x, $left)}] $top [expr {min($right, [$core xMax])}] [lindex $north 0]]
    }
    set x [expr {max($x, $right)}]
  }
  set report [open $::report_dir/fences.txt w]
  dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType EXCLUSIVE
    foreach rectangle $box {
      lassign $rectangle left bottom right top
      if {$top > $bottom && $right > $left} {
        odb::dbBox_create $region $left $bottom $right $top
      }
    }
    set group [odb::dbGroup_create $region fence_$unit]

    # A macro row between the pieces of a fence joins it, since the placer counts only a fence's own members
    # as blocking it. Without them 21,527 cells were placed over the macros.
    set bottom [tcl::mathfunc::min {*}[lmap rectangle $box {lindex $rectangle 1}]]
    set top [tcl::mathfunc::max {*}[lmap rectangle $box {lindex $rectangle 3}]]
    foreach inst [$block getInsts] {
      set macro [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$macro yMin] >= $bottom && [$macro yMax] <= $top} {
        $group addInst $inst
      }
    }

    set count 0
    set area 0.0
    foreach inst [array names ::cell_unit] {
      if {$::cell_unit($inst) eq $unit} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      }
    }
    puts $report [format "fence_%s %d cells %.0f um2" $unit $count $area]
    foreach rectangle $box {
      puts $report "  [lmap value $rectangle {expr {$value / 1000.0}}]"
    }
  }
  close $report
}

proc remove_unit_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[string match fence_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match fence_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}

