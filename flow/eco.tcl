source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
set kit_eco $::env(ECO_KIT)

# A first pass on a congested layout may stop the router early, and leave out antenna rounds and setup repair.
foreach {name variable} {
  ECO_DROUTE_ITERATIONS eco_droute_iterations
  ECO_ANTENNA_ROUNDS eco_antenna_rounds
  ECO_SETUP_REPAIR eco_setup_repair
} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

read_db $build_dir/0_signed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $kit_eco/setRC.tcl

# banned cells
set banned [dict create]
set channel [open $kit_eco/banned_cells.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    dict set banned [lindex $line 0] [lrange $line 1 2]
  }
}
close $channel
if {[dict size $banned] == 0} {
  utl::error FLW 40 "$kit_eco/banned_cells.txt lists no cell"
}
set_dont_use [concat $dont_use [dict keys $banned]]

# start state: each cell's master and place apart from fill, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cell [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set start_cell [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# timing of the signed-off layout, on its own parasitics and on the corrected rules
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_signed.spef
}
report_stage 0_signed
utl::info FLW 6 "0_signed worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_eco/rcx_patterns.rules
write_spef $build_dir/0_corrected.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/0_corrected.spef
}
report_stage 0_corrected
utl::info FLW 6 "0_corrected worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# Banned instances are replaced in place, ahead of the incremental global route, since the estimator
# refuses to repair after cells that changed under it (EST-0104).
remove_fillers
set replaced [dict create delay 0 xor 0 xnor 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  lassign [dict get $banned $master] class replacement
  if {$class eq "delay"} {
    set replacement $eco_delay_buffer
  }
  $inst swapMaster [[ord::get_db] findMaster $replacement]
  dict incr replaced $class
}
utl::info FLW 41 "replaced [dict get $replaced delay] delay buffers by $eco_delay_buffer,\
  [dict get $replaced xor] xor and [dict get $replaced xnor] xnor gates by drive 2"

# from here the corrected layer rc estimates the wires on the global routes
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage eco_swapped
utl::info FLW 6 "eco_swapped worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# repair with the permitted cells
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns
}

# Repair leaves some hold endpoints (RSZ-0064). Each of them gets a chain of the buffer at its pin, one more
# buffer in each round, while its setup slack keeps the reserve.
set chained 0
for {set round 0} {$round < $eco_chain_rounds} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [$path pin]
  }
  set inserted 0
  foreach pin $ends {
    if {[get_property $pin slack_max] < $eco_chain_setup_reserve} {
      continue
    }
    insert_buffer -buffer_cell $eco_delay_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$chained -net_name eco_hold_net_$chained
    incr chained
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
utl::info FLW 44 "$chained buffers in hold chains"

estimate_parasitics -global_routing
report_stage eco_repaired
utl::info FLW 6 "eco_repaired worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"

# the repaired netlist before placement, to study a placement that fails
write_db $build_dir/eco_repaired.odb

# macros with their keep-outs
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}

proc stranded {inst} {
  global keepouts core
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    return 1
  }
  foreach area $keepouts {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

# Legalizes the named cells with every other cell locked, and returns those that the placer could not place.
proc place_only {names} {
  global block eco_max_displacement report_dir
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set report $report_dir/eco_placement.json
  file delete $report
  catch {detailed_placement -max_displacement $eco_max_displacement -report_file_name $report}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set failed {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]*)"} [read $channel]] {
      lappend failed $name
    }
    close $channel
  }
  return $failed
}

# Only new and changed cells move. Those that repair left in a macro's keep-out go first, since they
# compete for the few free sites at the macro's edges. A cell that no pass places is tried alone, and
# then at each smaller drive of its family, which needs a shorter gap.
set moving [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ([dict exists $start_cell $name]
      && [lindex [dict get $start_cell $name] 0] eq [[$inst getMaster] getName])} {
    continue
  }
  dict set moving $name 1
  if {[stranded $inst]} {
    dict set first $name 1
  }
}
utl::info FLW 45 "[dict size $moving] cells to place, [dict size $first] of them in keep-outs or outside the core"
set_placement_padding -masters $tie_cell -left 1 -right 1
place_only $first
set failed [place_only $moving]
set smaller 0
foreach name $failed {
  set inst [$block findInst $name]
  set family [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
  set drives {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[regexp "^${family}_(\\d+)\$" $other -> drive] && $drive < [regsub {^.*_} [[$inst getMaster] getName] {}]
          && ![dict exists $banned $other]} {
        lappend drives [list $drive $master]
      }
    }
  }
  set placed [expr {![llength [place_only [dict create $name 1]]]}]
  foreach entry [lsort -integer -decreasing -index 0 $drives] {
    if {$placed} {
      break
    }
    $inst swapMaster [lindex $entry 1]
    incr smaller
    set placed [expr {![llength [place_only [dict create $name 1]]]}]
  }
  if {!$placed} {
    utl::error FLW 46 "no legal place for $name within $eco_max_displacement um"
  }
}
utl::info FLW 47 "[llength $failed] cells placed alone, $smaller smaller drives tried to fit them"
check_placement

# cells added, resized and moved, and the nets whose pins changed or moved
set added 0
set resized 0
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cell $name]} {
    lassign [dict get $start_cell $name] master location orient
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      set changed 1
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
      set changed 1
    }
    if {!$changed} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $start_pins [$net getName]]
      || [dict get $start_pins [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}

# The router misreads some wires that end in an extension (DRT-1010, seen at the SRAM pins), so every
# such wire is routed again too.
set extended 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] $net
      incr extended
      break
    }
  }
}

set removed 0
dict for {name cell} $start_cell {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 42 "$added cells added, $resized resized, [llength $moved] moved and $removed removed;\
  [dict size $touched] nets to route again, $extended of them for their wire ends"
set channel [open $report_dir/eco_moved.txt w]
puts $channel [join $moved \n]
close $channel

# clock gates stay as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *dlclkp* [[$inst getMaster] getName]]
      && (![dict exists $start_cell $name] || [dict get $start_cell $name] ne
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
    utl::error FLW 43 "clock gate $name was added or changed"
  }
}

# touched nets only, since the router keeps every net that still has its wires
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

set arguments [list -droute_end_iter $eco_droute_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$arguments
}
check_antennas -report_file $report_dir/eco_antennas.txt

filler_placement $fill_cells
check_placement
global_connect

# the database and the DEF before extraction, which drops the router's patches
write_stage 6_final
write_def $build_dir/6_final.def

# timing on the corrected extraction
extract_parasitics -ext_model_file $kit_eco/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/6_final_hold.txt
utl::info FLW 6 "6_final worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3]"
