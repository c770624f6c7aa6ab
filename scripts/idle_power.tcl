source $::env(BLOCK_DIR)/setup.tcl
set work $::env(POWER_WORK)
set run $::env(POWER_RUN)

read_db $::env(POWER_ODB)
if {[info exists ::env(POWER_PATCH)] && $::env(POWER_PATCH) ne ""} {
  source $::env(POWER_PATCH)
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_lib_kit {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func

set spef $::env(POWER_SPEF)
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The SAIF counts toggles from the start of the window but its duration from time 0, so the duration is
# set to the window before the file is read.
set from_ns $::env(POWER_FROM_NS)
set to_ns $::env(POWER_TO_NS)
set channel [open $work/$run.saif]
set text [read $channel]
close $channel
if {![regsub {\(DURATION [0-9]+\)} $text "(DURATION [expr {round(($to_ns - $from_ns) * 1000)}])" text]} {
  puts "FAIL $run: no duration in $work/$run.saif"
  exit 1
}
regexp {\(TIMESCALE ([0-9]+)ps\)} $text -> timescale
if {![info exists timescale] || $timescale != 1} {
  puts "FAIL $run: the SAIF time scale is not 1 ps"
  exit 1
}
set channel [open $work/$run.window.saif w]
puts -nonewline $channel $text
close $channel
unset text
read_saif -scope power_trace/bench/dut $work/$run.window.saif
report_activity_annotation

# standard-cell power is the design's less the macros and pads
report_power -digits 6 > $work/$run.power.txt
set channel [open $work/$run.power.txt]
set report [read $channel]
close $channel
puts $report
foreach group {Total Macro Pad} {
  if {![regexp -line "^$group +\\S+ +\\S+ +\\S+ +(\\S+)" $report -> power($group)]} {
    puts "FAIL $run: no $group line in the power report"
    exit 1
  }
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "POWER %s %.4f mW in standard cells, %.4f mW in all, %.4f mW in macros, window %.0f to %.0f ns, parasitics %s" \
  $run [expr {1000 * $cells}] [expr {1000 * $power(Total)}] [expr {1000 * $power(Macro)}] $from_ns $to_ns $parasitics]
