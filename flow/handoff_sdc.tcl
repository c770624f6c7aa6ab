source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(HANDOFF_ODB)

# typical corner, with the kit's own sram views, whose library names the derates carry into the file
read_liberty $::env(HANDOFF_LIBERTY)
foreach sram_view $sram_lib_kit {
  read_liberty $sram_view
}
read_spef $::env(HANDOFF_SPEF)

# function mode after the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc.tmp

# Port budgets must count from a register of the built tree, so every port delay needs its reference pin.
set channel [open $sdc.tmp]
set text [read $channel]
close $channel
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if {!$delays || $referenced != $delays} {
  utl::error FLW 34 "$referenced of $delays port delays in $sdc.tmp have a reference pin"
}
file rename -force $sdc.tmp $sdc
utl::info FLW 22 "function-mode constraints with $delays port delays"
