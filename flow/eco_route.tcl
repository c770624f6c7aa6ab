# Route of the whole block for the late kit update's ECO, in a session of its own after the repairs on the
# estimate (flow/eco.tcl, flow/eco_hold.tcl). Every signal wire goes; the pin access and a global route of
# the whole block with the flow's congestion iterations follow, as in the block's global route stage
# (flow/groute.tcl), and the detailed router routes the block from those guides, with the untouched clock
# nets' wires put back. A global route of only the touched nets round the others' old guides stalled the detailed
# router (runs/route9a_eco.rst).
source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

# A trial may stop the router earlier.
if {[info exists ::env(ECO_DROUTE_ITERATIONS)]} {
  set eco_droute_iterations $::env(ECO_DROUTE_ITERATIONS)
}

read_db $build_dir/eco_held.odb
set block [ord::get_db_block]
placement_padding
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every wire is taken off before the global route, which counts standing wires as used tracks
# (runs/route9.rst); the clock nets' wires are kept aside and come back after it. The ECO keeps the clock
# tree, and a route of the whole block that routed the clock nets anew (the fifth build on route9a) put up
# to 1.36 pF on clock nets that had carried 0.09 to 0.27 pF, and clk_core's setup skew went from 3.768 to
# 7.338 ns at ss (runs/route9a_eco.rst). Clock nets whose pins the ECO changed have no wire by now
# (flow/eco.tcl, flow/eco_hold.tcl) and are routed with the signal nets.
set clock_wires [dict create]
set lifted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set clock_wires [$net getName] [list $net $copy]
  }
  odb::dbWire_destroy $wire
  incr lifted
}
utl::info FLW 55 "wires of $lifted nets lifted for the global route, [dict size $clock_wires] of them clock nets kept aside"

pin_access
# The router writes its report file only where the route overflows (route11's ECO route wrote none); the
# database's congestion markers, which carry the same comments, are read then (as flow/groute.tcl does).
file delete -force $report_dir/eco_congestion.rpt
global_route -congestion_iterations $groute_iterations -allow_congestion \
  -congestion_report_file $report_dir/eco_congestion.rpt
if {[file exists $report_dir/eco_congestion.rpt]} {
  set channel [open $report_dir/eco_congestion.rpt]
  set report [read $channel]
  close $channel
} else {
  utl::info FLW 85 "eco: the router wrote no congestion report; its congestion markers are read"
  set report {}
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach subcategory [$category getMarkerCategories] {
      foreach marker [$subcategory getMarkers] {
        append report [$marker getComment] \n
      }
    }
  }
}
utl::info FLW 12 "eco: [regexp -all {overflow:\d+} $report] overflowing gcells,\
  [regexp -all {capacity:0 usage:\d+ overflow:\d+} $report] of them of capacity 0"

dict for {name item} $clock_wires {
  lassign $item net copy
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
}
set misread [misread_wires]
dict for {net_name net} $misread {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 57 "wires of [expr {[dict size $clock_wires] - [dict size $misread]}] clock nets put back,\
  [dict size $misread] of them left to the router, which would misread them (DRT-1010)"

detailed_route -droute_end_iter $eco_droute_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.txt

# The repair on the routed wires in each mode (flow/eco_repair.tcl), the antenna round (flow/antenna.tcl)
# and the final session (flow/eco_final.tcl) follow, each in a session of its own.
write_stage eco_routed
