# Fixes that only the late kit update's timing ECO (flow/eco_timing.tcl) makes, kept out of the procedures
# that the block's stages share (flow/eco_lib.tcl, flow/port_clocks.tcl), so that the block's stage keys
# stay as they are.

# Port registers that the corrected extraction takes late. The block's repair stage aims the port registers
# at the mean clock arrival on the flow's nominal extraction and gives early ones chains of clock buffers of
# their own (balance_port_registers, flow/port_clocks.tcl). Under the corrected maximum rules route13's ECO
# level read one of them, u_regs.state[1]_reg behind a chain of five clkbuf_1, at 3.386 ns against a mean of
# 2.778 ns, 0.607 ns off against sign-off's bound of 0.600 ns at ss (runs/route13.rst). Each port register
# that arrives more than fill times its clock's bound after the mean at the slow corner loses, from the
# register's end of its own chain, as many chain buffers as its lateness over that needs at step ns a buffer.
# Only buffers of such a chain that drive nothing but the next one or the register are taken out; the clock
# tree above them stays. Needs flow/port_clocks.tcl and the SDC's mean_clock_arrival. Returns the number of
# buffers taken out.
proc trim_port_chains {bounds fill step} {
  set block [ord::get_db_block]
  set removed 0
  dict for {clock names} [port_registers] {
    if {![dict exists $bounds $clock]} {
      utl::error FLW 100 "no port-register bound for $clock"
    }
    set bound [dict get $bounds $clock]
    set mean [mean_clock_arrival $clock slow]
    set latest 0
    foreach name $names {
      set arrival [clock_arrival $name]
      set latest [expr {max($latest, $arrival - $mean)}]
      set excess [expr {$arrival - $mean - $fill * $bound}]
      if {$excess <= 0} {
        continue
      }
      set count [expr {int(ceil($excess / $step))}]
      set register [sta::sta_to_db_inst [get_cells $name]]
      set taken {}
      while {[llength $taken] < $count} {
        set net [[$register findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        set buffer_name [$buffer getName]
        if {![string match *_port_clock_* $buffer_name] || [llength [$net getITerms]] != 2
            || [llength [$net getBTerms]]} {
          break
        }
        set pin [get_pins $name/CLK]
        set input [get_pins $buffer_name/A]
        set upper [get_nets -of_objects $input]
        set lower [get_nets -of_objects [get_pins $buffer_name/X]]
        disconnect_pin $lower $pin
        disconnect_pin $upper $input
        delete_instance [get_cells $buffer_name]
        delete_net $lower
        connect_pin $upper $pin
        lappend taken $buffer_name
      }
      utl::info FLW 101 [format "%s: %s port register %s at %.3f ns, %.3f ns after the mean (bound %.3f, aim %.3f);\
        %d of %d chain buffers taken out: %s" $clock [expr {[llength $taken] ? "" : "no chain on"}] $name $arrival \
        [expr {$arrival - $mean}] $bound [expr {$fill * $bound}] [llength $taken] $count [join $taken {, }]]
      incr removed [llength $taken]
    }
    utl::info FLW 102 [format "%s: %d port registers, the latest %.3f ns after the mean %.3f ns (bound %.3f)" \
      $clock [llength $names] $latest $mean $bound]
  }
  return $removed
}

# Nets whose driver is over its capacitance limit once the design repair has run: the repair leaves a
# macro's output (route13's ECO level: the L1 surface SRAM's dout1[0], 54.51 fF at ss against 27.56 fF, on
# a 43 um net that the ECO's route of the whole block sent 220 um round to the east). They are routed again
# within their pins' box. Returns a dict of net name to net.
proc capacitance_nets {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
      utl::info FLW 103 "$pin_name over its capacitance limit after the repair: [$net getName] is routed again within its pins' box"
    }
  }
  return $nets
}
