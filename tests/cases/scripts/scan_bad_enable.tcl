# The first flop of chain 5 gets a scan enable tied low, so it takes its function input while the chain
# shifts.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      set first [$iterm getInst]
    } elseif {$pin eq "A"} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$first eq ""} {
    set net $next
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm LO] connect $low
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $low
puts "scan enable of [$first getName] tied low"
