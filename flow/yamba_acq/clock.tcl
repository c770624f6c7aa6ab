set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 4 "no macro matches $pattern"
}

# trunk end in the middle row's gap between the surfaces, where the placement fixed the unit gates
set west [macro_box u_corr_l1.*u_surface*]
set east [macro_box u_corr_l5.*u_surface*]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
set centre_y [expr {([$west yMin] + [$west yMax]) / 2}]

# Synthesis leaf gates stand where the placer left them, often at the far end of their branch: one
# sdlclkp_2 drove 900 um of wire to the root buffer of its subtree, with 1.6 ns of slew there (route3). Each
# leaf gate therefore moves to the register nearest the middle of those that it clocks, which lies in a row,
# and takes the strongest drive, so that the long wire lies ahead of it on the parent tree.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [[$term getInst] getLocation]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set middle_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
    list {*}$sink [expr {abs([lindex $sink 0] - $middle_x) + abs([lindex $sink 1] - $middle_y)}]
  }]] 0]
  $inst swapMaster $strong_gate
  $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
}

# Each clock enters through a buffer at its pin. The tree builder would otherwise leave the port to drive the
# wire to its root buffer, which sits at the middle of the sinks, up to a millimetre away.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
foreach port {clk_core clk_smp clk_ahb} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block ${port}_root]
  $inner setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${port}_root_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 10 * $row_height)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The tree builder gives macro clock pins a shallow tree of their own, which reached the SRAMs 1.3 ns ahead
# of the registers of their branch, and puts an extra buffer ahead of the register tree. The SRAM clock pins
# therefore leave their nets for the build and join the leaf net of their branch nearest to them after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    foreach pin {clk0 clk1} {
      set term [$inst findITerm $pin]
      lappend sram_clocks [list $term [$term getNet]]
      $term disconnect
    }
  }
}

# core clock trunk
# Buffers at equal steps carry the clock straight up from the root buffer at the pin to the trunk end. The
# trunk end drives the two unit gates and one buffer in their stage for every other sink, so that the near
# units and the ungated synchronizers reach their leaves through as many stages as the correlators.
set root [$block findInst clk_core_root_buffer]
set root_net [[$root findITerm X] getNet]
lassign [$root getLocation] root_x root_y
set steps [expr {max(1, int(ceil(double($centre_y - $root_y) / ($trunk_segment * $dbu))))}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set net $root_net
set trunk_nets [list $net]
for {set step 1} {$step <= $steps} {incr step} {
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$step]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clknet_core_trunk_$step]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$root_x + ($centre_x - $root_x) * $step / $steps}] \
    [expr {$root_y + ($centre_y - $root_y) * $step / $steps}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
}
set trunk_net $net
set near [odb::dbInst_create $block $trunk_master clk_core_near]
set near_net [odb::dbNet_create $block clknet_core_near]
$near_net setSigType CLOCK
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if {[string match clk_core_trunk_* [$inst getName]] || [[$term getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  $term disconnect
  if {[string match *u_clock_gate* [$inst getName]]} {
    $term connect $trunk_net
  } else {
    $term connect $near_net
  }
}
[$near findITerm A] connect $trunk_net
[$near findITerm X] connect $near_net
$near setLocation $centre_x [expr {$centre_y - round(20 * $dbu)}]
$near setPlacementStatus PLACED

# Each unit gate, and the near buffer in the same stage, drives two buffers beside it: one for the registers
# and macro clock pins that it clocks directly, and one for the leaf gates below it. A leaf gate adds its own
# stage and subtree, so the leaf gates take their clock one tree level higher than the registers. A gate that
# itself drives gates, such as the result queue's storage gate, stays on the driver's own net, one level
# higher again.
proc drives_gates {gate} {
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match *dlclkp* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
proc split_branch {driver x y} {
  global block dbu clock_root_buffer
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set output [$driver findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$driver findITerm X]
  }
  set net [$output getNet]
  set name [string map {. _} [$driver getName]]
  set flops [odb::dbInst_create $block $master ${name}_registers]
  set gates [odb::dbInst_create $block $master ${name}_gates]
  set flop_net [odb::dbNet_create $block clknet_${name}_registers]
  set gate_net [odb::dbNet_create $block clknet_${name}_gates]
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set load [$term getInst]
    if {[string match *dlclkp* [[$load getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      if {![drives_gates $load]} {
        $term disconnect
        $term connect $gate_net
      }
    } else {
      $term disconnect
      $term connect $flop_net
    }
  }
  foreach buffer [list $flops $gates] output [list $flop_net $gate_net] offset {-1 1} {
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x + $offset * round(8 * $dbu)}] [expr {$y - round(12 * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  return [list $flops $gates]
}
set branch_buffers {}
set branch_drivers [list [$block findInst u_corr_l1.u_clock_gate.u_cell] [$block findInst u_corr_l5.u_clock_gate.u_cell] $near]
foreach driver $branch_drivers {
  lassign [$driver getLocation] x y
  lappend branch_buffers {*}[split_branch $driver $x $y]
}

# The near registers are few and their tree has one level less than a correlator's, so one more buffer
# beside the near registers buffer gives them the correlators' stage count.
set level [odb::dbInst_create $block $trunk_master clk_core_near_level]
set level_net [odb::dbNet_create $block clknet_core_near_level]
$level_net setSigType CLOCK
set registers_net [[[$block findInst clk_core_near_registers] findITerm X] getNet]
foreach term [$registers_net getITerms] {
  if {[[$term getMTerm] getIoType] eq "INPUT"} {
    $term disconnect
    $term connect $level_net
  }
}
[$level findITerm A] connect $registers_net
[$level findITerm X] connect $level_net
lassign [[$block findInst clk_core_near_registers] getLocation] x y
$level setLocation $x [expr {$y - round(12 * $dbu)}]
$level setPlacementStatus PLACED
lappend branch_buffers $level

# The sample and fabric clocks reach their registers through up to two clock gates (the capture unit's
# record gate and its leaf gates, the request queue's entry gate and its leaf gates). In route6 their free
# registers, on the root net, were clocked 2.5 ns (clk_smp) and 1.7 ns (clk_ahb) ahead of the gated ones at
# ss, which broke the port-register skew and made hold misses into the capture unit in both modes. Each group
# of sinks on a net therefore takes one level buffer for each gate stage that it lacks, placed beside the
# net's driver, so that every sink of the clock sees as many stages ahead of its own subtree. A gate that
# drives gates stays on the net. Returns the nets whose subtrees the tree builder makes.
proc gate_depth {net} {
  set depth 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "CLK" && [string match *dlclkp* [[$inst getMaster] getName]]} {
      set depth [expr {max($depth, 1 + [gate_depth [[$inst findITerm GCLK] getNet]])}]
    }
  }
  return $depth
}
proc balance_stages {net depth total x y} {
  global block dbu trunk_master
  set groups [dict create]
  set deeper {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "CLK" && [string match *dlclkp* [[$inst getMaster] getName]]} {
      if {[drives_gates $inst]} {
        lappend deeper $inst
        continue
      }
      set lacking [expr {$total - $depth - 1}]
    } else {
      set lacking [expr {$total - $depth}]
    }
    dict lappend groups $lacking $term
  }
  set nets [list $net]
  dict for {lacking terms} $groups {
    if {$lacking == 0} {
      continue
    }
    set input $net
    for {set level 1} {$level <= $lacking} {incr level} {
      set name [string map {. _} [$net getName]]_level${lacking}_$level
      set buffer [odb::dbInst_create $block $trunk_master $name]
      set output [odb::dbNet_create $block clknet_$name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$x + $lacking * round(8 * $dbu)}] [expr {$y - $level * round(12 * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend ::level_buffers $name
      set input $output
    }
    foreach term $terms {
      $term disconnect
      $term connect $input
    }
    lappend nets $input
  }
  foreach gate $deeper {
    lassign [$gate getLocation] gate_x gate_y
    lappend nets {*}[balance_stages [[$gate findITerm GCLK] getNet] [expr {$depth + 1}] $total $gate_x $gate_y]
  }
  return $nets
}
set level_buffers {}
set balanced_nets {}
foreach port {clk_smp clk_ahb} {
  set root [$block findInst ${port}_root_buffer]
  set net [[$root findITerm X] getNet]
  lassign [$root getLocation] x y
  set total [gate_depth $net]
  set nets [balance_stages $net 0 $total $x $y]
  utl::info FLW 14 "$port: [expr {[llength $nets] - 1}] sink groups moved behind level buffers for $total gate stages"
  lappend balanced_nets {*}$nets
}

# The tree builder moves the driver of a clock net to the middle of its sinks unless it is fixed.
detailed_placement -max_displacement {1000 400}
foreach name [list clk_core_root_buffer clk_smp_root_buffer clk_ahb_root_buffer clk_core_near \
    u_corr_l1.u_clock_gate.u_cell u_corr_l5.u_clock_gate.u_cell {*}[lmap net [lrange $trunk_nets 1 end] {string cat clk_ [string range [$net getName] 7 end]}] \
    {*}[lmap inst $branch_buffers {$inst getName}] {*}$level_buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}
create_ndr -name clock_trunk -spacing [list met3 $trunk_spacing met4 $trunk_spacing] \
  -width [list met3 $trunk_width met4 $trunk_width]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the branch buffers, one for each net, and the whole sample and fabric clocks
proc gated_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "CLK" && [string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend nets {*}[gated_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}
set tree_nets {}
foreach buffer [lrange $branch_buffers 0 end-1] {
  set output [[$buffer findITerm X] getNet]
  if {$output ne $registers_net} {
    lappend tree_nets {*}[gated_nets $output]
  }
}
lappend tree_nets $level_net
foreach driver $branch_drivers {
  set output [$driver findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$driver findITerm X]
  }
  foreach term [[$output getNet] getITerms] {
    set load [$term getInst]
    if {[string match *dlclkp* [[$load getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend tree_nets {*}[gated_nets [[$load findITerm GCLK] getNet]]
    }
  }
}
foreach net $balanced_nets {
  lappend tree_nets {*}[gated_nets $net]
}
set tree_nets [lsort -unique $tree_nets]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  -clk_nets [lmap net $tree_nets {$net getName}] {*}$cts_options

# Each SRAM clock pin gets a leaf buffer of its own beside it, driven by the net that drives the leaf buffer of
# its branch nearest to it, so that it sees as many stages as the registers of that branch.
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {[[$term getMTerm] getIoType] ne "INPUT" || ![string match *clkbuf* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      foreach load [$output getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[[$load getMTerm] getIoType] eq "INPUT" && ![string match *clkbuf* $master] && ![string match *dlclkp* $master]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}
set leaf_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach item $sram_clocks {
  lassign $item term net
  set x [[$term getBBox] xCenter]
  set y [[$term getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {. _} [[$term getInst] getName]]_[[$term getMTerm] getName]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $output
  $term connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 5 "[[$term getInst] getName]/[[$term getMTerm] getName] on a leaf buffer beside [$best getName], [format %.0f [expr {$best_distance / double($dbu)}]] um away"
}
# A clock pin far from the buffer that drives it sees a slow edge at the end of a long wire. Such pins get a
# buffer of their own beside them, one for each group of nearby pins, which keeps their slew within the
# sign-off limit at the cost of one stage. The leaf gates stand apart from each other near their registers, so
# their nets are long whatever the distance of one gate, and a gate gets its buffer from a third of the reach.
proc far_sinks {net limit} {
  set driver ""
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getIoType] ne "INPUT" || [string match *clkbuf* $master]} {
      continue
    }
    set box [$term getBBox]
    set reach [expr {[string match *dlclkp* $master] ? $limit / 3 : $limit}]
    if {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y) > $reach} {
      lappend far $term
    }
  }
  return $far
}
set far_master [[ord::get_db] findMaster $sram_clock_buffer]
set limit [expr {round($clock_sink_reach * $dbu)}]
set step [expr {round($clock_sink_group * $dbu)}]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  if {[string match clknet_core_trunk* [$net getName]] || [$net getName] eq "clk_core_root"} {
    continue
  }
  set groups [dict create]
  foreach term [far_sinks $net $limit] {
    set box [$term getBBox]
    dict lappend groups [list [expr {[$box xCenter] / $step}] [expr {[$box yCenter] / $step}]] $term
  }
  dict for {key terms} $groups {
    set name clkbuf_far_$added
    set buffer [odb::dbInst_create $block $far_master $name]
    set output [odb::dbNet_create $block clknet_far_$added]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      set box [$term getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 11 "added $added buffers beside clock pins more than $clock_sink_reach um from their driver"
set_propagated_clock [all_clocks]

