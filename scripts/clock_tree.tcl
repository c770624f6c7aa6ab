source $::env(BLOCK_DIR)/setup.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set judged [expr {$corner in $::env(CLOCK_JUDGED_CORNERS)}]
set insertion_limit 3.5
set skew_limit 0.6
set failures {}

read_db $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_PATCH)] && $::env(CLOCK_PATCH) ne ""} {
  source $::env(CLOCK_PATCH)
}

# The macros have a typical view only, which stands in at every corner.
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_lib_kit {
  read_liberty $lib
}

# clock-path slew limits as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set clocks {}
    foreach object [lindex $values 1] {
      if {![catch {get_name $object} name] && [get_clocks -quiet $name] ne ""} {
        lappend clocks $name
      }
    }
    if {$clocks eq {}} {
      set clocks *
    }
    foreach clock $clocks {
      lappend clock_slew_limits $clock [lindex $values 0]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]

# parasitics from an extraction where one exists, else estimated from placement
set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# what a clock does at an input pin of a cell
proc pin_kind {cell_name pin_name} {
  global pin_kinds
  if {![info exists pin_kinds($cell_name/$pin_name)]} {
    set lib_cell [get_lib_cells -quiet */$cell_name]
    set lib_pin [get_lib_pins -quiet */$cell_name/$pin_name]
    if {$lib_cell eq "" || $lib_pin eq ""} {
      set kind other
    } elseif {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $lib_pin is_register_clock]} {
      set kind sink
    } elseif {[get_property $lib_pin is_clock]} {
      set kind gate
    } else {
      set kind other
    }
    set pin_kinds($cell_name/$pin_name) $kind
  }
  return $pin_kinds($cell_name/$pin_name)
}

# Walk each tree from its port through buffers, inverters and clock gates. Every pin passed on the way
# belongs to the tree. A register clock pin is a sink, with the sense of the port's rising edge.
proc walk_tree {port} {
  set tree_pins {}
  set sinks {}
  set other {}
  set level [list [get_nets [[[sta::sta_to_db_port [get_ports $port]] getNet] getName]] 0]
  while {[llength $level]} {
    set next_level {}
    foreach {net inverted} $level {
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set kind [pin_kind [get_property $cell ref_name] [get_property $pin lib_pin_name]]
        if {$kind eq "buffer" || $kind eq "inverter" || $kind eq "gate"} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne "" && $output_net ne "NULL"} {
              lappend next_level $output_net [expr {$inverted ^ ($kind eq "inverter")}]
            }
          }
        } elseif {$kind eq "sink"} {
          lappend sinks $pin $inverted
        } else {
          lappend other $pin
        }
      }
    }
    set level $next_level
  }
  return [list $tree_pins $sinks $other]
}

foreach clock {clk_core clk_smp clk_ahb} {
  lassign [walk_tree $clock] tree_pins sinks other
  set earliest ""
  set latest ""
  set macros 0
  foreach {pin inverted} $sinks {
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    }
  }
  set count [expr {[llength $sinks] / 2}]
  if {$count == 0} {
    lappend failures "$clock reaches no register"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s %s: insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns, %d sinks with %d macro clock pins" \
    $clock $mode $corner $latest $latest_pin $earliest $earliest_pin $skew $count $macros]
  if {[llength $other]} {
    puts "$clock also reaches [llength $other] data pins, such as [get_full_name [lindex $other 0]]"
  }
  if {$clock eq "clk_core" && $judged} {
    if {$latest > $insertion_limit} {
      lappend failures [format "clk_core insertion %.3f ns at %s over %.1f ns" $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk_core skew %.3f ns over %.1f ns" $skew $skew_limit]
    }
  }

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limit ""
  foreach {name value} $clock_slew_limits {
    if {[string match $name $clock] && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    puts [format "%s %s %s: largest clock slew %.3f ns at %s of %d tree pins, no clock-path limit set" \
      $clock $mode $corner $worst_slew $worst_pin [llength $tree_pins]]
    continue
  }
  set over 0
  foreach pin $tree_pins {
    if {[get_property $pin slew_max] > $limit} {
      incr over
    }
  }
  puts [format "%s %s %s: largest clock slew %.3f ns at %s of %d tree pins, %d over the limit of %.3f ns" \
    $clock $mode $corner $worst_slew $worst_pin [llength $tree_pins] $over $limit]
  if {$over} {
    lappend failures [format "%s slew %.3f ns at %s over the clock-path limit of %.3f ns, %d pins over" \
      $clock $worst_slew $worst_pin $limit $over]
  }
}
puts "$mode $corner: parasitics $parasitics[expr {$judged ? {} : {, insertion and skew not judged at this corner}}]"

foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
