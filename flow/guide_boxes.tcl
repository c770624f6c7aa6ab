# Guides within the pins' box for touched nets that the incremental global route sends round the macros
# (the ECO's timing stage, flow/eco_timing.tcl, and the block's repair and timing stages on the routed
# wires, flow/route_repair.tcl and flow/route_eco.tcl, through use_guide_boxes).
#
# Among the kept guides of every other net, the incremental global route finds no free track in a crowded
# channel and routes a touched net round the whole macro row: on route10's ECO, u_combine.front_l1_power[8],
# whose pins lie within 190 by 125 um in the gap between the surfaces, got 5,941 um of guides from x 1,511
# to 2,856 um and y 759 to 1,925 um in each of three rounds, and missed setup by 0.527 to 0.869 ns at ss
# (runs/route10_eco.rst). The global router counts the channel as full with its own layer adjustments; the
# detailed router, which may take the kept wires up near a violation, gets the chance to route such a net
# within its box instead. Each net whose guides run over guide_box_ratio times its pins' box and more than
# guide_box_excess um gets, in place of its guides, one guide on each routing layer from the first to the
# last signal layer over its pins' box grown by guide_box_margin um on each side.

proc pins_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {![llength $box]} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    incr length [expr {max([$rect dx], [$rect dy])}]
  }
  return $length
}

# Returns the number of nets whose guides were replaced.
proc box_guides {touched ratio excess margin first_layer last_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $first_layer} {
      set inside 1
    }
    if {$inside} {
      lappend layers $layer
    }
    if {[$layer getName] eq $last_layer} {
      break
    }
  }
  if {[llength $layers] < 2 || [[lindex $layers end] getName] ne $last_layer} {
    utl::error FLW 70 "no routing layers from $first_layer to $last_layer"
  }
  lassign [[$block getCoreArea] ll] core_x0 core_y0
  lassign [[$block getCoreArea] ur] core_x1 core_y1
  set replaced 0
  dict for {name net} $touched {
    if {[$block findNet $name] ne $net || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [pins_box $net] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    set length [expr {[guide_length $net] / double($dbu)}]
    if {$length <= $ratio * $span + $excess} {
      continue
    }
    set grow [expr {round($margin * $dbu)}]
    set x0 [expr {max($core_x0, $x0 - $grow)}]
    set y0 [expr {max($core_y0, $y0 - $grow)}]
    set x1 [expr {min($core_x1, $x1 + $grow)}]
    set y1 [expr {min($core_y1, $y1 + $grow)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    utl::info FLW 71 [format "%s: %.0f um of guides for a box of %.0f um, replaced by its box" $name $length $span]
    incr replaced
  }
  return $replaced
}

# The route of the touched nets (reroute, flow/eco_lib.tcl) counts the detours of its global route; after this
# call it also gives the detoured nets guides within their pins' boxes. route11's repair stage sent
# scan_en_buffered_tree_0_36 (117 loads in a box of 241 um) over 2,974 um of guides, and sign-off found all
# its loads over the slew limit.
proc use_guide_boxes {ratio excess margin} {
  set ::guide_box_settings [list $ratio $excess $margin]
  rename detours count_detours
  proc detours {touched} {
    global signal_layers
    count_detours $touched
    lassign $::guide_box_settings ratio excess margin
    lassign [split $signal_layers -] first last
    set replaced [box_guides $touched $ratio $excess $margin $first $last]
    utl::info FLW 72 "$replaced touched nets get guides within their boxes"
  }
}
