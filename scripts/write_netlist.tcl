read_db $::env(NETLIST_ODB)
if {[info exists ::env(NETLIST_PATCH)] && $::env(NETLIST_PATCH) ne ""} {
  source $::env(NETLIST_PATCH)
}

# Verilog has one name space for the nets and instances of a module, so a net named like an instance
# is renamed in the written copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] is [$net getName]_net in the netlist"
    $net rename [$net getName]_net
  }
}

# cells without a signal pin (taps, fill, decaps) have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
