# The 200th flop of chain 3 loses its scan input to a tie, as a stitch that was dropped.
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set flop [lindex [dict get [scan_trace $block 3] flops] 199]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm LO] connect $low
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $low
puts "scan input of [$flop getName] tied low"
