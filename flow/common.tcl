source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/sram
set_thread_count $thread_count

# run-time sram views without the 0.04 ns pin slew limit, which stops repair at the slow corner
# Each corner gets its own copy of the typical view, under its own library name, since the timer
# shares a library that is read twice.
foreach corner {slow fast} {
  set sram_lib($corner) {}
  foreach kit_lib $sram_lib_kit {
    set copy $build_dir/sram/[file rootname [file tail $kit_lib]]_$corner.lib
    set channel [open $kit_lib]
    set text [read $channel]
    close $channel
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
    set channel [open $copy.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.tmp $copy
    lappend sram_lib($corner) $copy
  }
}

# kit
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# Every cell keeps free sites on each side, for pin access on met1: route6's detailed route left 8,768 met1
# shorts and spacing faults, two thirds of its 10,798 violations in a strip of 400 by 200 um of the L5 channel
# where the standard cells stood at a third of the area, while all standard cells take about 8% of the area
# outside the macros. The
# tie cell needs the site too, or it breaks npc.2 beside some cells.
proc placement_padding {} {
  global tie_cell cell_padding
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set_placement_padding -masters $tie_cell -left [expr {max(1, $cell_padding)}] -right [expr {max(1, $cell_padding)}]
}

proc read_constraints {} {
  global sdc_func
  read_sdc $sdc_func
}

# Design repair with the test inputs free. The function mode's constraints hold scan_en and test_mode by case
# analysis, and repair_design leaves constant nets alone, so without this only the placement stage's repair
# saw their trees: route11's repair on the routed wires left 117 scan-enable pins on one tile buffer
# (scan_en_buffered_tree_0_36, buf_8, 0.64 pF) at up to 1.615 ns of slew at ss, 118 of the block's 182 slew
# misses at sign-off. The shift mode's constraints, which hold them at 1, need no such step.
proc repair_design_all {args} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

# new cells join the supply nets before each save
proc write_stage {name} {
  global build_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $file
  foreach clock {clk_core clk_smp clk_ahb} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format end -digits 3 >> $file
  }
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set summary {}
  foreach clock {clk_core clk_smp clk_ahb} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      lappend summary "$clock [format %.3f [get_property $path slack]]"
    }
  }
  utl::info FLW 2 "$name worst slack: [join $summary {, }]; tns [format %.3f [total_negative_slack -max]]"
}
