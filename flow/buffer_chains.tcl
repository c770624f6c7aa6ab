# Chains of signal buffers that wander. The repair at global route (flow/groute.tcl) buffers a long net along
# its global route, and a route that goes round a congested macro face gets its buffers along the detour. In
# route9a the L1 surface SRAM's read output dout1[16] reached its register, 241 um from the macro's pin,
# through eleven buffers that zigzag over 1,717 um of placement boxes (8_groute; on 7_hold three buffers
# stood in a straight line), and that path was the block's worst setup path (-1.038 ns at ss, 4.09 ns in
# the buffers). The repair on the routed wires never removes a buffer (flow/route_repair.tcl), so the detour
# stayed.
#
# detoured_chains returns the buffers of each chain that starts at a driver which is not a buffer, passes
# only buffers with one load each, and whose nets' pin boxes add up to more than ratio times the distance
# from the driver to its farthest end load plus excess um. Pin places are cell centres, and a macro's pin
# its own box. Clock nets and every cell other than buf_N and clkbuf_N (hold delay cells among them) are
# left alone.

proc chain_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc chain_pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc chain_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [chain_pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc detoured_chains {ratio excess report} {
  set block [ord::get_db_block]
  set buffers {}
  set channel [open $report w]
  set chains 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [chain_buffer [$driver getInst]]} {
      continue
    }
    foreach first [$net getITerms] {
      if {![$first isInputSignal] || ![chain_buffer [$first getInst]]} {
        continue
      }
      set sum [chain_net_span $net]
      set chain {}
      set current $first
      set ends {}
      while {1} {
        set inst [$current getInst]
        lappend chain $inst
        set output "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
          }
        }
        if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} {
          set ends {}
          break
        }
        set sum [expr {$sum + [chain_net_span $output]}]
        set ends {}
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lappend ends $iterm
          }
        }
        if {[llength $ends] == 1 && [chain_buffer [[lindex $ends 0] getInst]]} {
          set current [lindex $ends 0]
          continue
        }
        break
      }
      if {![llength $ends] || [llength $chain] < 2} {
        continue
      }
      lassign [chain_pin_centre $driver] x0 y0
      set direct 0
      foreach iterm $ends {
        lassign [chain_pin_centre $iterm] x1 y1
        set direct [expr {max($direct, abs($x1 - $x0) + abs($y1 - $y0))}]
      }
      if {$sum > $ratio * $direct + $excess} {
        incr chains
        puts $channel [format "%s: %d buffers over %.0f um of pin boxes, %.0f um from driver to farthest load" \
          [$net getName] [llength $chain] $sum $direct]
        foreach inst $chain {
          lappend buffers [$inst getName]
        }
      }
    }
  }
  close $channel
  utl::info FLW 80 "$chains detoured buffer chains with [llength $buffers] buffers (report $report)"
  return $buffers
}

# Takes the chains' buffers out. Their nets lose their wires first, so that the joined net has no wire and
# the repair estimates it from the placement and buffers it on a straight route.
proc remove_chains {names} {
  set block [ord::get_db_block]
  if {![llength $names]} {
    return 0
  }
  set before 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 81 "chain buffer $name not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set count [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    utl::error FLW 82 "remove_buffers took $removed cells out for [llength $names] chain buffers"
  }
  return $removed
}
