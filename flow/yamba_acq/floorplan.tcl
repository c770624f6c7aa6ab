# soft blockages in the openings of the outer rows
# The openings carry the nets between the channels, and logic that the placer puts there crowds their tracks.
foreach row {south north} {
  set edges [list $core_x0]
  foreach item $macros($row) {
    set box [[lindex $item 0] getBBox]
    lappend edges [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    set bottom [$box yMin]
    set top [$box yMax]
  }
  lappend edges $core_x1
  foreach {left right} $edges {
    if {$right - $left >= $site_step} {
      set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
      $blockage setSoft
    }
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

# The core clock enters below the middle row's gap between the surfaces, which lies over the south row's
# second gap, so that its trunk runs straight up to the unit gates.
set west [[lindex $macros(middle) 1 0] getBBox]
set east [[lindex $macros(middle) 2 0] getBBox]
set clock_x [expr {(([$west xMax] + [$east xMin]) / 2 / $track) * $track + $track / 2}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {$clock_x / double($dbu)}] 0] \
  -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name clk_ahb -layer $pin_layer_vertical \
  -location [list [expr {$centre_x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name clk_smp -layer $pin_layer_horizontal \
  -location [list 0 [expr {($row_y(middle) + $height(middle) / 2) / double($dbu)}]] \
  -pin_size {2.0 0.3} -force_to_die_boundary
# The sample pins keep to the middle row's band, next to the capture unit.
dict for {side patterns} $pin_sides {
  set names [lsearch -all -inline -not -regexp [port_names $patterns] {^clk_}]
  set region $side:*
  if {$side eq "left"} {
    set region [format "left:%.2f-%.2f" [expr {$row_y(middle) / double($dbu)}] \
      [expr {($row_y(middle) + $height(middle)) / double($dbu)}]]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 20
