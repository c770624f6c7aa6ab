# Antenna diodes from the checker's report on the detailed wires, for a session that routes the changed
# nets again (the late kit ECO, flow/eco.tcl).
#
# The global-route stage repairs antennas on the guides (flow/groute.tcl), and the detailed route then
# leaves new ones: 491 nets on route8's 9_droute. A round of repair_antennas after the detailed route
# placed its diodes with the legalizer, which moved other cells under the standing wires, and routed their
# nets from an incremental global route over the standing wires; its router was stopped at 2,909
# violations (runs/route8.rst). Here each gate pin that the checker reports over a rule gets one diode of
# its own, which starts at the pin's cell and is placed with every other cell locked (place_changed in
# flow/eco_lib.tcl). Its net then counts as touched, so the session routes it again with the diode.

# violating gate pins of each net in a check_antennas report: dict net -> list of instance/pin names
proc antenna_violations {report} {
  set violations [dict create]
  set channel [open $report]
  set net ""
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      if {![dict exists $violations $net] || $pin ni [dict get $violations $net]} {
        dict lappend violations $net $pin
      }
    }
  }
  close $channel
  return $violations
}

# One diode at each violating pin. Returns the number of diodes.
proc insert_antenna_diodes {report diode_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]
  set violations [antenna_violations $report]
  set count 0
  dict for {net_name pins} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 64 "antenna report names net $net_name, which the database lacks"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 65 "antenna report names pin $pin, whose cell the database lacks"
      }
      set diode [odb::dbInst_create $block $master antenna_diode_$count]
      [$diode findITerm $diode_pin] connect $net
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 66 "$count diodes at the violating pins of [dict size $violations] nets"
  return $count
}
