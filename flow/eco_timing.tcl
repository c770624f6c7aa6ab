# Timing ECO of the late kit update's ECO on its routed database after the repair (flow/eco_repair.tcl) and the antenna rounds (mk/eco.mk), in a
# session of its own, as the block's stage 9_eco does (flow/route_eco.tcl). The repair extracts with the
# corrected platform rules (one nominal deck for both corners); sign-off's corners of the ECO level read the
# kit's maximum, nominal and minimum rules with the update's 10% on met1 to met4. This session extracts the
# slow corner with the corrected maximum rules and the fast corner with the corrected minimum rules, reads the
# SDC again after the parasitics, so that the port budgets count from the same mean clock arrival as
# sign-off's, repairs setup and hold with the banned cells left out, places only new and changed cells with
# every other cell locked, and routes only the touched nets among the kept wires of the others.
source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(BLOCK_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/eco_kit.tcl
source $::env(FLOW_DIR)/guide_boxes.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/eco_fixes.tcl

# The route of the touched nets (reroute, flow/eco_lib.tcl) counts the detours of its global route; here it
# also gives the detoured nets guides within their pins' boxes (flow/guide_boxes.tcl), and the nets whose
# driver stays over its capacitance limit (capacitance_nets, flow/eco_fixes.tcl) such guides whatever
# their length.
rename detours count_detours
set capacitance_nets [dict create]
proc detours {touched} {
  global eco_timing_box_ratio eco_timing_box_excess eco_timing_box_margin signal_layers capacitance_nets
  count_detours $touched
  lassign [split $signal_layers -] first last
  set replaced [box_guides $touched $eco_timing_box_ratio $eco_timing_box_excess $eco_timing_box_margin $first $last]
  utl::info FLW 72 "$replaced touched nets get guides within their boxes"
  set boxed [box_guides $capacitance_nets 0 0 $eco_timing_box_margin $first $last]
  utl::info FLW 104 "$boxed of [dict size $capacitance_nets] nets over capacitance get guides within their boxes"
}
set kit_eco $::env(ECO_KIT)

set from eco_antenna
set name eco_timing
set eco_max_displacement $route_repair_displacement

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit_eco/setRC.tcl

# banned cells (flow/eco_kit.tcl)
set banned [read_banned $kit_eco/banned_cells.txt]
set_dont_use [concat $dont_use [dict keys $banned]]
placement_padding

# Each round extracts the routed wires, repairs on them and routes the touched nets again. A touched net can
# come back from its route longer than its estimate (route10's ECO: u_combine.front_l1_power[8], 5,941 um of
# guides for a box of 306 um, and setup -0.869 ns at sign-off's ss corner after one round, against +0.102 ns
# on the repair's estimate), so the next round repairs it on its routed wires. The rounds end when a round's
# extraction reads hold met and setup at least eco_timing_setup_reserve, or after eco_timing_rounds.
define_process_corner -ext_model_index 0 slow
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
for {set round 0} {$round <= $eco_timing_rounds} {incr round} {
  set tag ${name}_$round
  extract_spef $kit_eco/rules.openrcx.sky130A.max.calibre $build_dir/${tag}_slow.spef
  extract_spef $kit_eco/rules.openrcx.sky130A.min.calibre $build_dir/${tag}_fast.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${tag}_$corner.spef
  }
  read_sdc constraints/func.sdc
  report_stage ${tag}_start
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 6 "${tag}_start worst hold slack: [format %.3f $hold]"
  # route12's rounds stopped on setup and hold alone and left a scan-enable net at 1.82 ns of slew at ss
  # (split_slew_nets, flow/eco_lib.tcl), so a round's design rules count too.
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  utl::info FLW 90 "${tag}_start: $slew_pins pins over the slew limit, $cap_pins over capacitance"
  if {$round == $eco_timing_rounds || ($setup >= $eco_timing_setup_reserve && $hold >= 0 && $slew_pins == 0
      && $cap_pins == 0 && $round > 0)} {
    break
  }
  # The wires come off for the incremental global route, and the parasitics are read again after it starts.
  start_incremental_route [lift_wires]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${tag}_$corner.spef
  }
  read_sdc constraints/func.sdc

  record_start
  # Port registers that the corrected extraction takes too late lose buffers of their own clock chains
  # (trim_port_chains, flow/eco_fixes.tcl); the nets then take estimates and every other net its wires.
  set trimmed [trim_port_chains [port_clock_bounds constraints/func.sdc] $eco_port_clock_fill $eco_port_clock_step]
  utl::info FLW 105 "$trimmed port-register chain buffers taken out"
  if {$trimmed} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/${tag}_$corner.spef
    }
    read_sdc constraints/func.sdc
  }
  # Slew and capacitance on the corrected maximum rules, with margins, as the block's timing stage repairs on
  # the kit's (flow/route_eco.tcl): route11's ECO level had 354 pins over the slew limit and 14 over
  # capacitance at ss at sign-off, among them 24 loads of an L5 butterfly net (window[14], o21ai_4) that the
  # corrected capacitance had pushed over.
  repair_design_all -slew_margin $eco_timing_slew_margin -cap_margin $eco_timing_cap_margin
  utl::info FLW 91 "[split_slew_nets $eco_slew_buffer eco_timing_${round}_slew] buffers on nets left over the slew limit"
  repair_timing -setup -setup_margin $eco_timing_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_timing_hold_margin -repair_tns 100
  set chained [hold_chains $eco_delay_buffer $eco_timing_hold_margin $route_repair_chain_rounds \
    $route_repair_setup_reserve eco_timing_${round}_hold]
  utl::info FLW 44 "$chained buffers in hold chains"
  report_stage ${tag}_repaired
  utl::info FLW 6 "${tag}_repaired worst hold slack: [format %.3f [worst_slack -min]]"
  set capacitance_nets [capacitance_nets]

  place_changed $banned
  set touched [touched_nets $report_dir/${tag}_moved.txt]
  set touched [dict merge $touched $capacitance_nets]
  # A round that changed nothing routes nothing: its wires go back, and the next extraction would read the
  # same (route13's ECO rounds 1 and 2 each routed the block again for no change, about 10 minutes a round).
  if {![dict size $touched]} {
    restore_wires $touched
    utl::info FLW 106 "${tag}: no net touched; the rounds end"
    break
  }
  check_clock_gates
  unroute $touched
  reroute $tag $eco_repair_droute_iterations 0 $route_repair_keep_wires 0 $touched
}

write_stage $name
