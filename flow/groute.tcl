source $::env(FLOW_DIR)/common.tcl

# A trial routes a placement globally and stops early, to judge the floorplan before the tree is built.
set trial [info exists ::env(TRIAL_FROM)]
if {$trial} {
  read_db $build_dir/$::env(TRIAL_FROM).odb
  set name trial_$::env(TRIAL_FROM)
  set iterations $trial_iterations
} else {
  read_db $build_dir/7_hold.odb
  set name 8_groute
  set iterations $groute_iterations
}
set ::clock_tree_built [expr {!$trial}]
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
placement_padding

# layer adjustments here only, since the placer reads them too
# A trial may try other adjustments.
if {$trial && [info exists ::env(TRIAL_ADJUSTMENTS)]} {
  set groute_adjustments $::env(TRIAL_ADJUSTMENTS)
}
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access
# The router writes its report file only where the route overflows, so an old one goes first.
file delete -force $report_dir/${name}_congestion.rpt
global_route -congestion_iterations $iterations -congestion_report_file $report_dir/${name}_congestion.rpt \
  -allow_congestion -verbose

# The stage stops on an overflowing route, since the detailed route starts only from a clean one. The
# exception is a handful of gcells of capacity 0 over the macro edges, where a pin is reached through the
# gcell that the macro's view blocks. The detailed router reaches those pins from the channel.
# An incremental route writes no report file, so after one the congestion markers in the database are read
# instead (from_markers), which carry the same comments and are written to the report file for the record.
# A route may also let through a few gcells over by one (allowed), as the incremental route after the
# diodes may.
proc check_overflow {name stop {from_markers 0} {allowed 0}} {
  global report_dir groute_blocked_limit
  set file $report_dir/${name}_congestion.rpt
  # A route without overflow writes no report file (route11's first global route); the database's
  # congestion markers, which carry the same comments, are read then, and the file is written from them.
  if {!$from_markers && ![file exists $file]} {
    utl::info FLW 85 "$name: the router wrote no congestion report; its congestion markers are read"
    set from_markers 1
  }
  if {!$from_markers} {
    set channel [open $file]
    set report [read $channel]
    close $channel
  } else {
    set report {}
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
      foreach subcategory [$category getMarkerCategories] {
        foreach marker [$subcategory getMarkers] {
          append report [$marker getComment] \n
        }
      }
    }
    set channel [open $file w]
    puts -nonewline $channel $report
    close $channel
  }
  set overflowing [regexp -all {overflow:\d+} $report]
  set blocked [regexp -all {capacity:0 usage:\d+ overflow:\d+} $report]
  utl::info FLW 12 "$name: $overflowing overflowing gcells, $blocked of them of capacity 0"
  set over_one [regexp -all {overflow:1\M} $report]
  if {$stop && ($overflowing - $blocked > $allowed || ($allowed > 0 && $overflowing > $over_one)
                || $blocked > $groute_blocked_limit)} {
    utl::error FLW 13 "$name overflows in $overflowing gcells, $blocked of them of capacity 0"
  }
}
check_overflow $name [expr {!$trial}]
if {$trial} {
  exit
}

# Long nets keep no buffers of their own here. Buffers on every net over 500 um, on placement estimates
# and one incremental route after them, overflowed that route in six gcells at macro corners (3,369
# buffers, route8's first global route); on global-route estimates the repair routed the whole grid again for
# each buffer and had placed none after 15 minutes. The antenna repair below takes those nets.

# repair on the global-route parasitics, with the changed nets routed again
# The incremental route must allow the capacity-0 pin gcells, or it stops on them (GRT-0232). The congestion
# iterations detour some nets by millimetres, which put route6's first global route at -33.751 ns. Hold is
# left to the tree and hold stages: here each hold buffer reroutes around the same gcells, and after 10
# minutes the repair had placed 4 of them for 397 endpoints.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design_all
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {500 100}
check_placement
global_route -end_incremental -allow_congestion

# The SRAM LEFs give their inputs no gate area, so the antenna checker would pass any wire into them. Each
# input gets the area in the database and in a run-time copy of its LEF, which sign-off reads.
foreach master_name $sram_masters {
  set master [[ord::get_db] findMaster $master_name]
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && ![$term hasDefaultAntennaModel]} {
      [$term createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
    }
  }
}
foreach lef $sram_lef {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regsub -all {(\n\s*DIRECTION\s+INPUT\s*;)} $text "\\1\n      ANTENNAGATEAREA $sram_gate_area ;" text
  set channel [open $build_dir/sram/[file tail $lef] w]
  puts -nonewline $channel $text
  close $channel
}

# Antennas are repaired on the guides, ahead of the detailed route, since each repair after it routes the
# diodes' nets again. The repair breaks a long wire on met1 to met3 by a jumper to the layer above it, and
# puts diodes at the gates that remain. On route7's global route, five rounds took 162 s and left 149 of
# 2,014 nets, with 28,084 diodes, since most of the nets ran 0.5 to 2.25 mm from a repair buffer. route6's
# repair here had looped on its nine capacity-0 pin gcells for 25 minutes; route7 has two. Timing is
# repaired again after it, since the diodes load the nets.
check_antennas -report_file $report_dir/8_groute_antennas_before.txt
repair_antennas $diode_cell -iterations $groute_antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_antennas -report_file $report_dir/8_groute_antennas.txt
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design_all
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {500 100}
check_placement
global_route -end_incremental -allow_congestion
# The diodes stand beside the gates, where the incremental route may leave a few gcells over by one, which
# the detailed router takes; up to 20 of them pass, and each is in the stage's report.
check_overflow 8_groute_final 1 1 20

estimate_parasitics -global_routing
report_stage 8_groute
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/8_groute_hold.txt
utl::info FLW 6 "8_groute worst hold slack: [format %.3f [worst_slack -min]]"

write_stage 8_groute
