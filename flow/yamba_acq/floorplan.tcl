# soft blockages in the narrow gaps between the macros of a row, which the router needs at their mouths
foreach row {south middle north} {
  foreach left [lrange $macros($row) 0 end-1] right [lrange $macros($row) 1 end] {
    set west [[lindex $left 0] getBBox]
    set east [[lindex $right 0] getBBox]
    set width [expr {[$east xMin] - [$west xMax]}]
    if {$width > 2 * $spacing || $width <= 2 * $halo} {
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
