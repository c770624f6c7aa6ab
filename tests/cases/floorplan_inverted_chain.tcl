# An inverter is put in front of the scan input of the 300th flop of chain 6.
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set flop [lindex [dict get [scan_trace $block 6] flops] 299]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] scan_bad_inverter]
set inverted [odb::dbNet_create $block scan_bad_inverted]
set source [[$flop findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
[$flop findITerm SCD] connect $inverted
puts "inverter in front of the scan input of [$flop getName]"
