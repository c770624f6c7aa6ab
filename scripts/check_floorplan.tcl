source $::env(FLOW_DIR)/common.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set stage 4_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
read_db $build_dir/$stage.odb
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# starting utilization at the floorplan database, over the fixed core of the block's settings
# Every netlist instance counts, scan flops and macros included, as initialize_floorplan -utilization counts
# it. The taps of the floorplan stage are left out, and the macro keep-outs do not enter the figure. The
# floorplan's die and core must be the fixed outline. CHECK_NETLIST_PATCH, sourced on the floorplan database
# ($floorplan_block), gives the check a netlist of another size.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_NETLIST_PATCH)] && $::env(CHECK_NETLIST_PATCH) ne ""} {
  source $::env(CHECK_NETLIST_PATCH)
}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($floorplan_dbu) / $floorplan_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set floorplan_core [$floorplan_block getCoreArea]
foreach {name box fixed} [list die [$floorplan_block getDieArea] $die_box core $floorplan_core $core_box] {
  set corners [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / double($floorplan_dbu)}}]
  foreach value $corners target $fixed {
    if {abs($value - $target) > 0.001} {
      lappend failures [format "%s %s is not the fixed %s %s" $name $corners $name $fixed]
      break
    }
  }
}
lassign $core_box left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set measured_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($measured_utilization - $utilization) > 0.01} {
  lappend failures [format "utilization %.1f %% against %.0f %%" [expr {100 * $measured_utilization}] [expr {100 * $utilization}]]
}

# macros: orientation, long side horizontal, keep-out
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "[$inst getName] is in [$inst getOrient]"
    }
    if {[$box getDX] < [$box getDY] && [[$inst getMaster] getWidth] > [[$inst getMaster] getHeight]} {
      lappend failures "[$inst getName] stands upright"
    }
  }
}
foreach macro $macros {
  set keep [$macro getBBox]
  set box [$macro getHalo]
  if {$box eq "NULL" || [$box xMin] != $halo || [$box yMin] != $halo || [$box xMax] != $halo || [$box yMax] != $halo} {
    lappend failures "[$macro getName] has no $macro_halo um halo"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend failures "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}

# Cells are held to the halos once legalized; global placement may still overlap them.
if {![catch {check_placement}]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend failures "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}

# pins on their edges
set die [$block getDieArea]
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [string map {\\ {}} [$bterm getName]]]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set edge [dict get {left xMin right xMax top yMax bottom yMin} $side]
      if {[$box $edge] != [$die $edge]} {
        lappend failures "pin [$bterm getName] is not on the $side edge"
      }
    }
  }
}

# routing layers: signals on met1 to met4
if {$signal_layers ne "met1-met4"} {
  lappend failures "signal layers $signal_layers"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} {
          lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# scan chains: each from its scan input to its own scan output, equal lengths within one flop
source [file join [file dirname [info script]] scan_trace.tcl]
# The distance from each flop of a chain to the next (cell origins, x plus y) adds up to at most this many um
# a chain. route10's stitch, which sorted the chains by x over the whole die, gave 131,500 to 285,600 um a
# chain at 4_place; route11's, by bands of rows, 12,600 to 22,500 um (runs/route11.rst).
if {![info exists scan_chain_wire_limit]} {
  set scan_chain_wire_limit 40000
}
set chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set trace [scan_trace $block $chain]
  lappend failures {*}[dict get $trace problems]
  lappend lengths [llength [dict get $trace flops]]
  set wire 0.0
  set previous ""
  foreach flop [dict get $trace flops] {
    set location [$flop getLocation]
    if {$previous ne ""} {
      set wire [expr {$wire + (abs([lindex $location 0] - [lindex $previous 0]) +
                               abs([lindex $location 1] - [lindex $previous 1])) / double($dbu)}]
    }
    set previous $location
  }
  lappend chain_wires [expr {round($wire)}]
  if {$wire > $scan_chain_wire_limit} {
    lappend failures [format "chain %d runs %.0f um from flop to flop, over %.0f um" $chain $wire $scan_chain_wire_limit]
  }
  if {[dict get $trace end] eq "scan_out\[$chain\]"} {
    incr chains
  } else {
    set end [expr {[dict get $trace end] eq "" ? "no scan output" : [dict get $trace end]}]
    lappend failures "chain $chain from scan_in\[$chain\] ends at $end after [lindex $lengths end] flops"
  }
}
if {$chains != $scan_chains} {
  lappend failures "$chains scan chains reach their scan output, against $scan_chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  lappend failures "chain lengths from $shortest to $longest flops, more than one flop apart"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "floorplan check passed: utilization %.1f %%, %d macros, %d scan chains of %d to %d flops and %d to %d um" \
  [expr {100 * $measured_utilization}] [llength $macros] $chains $shortest $longest \
  [tcl::mathfunc::min {*}$chain_wires] [tcl::mathfunc::max {*}$chain_wires]]
