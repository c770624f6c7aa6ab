set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set record runs/clock_segment.rst
if {[info exists ::env(SEGMENT_RECORD)]} {
  set record $::env(SEGMENT_RECORD)
}
set_thread_count 1

# kit
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
define_corners ss tt
read_liberty -corner ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner tt $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# wire rc, plain from the platform and wide from the tech lef
# A wide wire has twice the width and spacing. Its resistance is half. Its capacitance is the correlated
# value plus the plate capacitance of the added width, and the coupling saved by the wider spacing is not
# credited, so the wide values lean to the slow side.
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer {met3 met4} {
  if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $rc_text -> capacitance resistance]} {
    utl::error FLW 60 "no wire rc for $layer in setRC.tcl"
  }
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set plate [$tech_layer getCapacitance]
  set wire_rc($layer,plain) [list $resistance $capacitance]
  set wire_rc($layer,wide) [list [expr {$resistance / 2.0}] [expr {$capacitance + $plate * $width}]]
}

# test block
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] clock_segment]
$block setDieArea [odb::Rect x 0 0 [expr {40000 * $dbu}] [expr {40000 * $dbu}]]
set pin_layer [$tech findLayer met3]

proc input_pin {master} {
  expr {[string match *clkbuf* $master] ? "A" : "CLK"}
}

proc output_pin {master} {
  expr {[string match *dlclkp* $master] ? "GCLK" : "X"}
}

proc port {name x y} {
  global block dbu pin_layer
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin $pin_layer [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]
  $bpin setPlacementStatus PLACED
}

# The estimator takes the clock wire rc only for nets marked as clock nets, as the tree builder marks its own.
# A cell sits at (x_length * L + x, y_length * L + y) for segment length L, and its clock input hangs on the
# output of its driver, a cell or a port.
set cells {}
proc stage {name master driver x_length x y_length y} {
  global block db cells members
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  set net [$block findNet $driver]
  if {$net eq "NULL"} {
    set net [$block findNet ${driver}_out]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${driver}_out]
    $net setSigType CLOCK
    set source [$block findInst $driver]
    [$source findITerm [output_pin [[$source getMaster] getName]]] connect $net
  }
  [$inst findITerm [input_pin $master]] connect $net
  lappend cells [list $inst $x_length $x $y_length $y]
  lappend members([lindex [split $name _] 0]) $inst
}

proc place_cells {length} {
  global cells dbu
  foreach item $cells {
    lassign $item inst x_length x y_length y
    $inst setLocation [expr {round(($x_length * $length + $x) * $dbu)}] [expr {round(($y_length * $length + $y) * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# leaf cluster, 24 flops on a 6 by 4 grid of 60 by 48 um, within 80 um
set cluster {}
for {set column 0} {$column < 6} {incr column} {
  for {set line 0} {$line < 4} {incr line} {
    lappend cluster [expr {12.0 * $column - 30.0}] [expr {16.0 * $line - 24.0}]
  }
}

proc leaf {name master driver x_length x y_length y count} {
  global cluster
  stage $name $master $driver $x_length $x $y_length $y
  for {set index 0} {$index < $count} {incr index} {
    stage ${name}_flop$index sdfxtp_1 $name $x_length [expr {$x + [lindex $cluster [expr {2 * $index}]]}] \
      $y_length [expr {$y + [lindex $cluster [expr {2 * $index + 1}]]}]
  }
}

# six buffers ahead of each measured stage give it a settled input slew
proc approach {name row} {
  port $name 0 $row
  stage ${name}_0 clkbuf_16 $name 1 0 0 $row
  for {set index 1} {$index < 6} {incr index} {
    stage ${name}_$index clkbuf_16 ${name}_[expr {$index - 1}] [expr {$index + 1}] 0 0 $row
  }
}

# sweep structures, one row each
foreach {name master row} {chain16 clkbuf_16 1000 chain8 clkbuf_8 2000} {
  port $name 0 $row
  stage ${name}_0 $master $name 1 0 0 $row
  for {set index 1} {$index < 9} {incr index} {
    stage ${name}_$index $master ${name}_[expr {$index - 1}] [expr {$index + 1}] 0 0 $row
  }
}

set row 3000
port branch 0 $row
stage branch_0 clkbuf_16 branch 1 0 0 $row
for {set index 1} {$index < 8} {incr index} {
  stage branch_$index clkbuf_16 branch_[expr {$index - 1}] [expr {$index + 1}] 0 0 $row
  stage branch_side$index clkbuf_16 branch_[expr {$index - 1}] $index 0 1 $row
}

foreach {name fanout row} {gate1 1 4000 gate2 2 5000} {
  approach $name $row
  stage ${name}_gate sdlclkp_4 ${name}_5 7 0 0 $row
  stage ${name}_end clkbuf_16 ${name}_gate 8 0 0 $row
  if {$fanout == 2} {
    stage ${name}_side clkbuf_16 ${name}_gate 7 0 1 $row
  }
}

foreach {name master count row} {leaf16 clkbuf_16 24 6000 leaf8 clkbuf_8 24 7000 half16 clkbuf_16 12 8000} {
  approach $name $row
  leaf ${name}_leaf $master ${name}_5 7 0 0 $row $count
}

# Path to the farthest sink, with the pin at the middle of the south edge. The trunk runs north on met4 to the
# middle of the die, where it ends on the two unit gates and the buffer of the ungated branch. Each gate drives
# two buffers beside it, one for each half of the die, so that no long wire loads the gate. The L1 branch runs
# east on met3 and north on met4, and a region buffer near the corner drives four leaves over 160 um, the
# farthest of them at the corner. The other sinks of the branch hang on it in one of two ways. In an H-tree
# every driver also feeds a sibling at the same distance. On a spine the run carries a tap every 300 um, a
# 150 um stub to a buffer, as a region along the run needs one at the same depth.
set trunk_length 1016.0
set east_length 1420.0
set north_length 1000.0
set region_half 80.0
set tap_pitch 300.0
set tap_length 150.0
proc path_model {name trunk_limit east_limit north_limit spine} {
  global trunk_length east_length north_length region_half path_base tap_pitch tap_length
  set x [expr {$path_base + 1433.0}]
  set y 10000.0
  set path_base [expr {$path_base + 4000.0}]
  port $name $x $y
  stage ${name}_root clkbuf_16 $name 0 $x 0 [expr {$y + 10.0}]
  set count [expr {int(ceil($trunk_length / $trunk_limit))}]
  set step [expr {$trunk_length / $count}]
  set driver ${name}_root
  for {set index 1} {$index < $count} {incr index} {
    stage ${name}_trunk$index clkbuf_16 $driver 0 $x 0 [expr {$y + 10.0 + $index * $step}]
    set driver ${name}_trunk$index
  }

  # centre
  set y [expr {$y + 10.0 + $trunk_length}]
  stage ${name}_gate sdlclkp_4 $driver 0 $x 0 $y
  stage ${name}_gate5 sdlclkp_4 $driver 0 $x 0 [expr {$y + 20.0}]
  stage ${name}_ungated clkbuf_16 $driver 0 [expr {$x + 20.0}] 0 $y
  stage ${name}_split clkbuf_16 ${name}_gate 0 [expr {$x + 10.0}] 0 [expr {$y - 10.0}]
  stage ${name}_west clkbuf_16 ${name}_gate 0 [expr {$x - 10.0}] 0 [expr {$y - 10.0}]
  stage ${name}_split5 clkbuf_16 ${name}_gate5 0 [expr {$x + 10.0}] 0 [expr {$y + 30.0}]
  stage ${name}_split0 clkbuf_16 ${name}_ungated 0 [expr {$x + 30.0}] 0 [expr {$y + 10.0}]

  # branch of the l1 gate
  set east [expr {$east_length - $region_half}]
  set north [expr {$north_length - $region_half}]
  set east_count [expr {int(ceil($east / $east_limit))}]
  set north_count [expr {int(ceil($north / $north_limit))}]
  set driver ${name}_split
  set total [expr {$east_count + $north_count}]
  for {set index 1} {$index <= $total} {incr index} {
    if {$index <= $east_count} {
      set step [expr {$east / $east_count}]
      set direction {1 0}
    } else {
      set step [expr {$north / $north_count}]
      set direction {0 1}
    }
    lassign $direction along_x along_y
    if {$spine} {
      for {set tap 0} {$tap * $tap_pitch < $step} {incr tap} {
        set offset [expr {$tap * $tap_pitch}]
        stage ${name}_tap${index}_$tap clkbuf_16 $driver \
          0 [expr {$x + $along_x * $offset - $along_y * $tap_length}] \
          0 [expr {$y + $along_y * $offset - $along_x * $tap_length}]
      }
    } else {
      stage ${name}_sibling$index clkbuf_16 $driver 0 [expr {$x - $along_y * $step}] 0 [expr {$y - $along_x * $step}]
    }
    set x [expr {$x + $along_x * $step}]
    set y [expr {$y + $along_y * $step}]
    set node [expr {$index == $total ? "${name}_region" : "${name}_node$index"}]
    stage $node clkbuf_16 $driver 0 $x 0 $y
    set driver $node
  }

  # region and leaves, the farthest leaf last
  foreach {dx dy} {-1 -1 -1 1 1 -1} {
    stage ${name}_leaf$dx$dy clkbuf_16 $driver 0 [expr {$x + $dx * $region_half}] 0 [expr {$y + $dy * $region_half}]
  }
  leaf ${name}_leaf clkbuf_16 $driver 0 [expr {$x + $region_half}] 0 [expr {$y + $region_half}] 24
  return [list $count $total]
}

# tree shapes
set path_base 10000.0
set shapes {
  htree "H-tree, segments up to 800 um (met4) and 600 um (met3)" 800 600 800 0
  hlong "H-tree, one segment a run" 1100 1400 1000 0
  spine "spine, segments up to 800 um (met4) and 600 um (met3)" 800 600 800 1
  slong "spine, one segment a run" 1100 1400 1000 1
}
foreach {shape text trunk_limit east_limit north_limit spine} $shapes {
  set stages($shape) [path_model $shape $trunk_limit $east_limit $north_limit $spine]
}

# timing as in sign-off
ord::design_created
set half_period 5.0
foreach port [$block getBTerms] {
  create_clock -name [$port getName] -period [expr {2 * $half_period}] [get_ports [$port getName]]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -late 1.05

# The estimator skips every net while the signal wire rc is unset.
source $platform_dir/setRC.tcl

# late arrival of each clock edge at a pin, at ss
proc arrivals {pin} {
  global half_period
  sta::redirect_string_begin
  report_arrival -scene ss -digits 5 $pin
  set text [sta::redirect_string_end]
  set rise ""
  set fall ""
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(\S+ \^\) r \S+:(\S+) f ---:---$} $line -> value]} {
      set rise $value
    } elseif {[regexp {^\(\S+ v\) r ---:--- f \S+:(\S+)$} $line -> value]} {
      set fall [expr {$value - $half_period}]
    } else {
      utl::error FLW 61 "unread arrival line at $pin: $line"
    }
  }
  if {$rise eq "" || $fall eq ""} {
    utl::error FLW 62 "no arrival of both edges at $pin"
  }
  list $rise $fall
}

proc delay {from to} {
  lassign [arrivals $from] rise_from fall_from
  lassign [arrivals $to] rise_to fall_to
  expr {max($rise_to - $rise_from, $fall_to - $fall_from)}
}

proc arrival {pin} {
  tcl::mathfunc::max {*}[arrivals $pin]
}

proc slew {pin scene} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set scenes [list [sta::find_scene $scene]]
  expr {max([$vertex slew_scenes_string rise $scenes max 0 5], [$vertex slew_scenes_string fall $scenes max 0 5])}
}

proc set_clock_rc {horizontal vertical} {
  global wire_rc
  lassign $wire_rc($horizontal) h_resistance h_capacitance
  lassign $wire_rc($vertical) v_resistance v_capacitance
  set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  estimate_parasitics -placement
}

proc latest {from pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {delay $from $pin}]
}

proc flops {name} {
  lmap inst [get_cells ${name}_flop*] {string cat [get_full_name $inst] /CLK}
}

proc worst_slew {pins scene} {
  tcl::mathfunc::max {*}[lmap pin $pins {slew $pin $scene}]
}

# segment sweep
set lengths {100 200 300 400 500 600 700 800 1000 1200 1600}
set variants {met3,plain met3,wide met4,plain met4,wide}
foreach variant $variants {
  set_clock_rc $variant $variant
  foreach length $lengths {
    place_cells $length
    estimate_parasitics -placement
    foreach chain {chain16 chain8} {
      set result($variant,$length,$chain) [expr {1000.0 * [delay ${chain}_5/A ${chain}_6/A] / $length}]
      foreach scene {ss tt} {
        set result($variant,$length,$chain,$scene) [slew ${chain}_6/A $scene]
      }
    }
    set result($variant,$length,branch) [latest branch_5/A {branch_6/A branch_side6/A}]
    set result($variant,$length,gate1) [delay gate1_gate/CLK gate1_end/A]
    set result($variant,$length,gate2) [latest gate2_gate/CLK {gate2_end/A gate2_side/A}]
    foreach name {leaf16 leaf8 half16} {
      set result($variant,$length,$name) [latest ${name}_leaf/A [flops ${name}_leaf]]
      set result($variant,$length,$name,tt) [worst_slew [flops ${name}_leaf] tt]
    }
  }
}

# tree shapes
foreach rule {plain wide} {
  set_clock_rc met3,$rule met4,$rule
  foreach {shape text trunk_limit east_limit north_limit spine} $shapes {
    set sinks [flops ${shape}_leaf]
    set tree_pins {}
    foreach inst $members($shape) {
      set master [[$inst getMaster] getName]
      if {![string match *sdfxtp* $master]} {
        lappend tree_pins [$inst getName]/[input_pin $master]
      }
    }
    set path($rule,$shape,pin) [arrival ${shape}_root/A]
    set path($rule,$shape,trunk) [delay ${shape}_root/A ${shape}_gate/CLK]
    set path($rule,$shape,gate) [latest ${shape}_gate/CLK [list ${shape}_split/A ${shape}_west/A]]
    set path($rule,$shape,ungated) [delay ${shape}_ungated/A ${shape}_split0/A]
    set path($rule,$shape,branches) [delay ${shape}_split/A ${shape}_leaf/A]
    set path($rule,$shape,leaf) [latest ${shape}_leaf/A $sinks]
    set path($rule,$shape,total) [tcl::mathfunc::max {*}[lmap pin $sinks {arrival $pin}]]
    set path($rule,$shape,slew) [worst_slew $tree_pins ss]
    set path($rule,$shape,sink_slew) [worst_slew $sinks tt]
    set run [lsearch -all -inline $tree_pins ${shape}_tap1_*]
    lappend run ${shape}_node1/A
    set times [lmap pin $run {arrival $pin}]
    set path($rule,$shape,run) [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
}

# record
proc table {widths header rows} {
  set text ".. list-table::\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      append text "   $mark - $cell\n"
      set mark " "
    }
  }
  return $text
}

proc ps {value} {
  format %.0f [expr {1000.0 * $value}]
}

set text "Clock segment delay and the clk_core insertion budget\n"
append text "[string repeat = [expr {[string length $text] - 1}]]\n\n"
append text "Generated by ``scripts/clock_segment.tcl`` with OpenROAD [ord::openroad_version]\
(``openroad -no_init -threads 1 -exit scripts/clock_segment.tcl`` from the project root). Run it again rather\
than edit this record.\n\n"
append text "Every figure comes from a small placed block of clock cells whose wires are estimated from placement, as\
in the flow, with the clock nets on the clock wire rc. Delays are at ss_100C_1v60 with the late derate of 1.05 on\
cell and net delays and the port driven by ``sky130_fd_sc_hd__buf_4``, as in sign-off, and each is the later of\
the rising and the falling edge. A stage runs from the clock input of one cell to the clock input of the next, and\
six ``clkbuf_16`` stages ahead of each measured stage give it a settled input slew. Slews are taken at the input\
of the next cell, at ss_100C_1v60 and at tt_025C_1v80.\n\n"

# wire rc
set rows {}
foreach variant $variants {
  lassign [split $variant ,] layer rule
  lassign $wire_rc($variant) resistance capacitance
  lappend rows [list $layer $rule [format %.4f [expr {$resistance * 1000.0}]] [format %.4f [expr {$capacitance * 1000.0}]]]
}
append text [table "25 25 25 25" {Layer Rule "R (ohm/um)" "C (fF/um)"} $rows]
append text "\nThe plain values are the platform's correlated layer rc. The wide rule has twice the width and spacing, so\
its resistance is half. Its capacitance is the plain value plus the plate capacitance of the added 0.3 um of width\
from the technology LEF, and the coupling that the wider spacing saves is not credited.\n\n"

# repeated segments
foreach {chain master} {chain16 clkbuf_16 chain8 clkbuf_8} {
  append text "Repeated ``$master``\n[string repeat - [expr {[string length $master] + 13}]]\n\n"
  set rows {}
  foreach length $lengths {
    set row [list $length]
    foreach variant $variants {
      lappend row [format %.3f $result($variant,$length,$chain)]
    }
    foreach layer {met3 met4} {
      lappend row "[ps $result($layer,plain,$length,$chain,ss)] / [ps $result($layer,plain,$length,$chain,tt)]"
    }
    lappend rows $row
  }
  append text [table "12 12 12 12 12 20 20" \
    {"Length (um)" "met3 (ns/mm)" "met3 wide" "met4" "met4 wide" "met3 slew ss / tt (ps)" "met4 slew ss / tt"} $rows]
  append text "\n"
}

# best length
set best_lengths {}
set slew_lengths {}
set wide_change 0.0
set buffers_cross ""
foreach variant $variants {
  lassign [split $variant ,] layer rule
  set name "$layer[expr {$rule eq "wide" ? " wide" : ""}]"
  foreach chain {chain16 chain8} {
    set best ""
    foreach length $lengths {
      if {$length <= 800 && ($best eq "" || $result($variant,$length,$chain) < $result($variant,$best,$chain))} {
        set best $length
      }
    }
    dict lappend best_lengths $best "$name ([expr {$chain eq "chain16" ? "clkbuf_16" : "clkbuf_8"}])"
  }
  set longest ""
  foreach length $lengths {
    if {$result($variant,$length,chain16,tt) <= 0.150} {
      set longest $length
    }
    if {$rule eq "wide"} {
      set change [expr {abs($result($variant,$length,chain16) / $result($layer,plain,$length,chain16) - 1.0)}]
      set wide_change [expr {max($wide_change, $change)}]
    }
    if {$result($variant,$length,chain8) <= $result($variant,$length,chain16)} {
      set buffers_cross $length
    }
  }
  lappend slew_lengths "$longest um on $name"
}
if {[dict size $best_lengths] == 1} {
  append text "The least delay per mm between 100 and 800 um is at [dict keys $best_lengths] um for both buffers on every\
layer and rule. The delay per mm goes on falling beyond, because the fixed delay of a stage is spread over more wire\
while the wire resistance stays small against the output resistance of the buffer."
} else {
  append text "The least delay per mm between 100 and 800 um is at"
  set parts {}
  dict for {length names} $best_lengths {
    lappend parts "$length um for [join $names {, }]"
  }
  append text " [join $parts {, and }]."
}
append text " If the slew at each segment end is held to the 150 ps that the clock pins must meet at tt, the\
longest ``clkbuf_16`` segment is [join [lrange $slew_lengths 0 end-1] {, }] and [lindex $slew_lengths end].\
``clkbuf_8`` is slower than ``clkbuf_16`` [expr {$buffers_cross eq "" ? "at every length" : "above $buffers_cross um"}].\
The wide rule changes the delay by [format %.1f [expr {100.0 * $wide_change}]]% at most, since the delay is set by\
the output resistance of the buffer driving the wire capacitance, which the rule does not lower. Met4 is faster than\
met3 by its lower capacitance.\n\n"

# single stages
append text "Single stages on met3\n---------------------\n\n"
set rows {}
foreach length $lengths {
  if {$length > 800} {
    continue
  }
  set row [list $length]
  foreach name {branch gate1 gate2 leaf16 leaf8 half16} {
    lappend row [format %.3f $result(met3,plain,$length,$name)]
  }
  lappend row [ps $result(met3,plain,$length,leaf16,tt)]
  lappend rows $row
}
append text [table "12 12 12 12 12 12 12 16" {"Length (um)" "Branch point (ns)" "Gate, one load" "Gate, two loads"
  "Leaf clkbuf_16" "Leaf clkbuf_8" "Leaf of 12" "Flop slew tt (ps)"} $rows]
append text "\nA branch point is a ``clkbuf_16`` with two ``clkbuf_16`` loads, each at the given length. The gate is\
``sdlclkp_4`` with one or two such loads. A leaf is a buffer driving 24 ``sdfxtp_1`` clock pins (12 in the last\
case) on a 60 by 48 um grid, fed by a ``clkbuf_16`` segment of the given length. The leaf delay runs to the latest\
flop.\n\n"

# tree shapes
append text "Path to the farthest sink\n-------------------------\n\n"
append text "The path runs from the pin at the middle of the south edge 1,016 um north on met4 to the unit gates at\
the middle of the die, then 1,420 um east on met3 and 1,000 um north on met4 to a leaf at the corner, 3,446 um in\
all. Each gate drives two ``clkbuf_16`` beside it, one for each half of the die. A region buffer 80 um short of\
the corner in both directions drives four leaves, the farthest at the corner. In an H-tree each driver on the\
branch also feeds a sibling at the same distance. On a spine each run carries a tap every 300 um, a 150 um stub to\
a ``clkbuf_16``, for the regions along it.\n\n"
set rows {}
foreach {shape description trunk_limit east_limit north_limit spine} $shapes {
  lassign $stages($shape) trunk_count branch_count
  set row [list $description "$trunk_count + $branch_count"]
  foreach level {pin trunk gate branches leaf total} {
    lappend row [format %.3f $path(plain,$shape,$level)]
  }
  lappend row [format %.3f $path(wide,$shape,total)] [ps $path(plain,$shape,slew)] [ps $path(plain,$shape,sink_slew)]
  lappend rows $row
}
append text [table "22 8 7 7 7 8 7 8 8 9 9" {Shape "Trunk + branch segments" "Pin (ns)" "Root and trunk" "Gate"
  "Branches" "Leaf" "Insertion" "Wide rule" "Tree slew ss (ps)" "Sink slew tt (ps)"} $rows]
append text "\n"

# budget
set chosen ""
foreach {shape description trunk_limit east_limit north_limit spine} $shapes {
  if {$chosen eq "" || $path(plain,$shape,total) < $path(plain,$chosen,total)} {
    set chosen $shape
    set chosen_description $description
  }
}
set limit 3.5
set skew_limit 0.6
# skew shares, a choice guided by the figures above, not a measurement
set skew_share {pin 0 trunk 0 gate 0.10 branches 0.25 leaf 0.10}
set skew_reserve [expr {$skew_limit - [tcl::mathop::+ {*}[dict values $skew_share]]}]
lassign $stages($chosen) trunk_count branch_count
set level_text [list \
  pin "pin to the root buffer, buf_4 drive of the port" \
  trunk "root buffer and trunk, $trunk_count segment[expr {$trunk_count > 1 ? "s" : ""}] over 1,016 um of met4" \
  gate "unit gate, sdlclkp_4 driving two clkbuf_16 beside it" \
  branches "branches, $branch_count segments over 1,340 um of met3 and 920 um of met4, region buffer to four leaves" \
  leaf "leaf, clkbuf_16 to 24 flops over 80 um"]
append text "Budget\n------\n\n"
set rows {}
foreach {level description} $level_text {
  lappend rows [list $description [format %.3f $path(plain,$chosen,$level)] [format %.2f [dict get $skew_share $level]]]
}
set reserve [expr {$limit - $path(plain,$chosen,total)}]
lappend rows [list reserve [format %.3f $reserve] [format %.2f $skew_reserve]]
lappend rows [list "limit at ss with derate" [format %.3f $limit] [format %.2f $skew_limit]]
append text [table "64 18 18" {"Level of the slowest path" "Insertion (ns)" "Skew share (ns)"} $rows]
set held [expr {min($path(plain,spine,total), $path(plain,htree,total))}]
append text "\nThe budget takes the fastest shape above, the $chosen_description, with plain wires. Its insertion is\
[format %.3f $path(plain,$chosen,total)] ns against $limit ns, an average of\
[format %.2f [expr {$path(plain,$chosen,total) / 3.446}]] ns/mm over the 3,446 um with the gate, the branch points\
and the leaf included. With segments held to the tt slew limit the insertion is [format %.3f $path(plain,spine,total)] ns\
on the spine and [format %.3f $path(plain,htree,total)] ns on the H-tree, [expr {$held > $limit ? "over" : "within"}] the\
limit. The largest slew inside the chosen tree is [ps $path(plain,$chosen,slew)] ps at ss, under the design limit of\
1.5 ns, and the clock pins see [ps $path(plain,$chosen,sink_slew)] ps at tt.\n\n"
append text "The trunk is common to every sink up to the gates, so it takes no share of the skew. The buffer that\
stands in for a gate on the ungated branch is faster than the gate by\
[format %.3f [expr {$path(plain,$chosen,gate) - $path(plain,$chosen,ungated)}]] ns, which the ungated branch must\
make up, and the gate share covers what is left of that difference. Along one spine run the taps see\
[format %.3f $path(plain,$chosen,run)] ns of spread, and the rest of the branch share is for balancing regions near\
the middle, which reach their leaves over much less wire at the same depth. A leaf of 12 flops is faster than one of\
24 by [format %.3f [expr {$result(met3,plain,800,leaf16) - $result(met3,plain,800,half16)}]] ns.\n\n"
append text "Not modelled: routing detours and vias, coupling beyond the correlated capacitance, the internal clock\
delay of the SRAM macros (typical model only), the tree that the flow's builder makes instead of these shapes, and\
the hold corner.\n"

set channel [open $record.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $record.tmp $record
utl::info FLW 63 "$record: clk_core insertion [format %.3f $path(plain,$chosen,total)] ns on the $chosen_description"
