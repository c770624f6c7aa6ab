source $::env(BLOCK_DIR)/setup.tcl
set database $::env(HANDOFF_ODB)
read_db $database

# The extraction passes over nets without detailed wires, so an unrouted database must stop here.
set signal_nets 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 32 "$unrouted of $signal_nets signal nets in $database have no detailed wires"
}

# extraction
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef.tmp

set nets 0
catch {set nets [exec grep -c {^\*D_NET} $spef.tmp]}
if {$nets < $signal_nets} {
  utl::error FLW 33 "$spef.tmp holds $nets nets of $signal_nets"
}
file rename -force $spef.tmp $spef
utl::info FLW 21 "$corner parasitics of $nets nets"
