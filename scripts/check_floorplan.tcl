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

# utilization as the outline was sized: the netlist with scan flops, before any repair, over the core less
# the macros with their keep-outs, clipped to the core and counted once where they overlap
set cell_area 0.0
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $build_dir/2_floorplan.odb
foreach inst [[[$netlist getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  }
}
set macro_area 0.0
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  set spans {}
  foreach box $boxes {
    if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} {
      lappend spans [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    set bottom [expr {max($bottom, $reach)}]
    if {$top > $bottom} {
      set macro_area [expr {$macro_area + double($x1 - $x0) * ($top - $bottom) / $dbu / $dbu}]
      set reach $top
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed [expr {$cell_area / ($core_area - $macro_area)}]
if {abs($placed - $utilization) > 0.01} {
  lappend failures [format "utilization %.1f %% against %.0f %%" [expr {100 * $placed}] [expr {100 * $utilization}]]
}

# macros: orientation, long side horizontal, keep-out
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
set chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set trace [scan_trace $block $chain]
  lappend failures {*}[dict get $trace problems]
  lappend lengths [llength [dict get $trace flops]]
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
puts [format "floorplan check passed: utilization %.1f %%, %d macros, %d scan chains of %d to %d flops" \
  [expr {100 * $placed}] [llength $macros] $chains $shortest $longest]
