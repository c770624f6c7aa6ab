set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 4 "no macro matches $pattern"
}

# a cell fixed on the free sites of the row nearest to a point, beside the taps and cells already fixed there,
# with the padding of both cells between them (flow/common.tcl)
proc fix_at {inst x y} {
  global cell_padding
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set gap [expr {$site * max(1, 2 * $cell_padding)}]
    set taken {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other getPlacementStatus] in {FIRM LOCKED} && [$other_box yMin] == [$box yMin]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    for {set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]} {$left + $width <= [$box xMax]} {incr left $site} {
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] + $gap && $left + $width + $gap > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 9 "no free sites near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [$inst getName]"
}

# clock and reset centre
# The core clock trunk ends in the middle row's gap between the surfaces. The unit gates and the core reset
# synchronizer stand there, so that the reset tree, like the clock, starts at the middle of its sinks.
set west [macro_box u_corr_l1.*u_surface*]
set east [macro_box u_corr_l5.*u_surface*]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
set centre_y [expr {([$west yMin] + [$west yMax]) / 2}]
set step [expr {round(6 * $dbu)}]
fix_at [$block findInst u_corr_l1.u_clock_gate.u_cell] [expr {$centre_x - 2 * $step}] $centre_y
fix_at [$block findInst u_corr_l5.u_clock_gate.u_cell] [expr {$centre_x + 2 * $step}] $centre_y
set offset 0
foreach inst [$block getInsts] {
  if {[string match u_rst_core.* [$inst getName]]} {
    fix_at $inst [expr {$centre_x - 2 * $step + $offset}] [expr {$centre_y + round(8 * $dbu)}]
    incr offset $step
  }
}

# Port buffers stand at their pins, on the nearest free sites of the nearest row, so that the port nets stay
# short and design repair buffers the long nets behind them. In route11 global placement drew the input
# buffers of the AHB write data to the register file: input19 (ahb_hwdata[0]) stood 630 um south of its pin
# on the north edge, its port net carried 0.32 pF with 35 antenna diodes, and the nets of ahb_hwdata[0] and
# [4] gave 59 of the block's 182 slew misses at ss at sign-off.
proc nearest_row_point {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 4 * $width} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    fix_at $inst {*}[nearest_row_point $pin_x $pin_y [[$inst getMaster] getWidth]]
    incr port_buffers
  }
}
utl::info FLW 86 "$port_buffers port buffers fixed at their pins"
