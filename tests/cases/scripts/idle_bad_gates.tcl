# Both unit clock gates are held open, so the correlators are clocked while the engine waits.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] idle_bad_tie]
set high [odb::dbNet_create $block idle_bad_high]
[$tie findITerm HI] connect $high
foreach unit {u_corr_l1 u_corr_l5} {
  set gate [$block findInst $unit.u_clock_gate.u_cell]
  [$gate findITerm GATE] disconnect
  [$gate findITerm GATE] connect $high
  $tie setLocation {*}[$gate getLocation]
  puts "[$gate getName] held open"
}
$tie setPlacementStatus PLACED
