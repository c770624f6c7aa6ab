set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unit clock gates at the middle of the die, each in the channel of its correlator
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 4 "no macro matches $pattern"
}
set south [macro_box u_corr_l1.*u_spec_bank0*]
set middle [macro_box u_corr_l1.*u_surface*]
set north [macro_box u_corr_l5.*u_spec_bank0*]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach gate {u_corr_l1.u_clock_gate.u_cell u_corr_l5.u_clock_gate.u_cell} \
    y [list [expr {([$south yMax] + [$middle yMin]) / 2}] [expr {([$middle yMax] + [$north yMin]) / 2}]] {
  set inst [$block findInst $gate]
  $inst setLocation $centre_x $y
  $inst setPlacementStatus PLACED
}

# Synthesis leaf gates stand where the placer left them, often at the far end of their branch: one
# sdlclkp_2 drove 900 um of wire to the root buffer of its subtree, with 1.6 ns of slew there (route3). Each
# leaf gate therefore moves to the register nearest the middle of those that it clocks, which lies in a row,
# and takes the strongest drive, so that the long wire lies ahead of it on the parent tree.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [[$term getInst] getLocation]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set middle_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
    list {*}$sink [expr {abs([lindex $sink 0] - $middle_x) + abs([lindex $sink 1] - $middle_y)}]
  }]] 0]
  $inst swapMaster $strong_gate
  $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
}

# Each clock enters through a buffer at its pin. The tree builder would otherwise leave the port to drive the
# wire to its root buffer, which sits at the middle of the sinks, up to a millimetre away.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
foreach port {clk_core clk_smp clk_ahb} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block ${port}_root]
  $inner setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${port}_root_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 10 * $row_height)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement -max_displacement {1000 400}

# the tree builder moves the driver of a clock net to the middle of its sinks unless it is fixed
foreach port {clk_core clk_smp clk_ahb} {
  [$block findInst ${port}_root_buffer] setPlacementStatus FIRM
}

# The tree builder puts macro clock pins on a tree of their own, clocked well ahead of the registers. The SRAM
# clock pins therefore leave their nets for the build and join the leaf net of the register tree with the
# nearest register after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    foreach pin {clk0 clk1} {
      set term [$inst findITerm $pin]
      lappend sram_clocks [list $term [$term getNet]]
      $term disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none {*}$cts_options

# leaf nets below a clock net, those that clock registers, through the tree's buffers but not through further
# clock gates
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set leaf 0
    foreach term [$current getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[string match *clkbuf* $master]} {
        # dummy loads of the tree builder drive nothing
        set output [[[$term getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![string match *dlclkp* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}
foreach item $sram_clocks {
  lassign $item term net
  set x [[$term getBBox] xCenter]
  set y [[$term getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    foreach sink [$leaf getITerms] {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $term connect $best
  utl::info FLW 5 "[[$term getInst] getName]/[[$term getMTerm] getName] on [$best getName], [format %.0f [expr {$best_distance / double($dbu)}]] um from its nearest sink"
}
set_propagated_clock [all_clocks]
