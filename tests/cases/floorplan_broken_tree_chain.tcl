# The first delay cell that hold repair put into chain 1 loses its input to a tie, as a chain cut after the
# clock tree. The session stops when the chain holds no delay cell, so that the case can't pass unseen.
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set delay ""
foreach flop [dict get [scan_trace $block 1] flops] {
  set net [[$flop findITerm SCD] getNet]
  while {$delay eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sky130_fd_sc_hd__dlygate* $master] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
      set delay $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$delay ne ""} {
    break
  }
}
if {$delay eq ""} {
  error "chain 1 holds no delay cell of hold repair"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm LO] connect $low
[$delay findITerm A] disconnect
[$delay findITerm A] connect $low
puts "input of the delay cell [$delay getName] ([[$delay getMaster] getName]) in chain 1 tied low"
