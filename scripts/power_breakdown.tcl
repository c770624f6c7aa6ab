source $::env(BLOCK_DIR)/setup.tcl
set work $::env(POWER_WORK)
set out $::env(POWER_OUT)
set record $::env(POWER_RECORD)
set run_name $::env(POWER_RUN_NAME)
file mkdir $out

read_db $::env(POWER_ODB)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_lib_kit {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(POWER_SPEF)

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set instances [$block getInsts]

# units by instance name
proc unit_of_name {name} {
  foreach prefix {u_corr_l1 u_corr_l5 u_sched u_combine u_regs u_capture u_snapshot} {
    if {[string match $prefix.* $name]} {
      return $prefix
    }
  }
  foreach {pattern unit} {u_rst_* "reset synchronizers" u_sync_* "top crossings" scan_lockup* "scan lockups"
                          clkload* "clock tree"} {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc is_clock_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_} $master]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock port at the root of a net, through the clock buffers and gates that drive it
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root_of($name) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {clk_core clk_smp clk_ahb}} {
      set root_of($name) [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [clock_input $driver]
      if {[is_clock_cell [[$driver getMaster] getName]] && $input ne "NULL"} {
        set root_of($name) [clock_root $input]
      }
    }
  }
  return $root_of($name)
}

# classes, and the units and domains of named cells
foreach inst $instances {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set unit($name) [unit_of_name $name]
  set domain($name) ""
  if {[string match sky130_sram* $master]} {
    set class($name) macro
  } elseif {[regexp {__(tap|fill|decap|diode|conb)} $master]} {
    set class($name) physical
  } elseif {[regexp {__(s?df|dlx|dlrt|ed)} $master]} {
    set class($name) sequential
  } else {
    set class($name) combinational
  }
  if {$class($name) in {sequential macro}} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE clk0 clk1} && [$iterm getNet] ne "NULL"} {
        set domain($name) [clock_root [$iterm getNet]]
        break
      }
    }
  }
}

# Clock cells on a clock root are the clock tree, except the gates, which count with the unit of the
# registers that they clock. A clock buffer off the clocks is a data buffer.
foreach inst $instances {
  set name [$inst getName]
  set input [clock_input $inst]
  if {![is_clock_cell [[$inst getMaster] getName]] || $input eq "NULL" || [clock_root $input] eq ""} {
    continue
  }
  set class($name) clock
  set domain($name) [clock_root $input]
  if {![string match *dlclkp* [[$inst getMaster] getName]] && $unit($name) eq ""} {
    set unit($name) "clock tree"
  }
}

# Every other cell takes the unit and domain of the first named cells found forward, and else of the
# cells that drive it.
for {set pass 0} {$pass < 100} {incr pass} {
  set changed 0
  foreach inst $instances {
    set name [$inst getName]
    if {$unit($name) ne "" && $domain($name) ne ""} {
      continue
    }
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [[$iterm getInst] getName]
        if {$unit($name) eq "" && $unit($sink) ni {"" "clock tree"}} {
          set unit($name) $unit($sink)
          set changed 1
        }
        if {$domain($name) eq "" && $domain($sink) ne ""} {
          set domain($name) $domain($sink)
          set changed 1
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}
foreach inst $instances {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set source [[$driver getInst] getName]
        if {$unit($name) eq "" && $unit($source) ni {"" "clock tree"}} {
          set unit($name) $unit($source)
        }
        if {$domain($name) eq ""} {
          set domain($name) $domain($source)
        }
      }
    }
  }
  if {$unit($name) eq ""} {
    set unit($name) others
  }
}

# registers, macros and gates below each clock net, by unit, through the tree's buffers
proc served {net} {
  global served_by unit
  set name [$net getName]
  if {[info exists served_by($name)]} {
    return $served_by($name)
  }
  set counts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$unit([$inst getName]) eq "clock tree"} {
      foreach output [output_nets $inst] {
        dict for {key count} [served $output] {
          dict incr counts $key $count
        }
      }
    } else {
      dict incr counts $unit([$inst getName])
    }
  }
  set served_by($name) $counts
  return $counts
}

# cells whose power takes a pin of an SRAM, its capacitance on their output or its slew on their input
foreach inst $instances {
  if {$class([$inst getName]) eq "macro"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        set sram_pin([[$iterm getNet] getName],[$iterm isOutputSignal]) 1
      }
    }
  }
}
foreach inst $instances {
  set name [$inst getName]
  set near_sram($name) 0
  if {$class($name) in {macro physical}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [info exists sram_pin([[$iterm getNet] getName],[expr {![$iterm isOutputSignal]}])]} {
      set near_sram($name) 1
    }
  }
}

# The idle power check leaves each window's SAIF with the window as its duration. Where only the
# traced file is left, the duration is set here from the window in the check's log, as the check does.
proc window_saif {run} {
  global work out
  if {[file exists $work/$run.window.saif]} {
    return $work/$run.window.saif
  }
  set channel [open $work/$run.power.log]
  set log [read $channel]
  close $channel
  if {![regexp {window ([0-9]+) to ([0-9]+) ns} $log -> from_ns to_ns]} {
    puts "BREAKDOWN FAIL: no $run window in $work/$run.power.log"
    exit 1
  }
  set channel [open $work/$run.saif]
  set text [read $channel]
  close $channel
  if {![regsub {\(DURATION [0-9]+\)} $text "(DURATION [expr {round(($to_ns - $from_ns) * 1000)}])" text]} {
    puts "BREAKDOWN FAIL: no duration in $work/$run.saif"
    exit 1
  }
  set channel [open $out/$run.window.saif w]
  puts -nonewline $channel $text
  close $channel
  return $out/$run.window.saif
}

proc tree_kind {name} {
  foreach {pattern kind} {*_root_buffer "port buffers" delaybuf_* "delay buffers" clkload* "dummy loads"} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return "tree buffers"
}

proc add {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0}
  }
  set sums($key) [lmap sum $sums($key) value $values {expr {$sum + $value}}]
}

# power of every cell in each window, in mW
foreach run {idle workload} {
  read_saif -scope power_trace/bench/dut [window_saif $run]
  report_activity_annotation
  set channel [open $out/$run.instances.tsv w]
  puts $channel "instance\tmaster\tclass\tunit\tdomain\tinternal_mw\tswitching_mw\tleakage_mw\tserved"
  foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    if {$class($name) in {macro physical}} {
      continue
    }
    set power [lmap value [lrange [sta::instance_power $sta_inst $scene] 0 2] {expr {1000 * $value}}]
    set domain_name [expr {$domain($name) eq "" ? "no clock" : $domain($name)}]
    set power_of($run,$name) [tcl::mathop::+ {*}$power]
    add cells [list $run all] $power
    add by_domain [list $run $domain_name $class($name)] $power
    add by_unit [list $run $unit($name)] $power
    if {$unit($name) eq "clock tree"} {
      add by_kind [list $run $domain_name [tree_kind $name]] $power
    }
    if {$near_sram($name)} {
      add cells [list $run sram] $power
    }
    set counts {}
    if {$unit($name) eq "clock tree"} {
      foreach net [output_nets $inst] {
        set counts [served $net]
      }
      set sinks [tcl::mathop::+ 0 {*}[dict values $counts]]
      dict for {key count} $counts {
        add by_served [list $run $key] [lmap value $power {expr {$value * $count / double($sinks)}}]
      }
      if {$sinks == 0} {
        add by_served [list $run "dummy loads"] $power
      }
    }
    puts $channel [join [list $name [[$inst getMaster] getName] $class($name) $unit($name) $domain_name \
      {*}[lmap value $power {format %.6e $value}] $counts] \t]
  }
  close $channel

  # the sum over cells must give the standard-cell power of the idle power check
  set channel [open $work/$run.power.log]
  set log [read $channel]
  close $channel
  if {![regexp -line "^POWER $run (\\S+) mW in standard cells" $log -> checked($run)]} {
    puts "BREAKDOWN FAIL: no POWER line in $work/$run.power.log"
    exit 1
  }
  set total($run) [tcl::mathop::+ {*}$cells([list $run all])]
  if {abs($total($run) - $checked($run)) > 0.001 * $checked($run)} {
    puts [format "BREAKDOWN FAIL: %s cells sum to %.4f mW, the check gave %.4f mW" $run $total($run) $checked($run)]
    exit 1
  }
  puts [format "BREAKDOWN %s %.4f mW over cells, %.4f mW in the check" $run $total($run) $checked($run)]
}

# gates with what they clock: tree cells, further gates and registers
proc below {run net} {
  global power_of unit
  set sum 0.0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists power_of($run,$name)]} {
      set sum [expr {$sum + $power_of($run,$name)}]
    }
    if {$unit($name) eq "clock tree" || [string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach output [output_nets $inst] {
        lassign [below $run $output] more names
        set sum [expr {$sum + $more}]
        lappend registers {*}$names
      }
    } else {
      lappend registers $name
    }
  }
  return [list $sum $registers]
}
set gates {}
foreach inst $instances {
  if {$class([$inst getName]) eq "clock" && [string match *dlclkp* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set output [lindex [output_nets $inst] 0]
    lassign [below idle $output] idle_below registers
    lassign [below workload $output] load_below
    lappend gates [list $name [expr {$power_of(idle,$name) + $idle_below}] \
      [expr {$power_of(workload,$name) + $load_below}] $registers]
  }
}

# record, against an idle allowance of 15% of full load
set allowance_mw [expr {0.15 * $total(workload)}]

proc row {label idle load} {
  global allowance_mw
  set cells [list $label]
  foreach value $idle {
    lappend cells [format %.4f $value]
  }
  lappend cells [format %.4f [tcl::mathop::+ {*}$idle]] [format %.1f [expr {100 * [tcl::mathop::+ {*}$idle] / $allowance_mw}]]
  foreach value $load {
    lappend cells [format %.4f $value]
  }
  lappend cells [format %.4f [tcl::mathop::+ {*}$load]]
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

proc table {title first} {
  return ".. list-table:: $title
   :header-rows: 1

   * - $first
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Allowance %
     - Load internal
     - Load switching
     - Load leakage
     - Load total
"
}

proc value {table key} {
  upvar $table sums
  if {[info exists sums($key)]} {
    return $sums($key)
  }
  return {0 0 0}
}

proc by_size {table run} {
  upvar $table sums
  set keys {}
  foreach key [array names sums [list $run *]] {
    lappend keys [list [lrange $key 1 end] [tcl::mathop::+ {*}$sums($key)]]
  }
  return [lmap item [lsort -real -decreasing -index 1 $keys] {lindex $item 0}]
}

set text "Idle power breakdown of $run_name
[string repeat = [string length "Idle power breakdown of $run_name"]]

This record is written by scripts/power_breakdown.tcl from the files of the idle power check of $run_name:
its netlist testbench's activity over the idle window and over the six-bin search (full load), the final
database and its typical extraction, with the typical Liberty of the cells and the SRAM macros, as the
check reads them. Every standard cell's internal, switching and leakage power comes from the timer
(\`\`instance_power\`\`). Macro power is left out, as in the check. Figures are in mW, and the allowance is
15% of the full load, [format %.2f $allowance_mw] mW. The script is run from the project root with
\`\`openroad -exit\`\`, given the check's folder (POWER_WORK), the database (POWER_ODB), its extraction
(POWER_SPEF), a folder for the cell lists (POWER_OUT), this file (POWER_RECORD) and the run (POWER_RUN_NAME).

.. code-block:: text

[format "   idle      %.4f mW over cells, %.4f mW in the check" $total(idle) $checked(idle)]
[format "   full load %.4f mW over cells, %.4f mW in the check" $total(workload) $checked(workload)]

A net's switching power is counted with the cell that drives it, so the clock pins of registers and gates
appear under the clock buffer of their net, and a register's own figure is the internal power of its clock
and data pins. Flattening has kept the names of registers, gates of the RTL and reset and crossing
synchronizers. Every other cell takes the unit and clock of the named cells that it drives, and else of
those that drive it. Clock cells are given the clock at the root of their tree. Buffers and delay cells
of the tree builder form the clock tree, and each leaf gate of synthesis counts with the registers that
it clocks.

"
append text [table "By clock domain" Domain]
foreach key [by_size by_domain idle] {
  lassign $key domain_name class_name
  set label [expr {$class_name eq "clock" ? "$domain_name clock tree and gates" : "$domain_name $class_name"}]
  append text [row $label [value by_domain [list idle {*}$key]] [value by_domain [list workload {*}$key]]]
}
append text [row total $cells([list idle all]) $cells([list workload all])]
append text "
"
append text [table "By unit" Unit]
foreach key [by_size by_unit idle] {
  append text [row [lindex $key 0] [value by_unit [list idle {*}$key]] [value by_unit [list workload {*}$key]]]
}
append text [row total $cells([list idle all]) $cells([list workload all])]
append text "
The clock tree's share of each unit below is its power divided over the registers, macro clock pins and
clock gates under each tree cell, in equal parts for each. A gate counts once, however many registers
it clocks.

"
append text [table "Clock tree by the units it serves" Unit]
foreach key [by_size by_served idle] {
  append text [row [lindex $key 0] [value by_served [list idle {*}$key]] [value by_served [list workload {*}$key]]]
}
append text "
"
append text [table "Clock tree by kind of cell" "Cells"]
foreach key [by_size by_kind idle] {
  lassign $key domain_name kind
  append text [row "$domain_name $kind" [value by_kind [list idle {*}$key]] [value by_kind [list workload {*}$key]]]
}
append text "
The gates that draw most at idle, each with the tree cells, further gates and registers below it, are
named by their first register. A gate that is closed at idle draws only its own clock pin.

.. list-table:: Clock gates by idle power below them
   :header-rows: 1

   * - Gate
     - First register
     - Registers
     - Idle total
     - Load total
"
foreach gate [lrange [lsort -real -decreasing -index 1 $gates] 0 7] {
  lassign $gate name idle_mw load_mw registers
  append text "   * - ``$name``
     - ``[string map {\\ {}} [lindex [lsort $registers] 0]]``
     - [llength $registers]
     - [format %.4f $idle_mw]
     - [format %.4f $load_mw]
"
}
set sram_idle [format %.4f [tcl::mathop::+ {*}$cells([list idle sram])]]
set sram_load [format %.4f [tcl::mathop::+ {*}$cells([list workload sram])]]
append text "
SRAM models
-----------

The SRAM macros have a typical Liberty only. Its pin capacitances and output slews enter the power of the
cells next to the macros: the clock buffers of leaf nets that carry a macro clock pin, the drivers of
address, data and enable pins, and the cells fed by the read data. Those cells give $sram_idle mW at idle
and $sram_load mW at full load, and only these figures of the breakdown rest on that model. So does every
macro figure of the idle power check, which this breakdown leaves out.

Leakage of the standard cells at tt and 25 C is [format %.3f [expr {1000 * [lindex $cells([list idle all]) 2]}]] uW in all, below the resolution of the tables.
"
set channel [open $record w]
puts -nonewline $channel $text
close $channel
puts "BREAKDOWN written to $record"
