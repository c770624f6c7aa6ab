# Antenna round on the routed database, in a session of its own. Antennas are repaired on the guides
# (flow/groute.tcl); this round takes what the detailed route and the repair on the routed wires left. It runs
# in a new session because the router keeps only the nets that it reads with wires: in the session that
# routed them no net counts as read with wires, and a round there routed the whole block again (route7: from
# 142,325 violations; route8's trial: 28,000, stopped after 35 minutes). Here the router keeps every wire but
# those of the nets that got a diode, which the incremental global route routes anew.
# The late kit update's ECO (mk/eco.mk) runs the same round between its route and its final session.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set from 9_repair
set name 9_antenna
if {[info exists ::env(ANTENNA_FROM)]} {
  set from $::env(ANTENNA_FROM)
  set name $::env(ANTENNA_TO)
}

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
placement_padding

# One round at most (route_repair_antenna_rounds of the block's setup, ANTENNA_ROUNDS for the ECO): a second
# round in this session would route its nets from scratch, as above.
set rounds $route_repair_antenna_rounds
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set rounds $::env(ANTENNA_ROUNDS)
}
if {$rounds ni {0 1}} {
  utl::error FLW 54 "antenna rounds must be 0 or 1, not $rounds"
}

set violations [check_antennas -report_file $report_dir/${name}_before.txt]
utl::info FLW 51 "$violations nets over an antenna rule before the round"
if {$violations && $rounds} {
  set diodes_before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
      lappend diodes_before [$inst getName]
    }
  }
  set diodes_before [lsort $diodes_before]
  global_route -start_incremental -allow_congestion
  repair_antennas $diode_cell -ratio_margin $antenna_margin -allow_congestion
  # every net that got a diode loses its wire, so that no stale wire misses the diode's pin
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell && [lsearch -sorted $diodes_before [$inst getName]] < 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 52 "[dict size $changed] nets got new diodes"
  unroute $changed
  reroute $name $droute_iterations 0 1
  set left [check_antennas -report_file $report_dir/$name.txt]
  utl::info FLW 53 "$left nets over an antenna rule after the round"
}

write_stage $name
