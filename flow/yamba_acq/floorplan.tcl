set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set spacing [expr {round($macro_spacing * $dbu)}]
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
  foreach entry $entries {
    lassign $entry pattern orient
    set inst [find_macro $pattern]
    lappend macros($row) [list $inst $orient]
    set master [$inst getMaster]
    set height($row) [expr {max($height($row), [$master getHeight])}]
  }
}

# channels share the free height by weight, edge channels too narrow for a tapped row close up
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

# columns of the outer rows, centred
set row_width [expr {2 * $spacing}]
foreach item $macros(south) {
  set row_width [expr {$row_width + [[[lindex $item 0] getMaster] getWidth]}]
}
set margin [expr {($core_x1 - $core_x0 - $row_width) / 2}]
if {$margin - $halo < $flush} {
  set margin 0
}
set x [expr {$core_x0 + $margin}]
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
set snap {south up middle nearest north down}

# place the grid
# The middle row keeps the outer columns' gaps: the snapshot ends with the first column, the L1 surface
# stands in the second, and the L5 surface ends with the third. The scheduler and combiner fill the wide
# gap between the surfaces, and the capture unit the space west of the snapshot.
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
    } else {
      set y [snap_top $row_y($row) [$master getHeight] [dict get $snap $row]]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# soft blockages in the narrow gaps between the macros of a row, which the router needs at their mouths
foreach row {south middle north} {
  foreach left [lrange $macros($row) 0 end-1] right [lrange $macros($row) 1 end] {
    set west [[lindex $left 0] getBBox]
    set east [[lindex $right 0] getBBox]
    if {[$east xMin] - [$west xMax] > 2 * $spacing} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] \
      [expr {max([$west yMin], [$east yMin])}] [expr {[$east xMin] - $halo}] \
      [expr {min([$west yMax], [$east yMax])}]]
    $blockage setSoft
  }
}

# pins by interface
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set die [$block getDieArea]
set track [expr {round(0.46 * $dbu)}]
set centre_x [expr {(([$die xMin] + [$die xMax]) / 2 / $track) * $track + $track / 2}]

# The core clock enters in line with the inner gap of the south row nearest the middle, so its trunk
# reaches the L1 channel without going round a macro.
set clock_x [lindex [lsort -integer -index 1 [lmap x1 [lrange $column_x1 0 end-1] {
  set middle [expr {$x1 + $spacing / 2}]
  list $middle [expr {abs($middle - $centre_x)}]
}]] 0 0]
set clock_x [expr {($clock_x / $track) * $track + $track / 2}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {$clock_x / double($dbu)}] 0] \
  -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name clk_ahb -layer $pin_layer_vertical \
  -location [list [expr {$centre_x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name clk_smp -layer $pin_layer_horizontal \
  -location [list 0 [expr {($row_y(middle) + $height(middle) / 2) / double($dbu)}]] \
  -pin_size {2.0 0.3} -force_to_die_boundary
dict for {side patterns} $pin_sides {
  set names [lsearch -all -inline -not -regexp [port_names $patterns] {^clk_}]
  set_io_pin_constraint -pin_names $names -region $side:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 20
