# Design-rule repair of the nets that the extraction shows over a limit (the late kit ECO, flow/eco.tcl).
#
# repair_design judges each net on the extracted wires but buffers it on its own estimate of the route, so
# that a net whose route runs far longer than its Steiner tree keeps its slow edge. On route9a's final layout
# sign-off found 359 nets over the 1.5 ns slew limit at ss, most of them driven by a repair buffer (buf_16 or
# buf_12) over a long route to one gate and up to 55 antenna diodes (up to 4.64 ns), and the L1 surface
# SRAM's read-data outputs over their 27.6 fF limit (218.6 fF); the flow's extraction showed the same nets
# after the repair (3.46 ns, 0.21 pF). Each such net is repaired alone with a wire-length limit, which
# buffers it along its length whatever the estimate says.

# nets with a load pin over margin times the slew limit at the slow corner, and nets driven by a macro
proc nets_over_limits {slew_limit margin} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $margin * $slew_limit} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        dict set nets [$net getName] [get_nets [$net getName]]
      }
    }
  }
  return $nets
}

# Returns the number of nets repaired.
proc repair_long_nets {slew_limit margin max_length} {
  set nets [nets_over_limits $slew_limit $margin]
  set clock_nets 0
  set repaired 0
  dict for {name net} $nets {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    rsz::repair_net_cmd $net [sta::distance_ui_sta $max_length] 0.0 0.0
    incr repaired
  }
  utl::info FLW 67 "[dict size $nets] nets over [format %.2f [expr {$margin * $slew_limit}]] ns of slew at the slow\
    corner; $repaired repaired with a $max_length um wire limit, $clock_nets clock nets left"
  return $repaired
}
