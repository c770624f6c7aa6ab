# The floorplan check computes the utilization. It exits on a failure, so its exit is held back here
# until the figures are printed.
rename exit floorplan_exit
proc exit {{code 0}} {
  return -code error "floorplan check exit $code"
}
set status [catch {source [file join [file dirname [info script]] check_floorplan.tcl]} message]
rename exit {}
rename floorplan_exit exit
if {![info exists measured_utilization]} {
  puts "UTILIZATION FAIL: the floorplan check computed no utilization ($message)"
  exit 1
}

foreach {name box} [list die [$floorplan_block getDieArea] core $floorplan_core] {
  set width [expr {[$box dx] / double($floorplan_dbu)}]
  set height [expr {[$box dy] / double($floorplan_dbu)}]
  puts [format "%s %.2f x %.2f um, %.0f um2" $name $width $height [expr {$width * $height}]]
}
puts [format "standard-cell area %.0f um2 in %d instances of $build_dir/2_floorplan.odb, scan flops included, taps left out" \
  $cell_area $cell_count]
puts [format "macros %.0f um2 in %d instances, keep-outs not counted" $macro_area $macro_count]
puts [format "utilization %.1f %% of the fixed core, cells and macros, target %.0f %%" [expr {100 * $measured_utilization}] \
  [expr {100 * $utilization}]]

set missed [lsearch -all -inline -regexp $failures {^(utilization|die|core) }]
if {[llength $missed]} {
  puts "UTILIZATION FAIL: [lindex $missed 0]"
  exit 1
}
puts [format "UTILIZATION PASS: %.1f %%" [expr {100 * $measured_utilization}]]
