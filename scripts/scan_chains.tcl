source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
  source $::env(SCAN_PATCH)
}
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)
set failures {}

# Buffers and the delay cells of hold repair both have one input A and one output X.
proc is_buffer {master} {
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals [$mterm getName]
    }
  }
  return [expr {[lsort $signals] eq {A X}}]
}

# the next scan element after a net, through buffers: a flop, a lockup latch or a scan output
proc next_element {net} {
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next_level {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return [list out [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop $inst]
        }
        if {$pin eq "D" && [string match "sky130_fd_sc_hd__dlxtn_*" $master]} {
          return [list latch $inst]
        }
        if {$pin eq "A" && [is_buffer [$inst getMaster]] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next_level [[$inst findITerm X] getNet]
        }
      }
    }
    set level $next_level
  }
  return [list none ""]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# trace every chain from its scan input
set lengths {}
set traced 0
set chain_file [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set latches 0
  set end ""
  while {1} {
    lassign [next_element $net] kind object
    if {$kind eq "flop"} {
      lappend flops $object
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
    } else {
      set end $object
      break
    }
    if {$net eq "NULL" || [llength $flops] > 100000} {
      break
    }
  }
  set length [llength $flops]
  lappend lengths $length
  incr traced $length
  set last [expr {$length ? [plain_name [lindex $flops end]] : "none"}]
  puts "chain $chain: $length flops, $latches lockup latches, scan_in\[$chain\] to [expr {$end eq {} ? {nothing} : $end}], last flop $last"
  puts $chain_file "chain $chain $length"
  foreach flop $flops {
    puts $chain_file "  [plain_name $flop]"
  }

  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain from scan_in\[$chain\] ends at [expr {$end eq {} ? {no scan output} : $end}] after $length flops"
  }

  # The first stage of a synchronizer can be metastable in function mode, so it must not drive a port.
  if {[regexp {u_sync.*stage\[0\]} $last] || [regexp {(^|\.)u_rst_[a-z]+\.stage\[0\]} $last]} {
    lappend failures "chain $chain ends on the synchronizer first stage $last"
  }
}
close $chain_file

# chain lengths
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  lappend failures "chain lengths from $shortest to $longest flops, more than one flop apart"
}

# every scan flop in a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != $traced} {
  lappend failures "[expr {$scan_flops - $traced}] of $scan_flops scan flops are in no chain"
}

# lengths as the flow recorded them at stitching
if {![info exists ::env(SCAN_REPORT)] || $::env(SCAN_REPORT) eq ""} {
  puts "no stitching report to compare with"
} elseif {![file exists $::env(SCAN_REPORT)]} {
  lappend failures "no stitching report $::env(SCAN_REPORT)"
} else {
  set channel [open $::env(SCAN_REPORT)]
  set recorded {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) ([0-9]+) flops} $line -> chain length]} {
      dict set recorded $chain $length
    }
  }
  close $channel
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $recorded $chain] || [dict get $recorded $chain] != [lindex $lengths $chain]} {
      lappend failures "chain $chain has [lindex $lengths $chain] flops, the stitching report [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {none}}]"
    }
  }
}

# plusargs for the shift bench
set arguments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend arguments "+length$chain=[lindex $lengths $chain]"
}
set channel [open $out_dir/lengths.args w]
puts $channel [join $arguments " "]
close $channel

puts "$traced of $scan_flops scan flops in $scan_chains chains of $shortest to $longest flops"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
