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
# Each correlator turns the read faces (dout1) of its banks and code memory toward the channel that holds its
# butterfly, the L1 row the lower channel and the L5 row the upper one. Each surface turns its write face
# (din0) toward its own correlator's channel, and its read face toward the other channel.
set grid {
  south {
    {u_corr_l1.*u_code_mem*.u_macro R0}
    {u_corr_l1.*u_spec_bank0*.u_macro R0}
    {u_corr_l1.*u_spec_bank1*.u_macro R0}
  }
  middle {
    {u_snapshot*.u_macro MX}
    {u_corr_l1.*u_surface*.u_macro R0}
    {u_corr_l5.*u_surface*.u_macro MX}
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

# columns
# Each row's openings (west end and inner gaps, the east end taking the rest) carry the wiring between the
# channels above and below it, and are sized from the nets that cross each one.
set site_step [expr {round($site_width * $dbu)}]
foreach row {south middle north} {
  set x $core_x0
  set column_x($row) {}
  foreach item $macros($row) opening [dict get $macro_openings $row] {
    set x [expr {(($x + round($opening * $dbu) - $core_x0) / $site_step) * $site_step + $core_x0}]
    lappend column_x($row) $x
    set x [expr {$x + [[[lindex $item 0] getMaster] getWidth]}]
  }
  if {$x > $core_x1 - $halo} {
    utl::error FLW 8 "the $row row of macros ends [expr {($x - $core_x1 + $halo) / double($dbu)}] um too far east"
  }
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
# The middle row is aligned at its top, so the 30 um by which the snapshot is taller widen the L1 channel.
foreach row {south middle north} {
  foreach item $macros($row) x $column_x($row) {
    lassign $item inst orient
    set master [$inst getMaster]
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

# routing keep-outs over the macros
# The SRAM views obstruct met1 and met2 only from 0.62 um inside their outline, while their layouts have met1
# up to the edge, so a wire in that strip shorts to the macro. Every macro gets both layers blocked over its
# outline and 1 um around it. Their pins lie on met3 and met4.
set margin [expr {round(1.0 * $dbu)}]
foreach row {south middle north} {
  foreach item $macros($row) {
    set box [[lindex $item 0] getBBox]
    foreach layer {met1 met2} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
}

