source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/4_place.odb
set failures {}

# constraints that match nothing
namespace eval ::check {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check::$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::check::$command $command
}

# unconstrained endpoints, clocks and loops
# An endpoint that only a set_max_delay reaches (a reset pin straight into a synchronizer) is bounded, so it passes.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report_dir/check_endpoints.txt
set channel [open $report_dir/check_setup.txt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text \n] 0]"
}
set channel [open $report_dir/check_endpoints.txt]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend failures "unconstrained endpoint [string trim $line]"
  }
}
close $channel

# macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend failures "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each supply net one connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check passed: constraints, endpoints, macros and supplies"
