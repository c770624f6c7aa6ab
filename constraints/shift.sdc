source /opt/signoff/sdc.tcl

# clocks
# In shift mode the three clock ports carry one tester clock, so the domains are timed as synchronous and
# the lockup latches between them take the skew.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.73 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# Scan enable and test mode are high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] electrical.sdc]
# rst_ahb_n is held high while the chains shift (interfaces.sdc).
set fabric_reset_clocked 0
source [file join [file dirname [info script]] interfaces.sdc]
