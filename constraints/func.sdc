source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 12.218 [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# sample clock
create_clock -name clk_smp -period 24.414 [get_ports clk_smp]
set_clock_uncertainty -setup 0.73 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# fabric clock
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# function mode
# Both test inputs are low in function mode. The scan data pins keep their checks all the same, so the flow
# repairs hold on the shift paths from this file too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] electrical.sdc]

# rst_ahb_n is an input of clk_ahb in this mode (interfaces.sdc).
set fabric_reset_clocked 1
source [file join [file dirname [info script]] interfaces.sdc]

# clock domain crossings
# The three clocks are asynchronous. Each crossing is bounded at one period of the faster clock, with the
# launch and capture latency left out, and its hold check is cut because the synchronizer or the handshake
# decides when the far side samples.

# request fifo words and gray write pointer; the hold of rst_ahb_n into the core reset synchronizer
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# result fifo words and gray write pointer, request fifo read pointer, busy and record status
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# capture command toggle with its held kind, start and identifier, core reset state
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# capture completion toggle with its held identifier, status and epoch count, sample reset state
# The snapshot macro needs no bound here, since its Liberty has no arc from the write port to the read port.
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# sample reset state into the fabric domain
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ahb]
