# Port registers' clock arrivals on the routed database (the repair stage, flow/route_repair.tcl).
#
# Sign-off's clock check holds, for each clock at every corner, the clock arrivals of the registers on port
# paths within a bound of the mean arrival over all the clock's registers ('signoff help timing', check
# clocks: 3% of the period or 500 ps with macros; the SDC's helper gives that mean as mean_clock_arrival).
# route8's final layout missed it at ss: clk_core's 13 port registers, which are the scan chains' first and
# last flops on that clock, arrived from 3.711 to 5.714 ns, and clk_smp's 11 sample registers from 2.939 to
# 4.380 ns (flow's nominal extraction; runs/route9.rst). route9b to route10 aimed at the latest port
# register and so pushed the early ones out of the window on the other side (route10: 1.192 ns at ss,
# runs/route10.rst). Each round now aims at the mean of the slow corner: a port register that arrives more
# than the bound times port_clock_fill ahead of it gets a chain of clock buffers of its own ahead of its
# clock pin, as long as its lag needs, and one that arrives that much after it is moved one level up its
# clock tree (onto the input net of the buffer that clocks it) where the buffer's input arrival lies nearer
# the mean, until the window closes or the rounds end.
# Port registers are the endpoints of timed paths from the clock's input ports and the startpoints of
# timed paths to its output ports, clocks and resets aside; a register that scan and function paths both
# reach counts once.

# port registers of each clock: dict clock -> list of register instance names
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match clk_* $name] || [string match rst_* $name]} {
      continue
    }
    set pins {}
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    } else {
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path startpoint]
      }
    }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        continue
      }
      set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set clock_pin [get_pins -quiet $instance/CLK]
      if {$clock_pin eq "" || ![string match *df* [get_property [get_cells $instance] ref_name]]} {
        continue
      }
      foreach clock [get_property $clock_pin clocks] {
        set clock_name [get_full_name $clock]
        if {![dict exists $registers $clock_name] || $instance ni [dict get $registers $clock_name]} {
          dict lappend registers $clock_name $instance
        }
      }
    }
  }
  return $registers
}

proc clock_arrival {instance} {
  return [get_property [get_pins $instance/CLK] arrival_max_rise]
}

# The bound of each clock in function mode: 3% of its period or 500 ps, the larger, since the block has
# macros. The periods come from the function-mode SDC, so that the shift session, whose tester clock has
# another period, keeps the function mode's bounds.
proc port_clock_bounds {sdc} {
  set bounds [dict create]
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $line -> clock period]} {
      dict set bounds $clock [expr {max(0.03 * $period, 0.5)}]
    }
  }
  close $channel
  return $bounds
}

# Brings the port registers of every clock within fill times the bound of the clock's mean arrival at the
# slow corner, with the session's extraction in spef: each round gives each register that arrives more than
# that ahead of the mean as many buffers as its lag needs at the last round's delay per buffer (step at
# first), and moves each one that arrives more than that after it one level up its tree where that brings it
# nearer. Returns the number of buffers added and registers moved.
proc balance_port_registers {bounds buffer fill step rounds spef pin_limit pin_buffer} {
  set block [ord::get_db_block]
  set registers [port_registers]
  set added 0
  dict for {clock names} $registers {
    if {![dict exists $bounds $clock]} {
      utl::error FLW 60 "no port-register bound for $clock"
    }
    set bound [dict get $bounds $clock]
    set chains [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
      set mean [mean_clock_arrival $clock slow]
      set arrivals [lmap name $names {clock_arrival $name}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set spread [expr {max($latest - $mean, $mean - $earliest)}]
      # delay per buffer seen in the last round
      set gains {}
      dict for {name entry} $chains {
        lassign $entry before count
        set gain [expr {([clock_arrival $name] - $before) / $count}]
        if {$gain > 0.02} {
          lappend gains $gain
        }
      }
      if {[llength $gains]} {
        set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      }
      set chains [dict create]
      utl::info FLW 61 [format "%s round %d: %d port registers from %.3f to %.3f ns, mean of the clock's registers\
        %.3f, %.3f ns from it (bound %.3f), %.3f ns a buffer" $clock $round [llength $names] $earliest $latest $mean \
        $spread $bound $step]
      if {$round == $rounds || $spread <= $fill * $bound} {
        break
      }
      set floor [expr {$mean - $fill * $bound}]
      set ceiling [expr {$mean + $fill * $bound}]
      # Late registers move first, in a round of their own: a buffer inserted after a move in the same
      # session stopped with EST-0104 (inconsistent parasitics state) until the parasitics were estimated
      # and read again.
      set moved 0
      foreach name $names arrival $arrivals {
        set register [sta::sta_to_db_inst [get_cells $name]]
        if {$arrival > $ceiling} {
          # One level up the tree, through a tap buffer of its own beside the register (pin_buffer), so that
          # its clock pin keeps a sharp edge at the end of the longer wire: route11's first build connected a
          # moved register straight to the upper net, and sign-off found its clock pin at 206 ps at tt. A
          # register already on its tap has the tap moved one level up instead. The tap's delay is taken as
          # one chain buffer's (step) in the estimate.
          set clock_term [$register findITerm CLK]
          set driver [[$clock_term getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set tap ""
          if {[string match *_port_tap [[$driver getInst] getName]]} {
            set tap [$driver getInst]
            set driver [[[$tap findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
              continue
            }
          }
          set driver_inst [$driver getInst]
          set input [$driver_inst findITerm A]
          if {$input eq "NULL" || ![string match *buf* [[$driver_inst getMaster] getName]]} {
            continue
          }
          set above [expr {[get_property [get_pins [$driver_inst getName]/A] arrival_max_rise] + $step}]
          if {abs($above - $mean) >= abs($arrival - $mean)} {
            continue
          }
          set upper [get_nets -of_objects [get_pins [$driver_inst getName]/A]]
          if {$tap eq ""} {
            set pin [get_pins $name/CLK]
            set label [string map {. _ [ _ ] _ \\ {}} $name]_port_tap
            # The tap and its net are made in the database (the timer's make_net left no net that get_nets
            # finds) and connected by the timer's network edits, as insert_buffer connects.
            odb::dbNet_create [ord::get_db_block] ${label}_net
            set tap_net [get_nets ${label}_net]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin $tap_net $pin
            set tap [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $pin_buffer] $label]
            connect_pin $tap_net [get_pins $label/X]
            connect_pin $upper [get_pins $label/A]
            lassign [$register getLocation] x y
            $tap setLocation $x $y
            $tap setPlacementStatus PLACED
          } else {
            set tap_input [get_pins [$tap getName]/A]
            disconnect_pin [get_nets -of_objects $tap_input] $tap_input
            connect_pin $upper $tap_input
          }
          utl::info FLW 64 [format "%s: %.3f ns, its tap moved above %s (%.3f ns with the tap)" $name $arrival \
            [$driver_inst getName] $above]
          incr added
          incr moved
          # A buffer left without loads goes, with its net: the router stops on a net whose only pin is its
          # driver (DRT-0222, route11's first shift session, where every register of two far buffers moved).
          if {[llength [[$driver getNet] getITerms]] == 1} {
            set output [get_nets -of_objects [get_pins [$driver_inst getName]/X]]
            set input_pin [get_pins [$driver_inst getName]/A]
            disconnect_pin [get_nets -of_objects $input_pin] $input_pin
            utl::info FLW 65 "[$driver_inst getName] drives nothing now and is removed"
            delete_instance [get_cells [$driver_inst getName]]
            delete_net $output
          }
        }
      }
      # A moved register's clock pin may now see a slow edge at the end of a longer wire: it gets its own
      # buffer in the same round (sharpen_clock_pins), so that the next round measures its arrival with it.
      if {$moved} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
          read_spef -corner $corner $spef
        }
        set sharpened [sharpen_clock_pins $pin_limit $pin_buffer]
        if {$sharpened} {
          incr added $sharpened
          estimate_parasitics -placement
          foreach corner {slow fast} {
            read_spef -corner $corner $spef
          }
        }
        continue
      }
      foreach name $names arrival $arrivals {
        if {$moved || $arrival >= $floor} {
          continue
        }
        set register [sta::sta_to_db_inst [get_cells $name]]
        set count [expr {max(1, int(round(($mean - $arrival) / $step)))}]
        lassign [$register getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          set pin [get_pins $name/CLK]
          set label [string map {. _ [ _ ] _ \\ {}} $name]_port_clock_${round}_$i
          insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $label \
            -net_name ${label}_net
          [[[[$register findITerm CLK] getNet] getFirstOutput] getInst] setLocation $x $y
          incr added
        }
        dict set chains $name [list $arrival $count]
      }
      # The new nets take estimates from the placement, and every other net its extracted wires again.
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
    }
  }
  return $added
}

# Clock pins whose slew at the slow corner passes the limit each get a clock buffer of their own beside
# them. route8's one clock pin over sign-off's 150 ps at the typical corner (u_sched.det0_lag[9]_reg, 191 ps)
# had 297 ps at ss in the flow's extraction, and the next one 225 ps. Returns the number of buffers added.
proc sharpen_clock_pins {limit buffer} {
  set added 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max_rise] <= $limit} {
      continue
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max_rise]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set label [string map {. _ [ _ ] _ \\ {}} $instance]_clock_pin
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $label \
      -net_name ${label}_net
    set register [sta::sta_to_db_inst [get_cells $instance]]
    lassign [$register getLocation] x y
    [[[[$register findITerm CLK] getNet] getFirstOutput] getInst] setLocation $x $y
    utl::info FLW 62 [format "%s: %.3f ns of slew, buffered" $name $slew]
    incr added
  }
  return $added
}
