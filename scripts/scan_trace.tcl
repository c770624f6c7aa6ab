# Repair and hold fixing put buffers and delay cells into the chains after stitching. A cell with one signal
# input and one signal output is passed by its liberty function, which needs a library read beforehand. Such
# a cell without a liberty cell stops the session, since the chain would otherwise end there unexplained.
proc scan_stage_kind {master} {
  global scan_stage_kinds
  set name [$master getName]
  if {[info exists scan_stage_kinds($name)]} {
    return $scan_stage_kinds($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set kind other
  set cell [sta::find_liberty_cell $name]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && $cell eq "NULL"} {
    error "scan trace: $name has no liberty cell, so the chain can't be traced through it"
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set port [$cell find_liberty_port [lindex $outputs 0]]
    set function [expr {$port eq "NULL" ? "" : [string map {" " "" ( "" ) ""} [$port function]]}]
    set input [lindex $inputs 0]
    if {$function eq $input} {
      set kind buffer
    } elseif {$function in [list "!$input" "$input'"]} {
      set kind inverter
    }
  }
  set scan_stage_kinds($name) [list $kind [lindex $inputs 0] [lindex $outputs 0]]
  return $scan_stage_kinds($name)
}

# the nearest scan elements that a net reaches through buffers and inverters, each as {kind object inverters}
# with kind flop (at SCD), latch (a lockup latch at D) or out (a scan output). Up to 64 cells deep: the late
# kit ECO's hold repair on route9a put 19 buffers in a row between u_sync_core_smp.stage[1]_reg and the
# next flop of chain 0, and a limit of 16 ended five chains there.
proc scan_next {net} {
  set level [list [list $net {}]]
  for {set depth 0} {$depth < 64 && [llength $level]} {incr depth} {
    set found {}
    set next_level {}
    foreach entry $level {
      lassign $entry net inverters
      foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          lappend found [list out [$bterm getName] $inverters]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inverters]
          continue
        }
        if {$pin eq "D" && [string match "sky130_fd_sc_hd__dlxtn_*" [$master getName]]} {
          lappend found [list latch $inst $inverters]
          continue
        }
        lassign [scan_stage_kind $master] kind input output
        if {$kind eq "other" || $pin ne $input} {
          continue
        }
        set driven [[$inst findITerm $output] getNet]
        if {$driven eq "NULL"} {
          continue
        }
        if {$kind eq "inverter"} {
          lappend next_level [list $driven [concat $inverters [list $inst]]]
        } else {
          lappend next_level [list $driven $inverters]
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set level $next_level
  }
  return {}
}

proc scan_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# one chain from its scan input, as a dict: flops, latches, end (the scan output reached or "") and
# problems (a list of messages)
proc scan_trace {block chain} {
  set result [dict create flops {} latches 0 end "" problems {}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict lappend result problems "scan_in\[$chain\] is missing or unconnected"
    return $result
  }
  set net [$bterm getNet]
  set after "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set found [scan_next $net]
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      set names [lmap element $found {expr {[lindex $element 0] eq "out" ? [lindex $element 1] : [scan_plain_name [lindex $element 1]]}}]
      dict lappend result problems "chain $chain forks after $after into [join $names {, }]"
      break
    }
    lassign [lindex $found 0] kind object inverters
    foreach inverter $inverters {
      dict lappend result problems "chain $chain passes the inverter [scan_plain_name $inverter] ([[$inverter getMaster] getName]) after $after"
    }
    if {$kind eq "out"} {
      dict set result end $object
      break
    }
    if {[info exists seen($object)]} {
      dict lappend result problems "chain $chain loops back to [scan_plain_name $object]"
      break
    }
    set seen($object) 1
    if {$kind eq "flop"} {
      dict lappend result flops $object
    } else {
      dict incr result latches
    }
    set after [scan_plain_name $object]
    set net [[$object findITerm Q] getNet]
  }
  return $result
}
