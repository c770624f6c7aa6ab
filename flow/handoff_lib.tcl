source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# one corner a session, or the fast view takes the slow corner's clock-to-output times
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(HANDOFF_LIBERTY)
foreach sram_view $sram_lib_kit {
  read_liberty $sram_view
}
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# Drivers without a load have no wire and stay unannotated. Every other driver needs its parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial -1
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially} $line -> partial] || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {[$iterm getIoType] eq "INPUT"}]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$loads} {
    lappend missing $name
  }
}
if {$partial != 0 || [llength $missing]} {
  utl::error FLW 35 "$spef leaves [llength $missing] loaded drivers and $partial more in part without parasitics: [join [lrange $missing 0 9] {, }]"
}

# The model is written without the ports' driving cells, since the chip drives the ports itself. With them
# the clock port's driver would enter every arc.
set model $::env(HANDOFF_LIB)
set channel [open $::env(HANDOFF_SDC)]
set commands {}
set command {}
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {![regexp {^set_driving_cell\s} $command]} {
      append commands $command
    }
    set command {}
  }
}
close $channel
set channel [open $model.sdc w]
puts -nonewline $channel $commands
close $channel
read_sdc $model.sdc
file delete $model.sdc

# timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $model.tmp
set channel [open $model.tmp]
set text [read $channel]
close $channel
set pins [regexp -all -line {^\s*pin\s*\(} $text]
set arcs [regexp -all -line {^\s*timing\s*\(} $text]
if {![regexp "cell \\(\"?$design\"?\\)" $text] || $pins < [llength [$block getBTerms]] - 2 || !$arcs} {
  utl::error FLW 36 "$model.tmp holds $pins pins and $arcs timing groups"
}
file rename -force $model.tmp $model
utl::info FLW 23 "$corner model with $pins pins and $arcs timing groups"
