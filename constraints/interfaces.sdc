# sample bus
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 10.0 [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# ahb-lite and interrupt
set outside [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_output_delay {*}$outside -max 8.0 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]

# scan ports
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# resets
# rst_core_n and rst_smp_n are asserted and released asynchronously and have no clock of their own, so their
# paths are bounded at one period of their domain. Their removal is cut: in function mode release reaches
# the registers only through the reset synchronizers u_rst_core and u_rst_smp, and in shift mode, where
# test_mode passes each reset port straight to its flops, the reset ports are held high while the chains shift.
set_max_delay [get_property [get_clocks clk_core] period] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [get_property [get_clocks clk_smp] period] -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
if {$fabric_reset_clocked} {
  # In function mode the fabric releases rst_ahb_n synchronously to clk_ahb, as AHB-Lite requires, and the AHB
  # front end, the reset synchronizer u_rst_ahb and the clk_ahb synchronizers u_sync_* take it directly, so
  # that all leave reset on one clk_ahb edge. It is an input of clk_ahb with the AHB inputs' budget, and its
  # recovery and removal checks stand on each of those flops.
  set outside [at_mean_arrival clk_ahb]
  set_input_delay {*}$outside -max 10.0 [get_ports rst_ahb_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_ahb_n]
  # Into the core reset synchronizer rst_ahb_n is asynchronous: its release reaches clk_core flops through two
  # stages of u_rst_core, and its hold is cut with the other crossings from clk_ahb (func.sdc). The path is
  # bounded at the input's 10 ns budget and one clk_core period, counted as the input delay is, from clk_ahb's
  # mean arrival at its registers; the crossings' bound of one clk_core period alone would leave the port's own
  # budget no room.
  set_max_delay [expr {10.0 + [get_property [get_clocks clk_core] period]}] -ignore_clock_latency \
    -from [get_ports rst_ahb_n] -to [get_clocks clk_core]
} else {
  # In shift mode test_mode passes rst_ahb_n straight to the flops of every domain, and it is held high while
  # the chains shift, so its paths are bounded at one clk_ahb period and its removal is cut, as for the others.
  set_max_delay [get_property [get_clocks clk_ahb] period] -from [get_ports rst_ahb_n]
  set_false_path -hold -from [get_ports rst_ahb_n]
}
