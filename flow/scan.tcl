set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc buffered_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc add_buffer {name from to} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $to
  return $inst
}

# Test inputs are constant in function mode, where buffer_ports leaves them alone, so they get their
# input buffers here.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
    continue
  }
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach term $loads {
    $term disconnect
    $term connect $buffered
  }
  set buffer [add_buffer ${port}_buffer $net $buffered]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  $buffer setLocation [[$pin getBBox] xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
}

# True where the function input of a flop depends on nothing but reset flops and ports, so that a chain
# ending there gives a known scan_out after reset. A cone too large to follow counts as unknown.
proc known_after_reset {flop} {
  set queue [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 300} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
      if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} {
        return 0
      }
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend queue [$term getNet]
      }
    }
  }
  return 1
}

# scan flops by clock, placed order within each: bands of rows, alternating in x
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set port_clock [lindex $scan_clock_order end]
set others {}
foreach clock $scan_clock_order {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst $clock]
  }
  # band first, then the position along the band: lsort is stable, so the band's sort comes last (route10
  # and before sorted the other way round, which ordered the chains by x over the whole die, runs/route11.rst)
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  if {$clock eq $port_clock} {
    set port_flops $flops
  } else {
    lappend others {*}$flops
  }
}

proc synchronizer {member} {
  return [regexp {_sync|u_rst_} [[lindex $member 2] getName]]
}

# chains of equal length within one flop
# The scan outputs are timed against the last clock of the order, so every chain ends in that domain. The
# flops of the other clocks open the first chains, at most half of each, and the rest of every chain comes
# from the last clock.
set count [expr {[llength $others] + [llength $port_flops]}]
set share [expr {($count / $scan_chains) / 2}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set members [lrange $others 0 [expr {min($share, $length) - 1}]]
  set others [lrange $others [llength $members] end]
  set fill [expr {$length - [llength $members]}]
  lappend members {*}[lrange $port_flops 0 [expr {$fill - 1}]]
  set port_flops [lrange $port_flops $fill end]

  # A synchronizer flop may feed nothing but its next stage, so it never stands before a lockup latch. The
  # last plain flop of its domain takes its place.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    if {[lindex $members $index 3] ne [lindex $members $index+1 3] && [synchronizer [lindex $members $index]]} {
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        if {[lindex $members $other 3] eq [lindex $members $index 3] && ![synchronizer [lindex $members $other]]} {
          set swap [lindex $members $other]
          lset members $other [lindex $members $index]
          lset members $index $swap
          break
        }
      }
    }
  }

  # A chain ends on a reset flop whose input holds only reset state, so that scan_out is known after reset,
  # and never on a synchronizer. The last such flop trades places with the chain's last one.
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    set member [lindex $members $index]
    set inst [lindex $member 2]
    if {[lindex $member 3] eq $port_clock && ![synchronizer $member] && [$inst findITerm RESET_B] ne "NULL" &&
        [known_after_reset $inst]} {
      break
    }
  }
  set last [expr {[llength $members] - 1}]
  set swap [lindex $members $index]
  lset members $index [lindex $members $last]
  lset members $last $swap
  lappend chains $members
}
if {[llength $others] || [llength $port_flops]} {
  utl::error FLW 9 "[expr {[llength $others] + [llength $port_flops]}] scan flops left out of the chains"
}

# stitch
set enable [buffered_net scan_en]
set report [open $report_dir/scan_chains.txt w]
set lockups 0
set stale {}
# hop lengths between successive flops of a chain at the global placement's positions
set hop_total 0.0
set hop_longest 0.0
set hops_long 0
set chain 0
foreach members $chains {
  puts $report "chain $chain [llength $members] flops"
  set net [odb::dbNet_create $block scan_in_$chain]
  set buffer [add_buffer scan_in_buffer_$chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $net]
  $buffer setLocation {*}[[lindex $members 0 2] getLocation]
  $buffer setPlacementStatus PLACED
  set previous ""
  foreach member $members {
    lassign $member row key inst clock
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      # lockup latch on the launching clock where the chain changes domain
      set source [lindex $previous 2]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q_$lockups]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName] [lindex $previous 3] to $clock"
      incr lockups
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    puts $report "  [$inst getName] $clock"
    if {$previous ne ""} {
      lassign [[lindex $previous 2] getLocation] px py
      lassign [$inst getLocation] x y
      set hop [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
      set hop_total [expr {$hop_total + $hop}]
      set hop_longest [expr {max($hop_longest, $hop)}]
      if {$hop > 300} {
        incr hops_long
      }
    }
    set net [[$inst findITerm Q] getNet]
    set previous $member
  }

  # the last flop takes over the scan output from the tie cell of the netlist
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$output getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X"} {
    set input [[$driver getInst] findITerm A]
    lappend stale [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [add_buffer scan_out_buffer_$chain $net $output]
    $buffer setLocation {*}[[lindex $members end 2] getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr chain
}
close $report

foreach net [lsort -unique $stale] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
}
utl::info FLW 3 "stitched $count scan flops into $scan_chains chains with $lockups lockup latches"
utl::info FLW 84 [format "scan hops at global placement: %.1f mm in all, longest %.1f um, %d over 300 um" \
  [expr {$hop_total / 1000.0}] $hop_longest $hops_long]
