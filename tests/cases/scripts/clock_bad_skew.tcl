# Four delay cells stand in front of the clock pin of one core flop, which takes it far from the others.
set block [ord::get_db_block]
set sink [$block findInst {u_rst_core.stage\[1\]_reg}]
set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $master clock_bad_delay_$index]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_bad_net_$index]
  [$delay findITerm X] connect $net
  $delay setLocation {*}[$sink getLocation]
  $delay setPlacementStatus PLACED
}
$clock_pin connect $net
puts "four delay cells ahead of [$sink getName]/CLK"
