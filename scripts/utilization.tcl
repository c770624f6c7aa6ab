# The floorplan check computes the utilization. It exits on a failure, so its exit is held back here
# until the figures are printed.
rename exit floorplan_exit
proc exit {{code 0}} {
  return -code error "floorplan check exit $code"
}
set status [catch {source [file join [file dirname [info script]] check_floorplan.tcl]} message]
rename exit {}
rename floorplan_exit exit
if {![info exists placed]} {
  puts "UTILIZATION FAIL: the floorplan check computed no utilization ($message)"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set width [expr {[$box dx] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  puts [format "%s %.2f x %.2f um, %.3f mm2" $name $width $height [expr {$width * $height / 1.0e6}]]
}
puts [format "standard-cell area %.0f um2 from $build_dir/2_floorplan.odb, scan flops included" $cell_area]
puts [format "macros with %.0f um keep-outs %.0f um2, placement area %.0f um2" $macro_halo $macro_area \
  [expr {$core_area - $macro_area}]]
puts [format "utilization %.1f %%, target %.0f %%" [expr {100 * $placed}] [expr {100 * $utilization}]]

set missed [lsearch -all -inline -glob $failures "utilization *"]
if {[llength $missed]} {
  puts "UTILIZATION FAIL: [lindex $missed 0]"
  exit 1
}
puts [format "UTILIZATION PASS: %.1f %%" [expr {100 * $placed}]]
