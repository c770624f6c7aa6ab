source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# pin layers
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set allowed met5
  } else {
    set allowed {met2 met3}
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    lappend misplaced "[$bterm getName] without a shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
      lappend misplaced "[$bterm getName] on $layer"
    }
  }
}
if {[llength $misplaced]} {
  utl::error FLW 30 "[llength $misplaced] pins off their layers: [join [lrange $misplaced 0 9] {, }]"
}

# abstract
# The writer obstructs the bounding box of all shapes on every layer, met5 and the wells included, and on
# the east edge, which has no pins, that box stops at the core. Its obstructions are replaced by met1 to met4
# over the whole outline, so that met5 stays open for the chip grid.
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.tmp
set channel [open $lef.tmp]
set text [read $channel]
close $channel

set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $units}
}]]
set obstruction "  OBS\n"
foreach layer {met1 met2 met3 met4} {
  append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"
if {[regsub {  OBS\n.*?\n  END\n} $text $obstruction text] != 1} {
  utl::error FLW 31 "no obstruction block in the abstract of $design"
}
set channel [open $lef.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $lef.tmp $lef

# netlist without supply pins or fill
set verilog $::env(HANDOFF_VERILOG)
write_verilog -remove_cells $fill_cells $verilog.tmp
file rename -force $verilog.tmp $verilog
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    incr cells
  }
}
utl::info FLW 20 "$design abstract with [llength [$block getBTerms]] pins, netlist with $cells instances"
