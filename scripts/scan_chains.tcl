source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
  source $::env(SCAN_PATCH)
}
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)
set failures {}

# the cell library tells buffers from inverters in the chains
read_liberty $cell_lib(slow)
source [file join [file dirname [info script]] scan_trace.tcl]

# The flops without reset and the macros that feed the function input of a flop, through combinational
# cells. They hold unknown values after reset, so a chain end that loads from them drives scan_out unknown.
proc unknown_sources {flop} {
  set pending [list [[$flop findITerm D] getNet]]
  set sources {}
  set visited 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    if {[incr visited] > 50000} {
      return [list "more than 50000 nets"]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} {
        lappend sources [scan_plain_name $driver]
      } elseif {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL" || [$driver findITerm GATE_N] ne "NULL"} {
        if {[$driver findITerm RESET_B] eq "NULL" && [$driver findITerm SET_B] eq "NULL"} {
          lappend sources [scan_plain_name $driver]
        }
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# trace every chain from its scan input
set lengths {}
set traced 0
set chain_file [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set trace [scan_trace $block $chain]
  lappend failures {*}[dict get $trace problems]
  set flops [dict get $trace flops]
  set latches [dict get $trace latches]
  set end [dict get $trace end]
  set length [llength $flops]
  lappend lengths $length
  incr traced $length
  set last [expr {$length ? [scan_plain_name [lindex $flops end]] : "none"}]
  puts "chain $chain: $length flops, $latches lockup latches, scan_in\[$chain\] to [expr {$end eq {} ? {nothing} : $end}], last flop $last"
  puts $chain_file "chain $chain $length"
  foreach flop $flops {
    puts $chain_file "  [scan_plain_name $flop]"
  }

  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain from scan_in\[$chain\] ends at [expr {$end eq {} ? {no scan output} : $end}] after $length flops"
  }

  # The first stage of a synchronizer can be metastable in function mode, so it must not drive a port.
  if {[regexp {u_sync.*stage\[0\]} $last] || [regexp {(^|\.)u_rst_[a-z]+\.stage\[0\]} $last]} {
    lappend failures "chain $chain ends on the synchronizer first stage $last"
  }

  # Without a reset or set on the last flop, scan_out stays unknown after reset.
  if {$length && [[lindex $flops end] findITerm RESET_B] eq "NULL" && [[lindex $flops end] findITerm SET_B] eq "NULL"} {
    lappend failures "chain $chain ends on $last, a flop without reset"
  } elseif {$length} {
    set sources [unknown_sources [lindex $flops end]]
    if {[llength $sources]} {
      lappend failures "chain $chain ends on $last, which loads from [llength $sources] cells unknown after reset\
        ([join [lrange $sources 0 2] {, }][expr {[llength $sources] > 3 ? ", ..." : ""}])"
    }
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
