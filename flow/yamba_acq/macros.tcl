set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set flush [expr {round($flush_limit * $dbu)}]

proc find_macro {pattern} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# macro grid, south row first
# Each correlator turns the read face (dout1) of its banks, code memory and surface toward the channel that
# holds its butterfly: the L1 row and surface face the lower channel, the L5 row and surface the upper one.
set grid {
  south {
    {u_corr_l1.*u_code_mem*.u_macro R0}
    {u_corr_l1.*u_spec_bank0*.u_macro R0}
    {u_corr_l1.*u_spec_bank1*.u_macro R0}
  }
  middle {
    {u_snapshot*.u_macro MX}
    {u_corr_l1.*u_surface*.u_macro MX}
    {u_corr_l5.*u_surface*.u_macro R0}
  }
  north {
    {u_corr_l5.*u_code_mem*.u_macro MX}
    {u_corr_l5.*u_spec_bank0*.u_macro MX}
    {u_corr_l5.*u_spec_bank1*.u_macro MX}
  }
}
foreach {row entries} $grid {
  set height($row) 0
  set macros($row) {}
  foreach entry $entries {
    lassign $entry pattern orient
    set inst [find_macro $pattern]
    lappend macros($row) [list $inst $orient]
    set master [$inst getMaster]
    set height($row) [expr {max($height($row), [$master getHeight])}]
  }
}

# channels share the free height by weight
# An edge strip too narrow for a tapped row outside the keep-out closes up.
set free [expr {$core_y1 - $core_y0 - $height(south) - $height(middle) - $height(north)}]
set weight_sum [tcl::mathop::+ {*}[dict values $channel_weights]]
dict for {channel weight} $channel_weights {
  set gap($channel) [expr {$free * $weight / $weight_sum}]
}
foreach edge {south north} inner {l1 l5} {
  if {$gap($edge) - $halo < $flush} {
    set gap($inner) [expr {$gap($inner) + $gap($edge)}]
    set gap($edge) 0
  }
}
set row_y(south) [expr {$core_y0 + $gap(south)}]
set row_y(middle) [expr {$row_y(south) + $height(south) + $gap(l1)}]
set row_y(north) [expr {$row_y(middle) + $height(middle) + $gap(l5)}]

# columns of the outer rows
# The keep-outs reach the core edges at both ends of a row, and any width beyond that and the minimum spacing
# goes into the two gaps, so that every gap and row end is a routing channel for the vertical wiring between
# the channels.
set macro_width 0
foreach item $macros(south) {
  set macro_width [expr {$macro_width + [[[lindex $item 0] getMaster] getWidth]}]
}
set spacing [expr {max(round($macro_spacing * $dbu), ($core_x1 - $core_x0 - $macro_width - 2 * $halo) / 10 * 5)}]
set x [expr {$core_x0 + $halo}]
set column_x0 {}
set column_x1 {}
foreach item $macros(south) {
  set width [[[lindex $item 0] getMaster] getWidth]
  lappend column_x0 $x
  lappend column_x1 [expr {$x + $width}]
  set x [expr {$x + $width + $spacing}]
}

# Routing over the macro rows closed only with each top edge 0.8 um above a multiple of 6.9 um. The outer
# rows snap away from the die edge, so that their edge strips keep at least their share.
proc snap_top {y height direction} {
  global dbu macro_top_pitch macro_top_offset
  set pitch [expr {round($macro_top_pitch * $dbu)}]
  set offset [expr {round($macro_top_offset * $dbu)}]
  set steps [expr {double($y + $height - $offset) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps) : $direction eq "down" ? floor($steps) : round($steps)}]
  return [expr {round($steps) * $pitch + $offset - $height}]
}
set snap {south up north down}

# place the grid
# The middle row keeps the outer columns' gaps: the snapshot ends with the first column, the L1 surface
# stands in the second, and the L5 surface ends with the third. The scheduler and combiner fill the wide
# gap between the surfaces, and the capture unit the space west of the snapshot. The row is aligned at its
# top, so the 30 um by which the snapshot is taller widen the L1 channel, the most crowded one.
foreach row {south middle north} {
  foreach item $macros($row) column {0 1 2} {
    lassign $item inst orient
    set master [$inst getMaster]
    if {$row eq "middle" && $column == 0} {
      set x [expr {[lindex $column_x1 0] - [$master getWidth]}]
    } elseif {$row eq "middle" && $column == 2} {
      set x [expr {[lindex $column_x1 2] - [$master getWidth]}]
    } else {
      set x [lindex $column_x0 $column]
    }
    if {$row eq "south" && $gap(south) == 0} {
      set y $core_y0
    } elseif {$row eq "north" && $gap(north) == 0} {
      set y [expr {$core_y1 - [$master getHeight]}]
    } elseif {$row eq "middle"} {
      set y [snap_top [expr {$row_y($row) + $height($row) - [$master getHeight]}] [$master getHeight] nearest]
    } else {
      set y [snap_top $row_y($row) [$master getHeight] [dict get $snap $row]]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    if {[$inst getHalo] eq "NULL"} {
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }
}
