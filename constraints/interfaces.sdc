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
# Each reset port is asserted asynchronously and has no clock of its own, so its paths are bounded at one period
# of its domain. Removal is cut because release reaches the registers through the reset synchronizers, or at the
# AHB front end, which takes rst_ahb_n directly, in step with clk_ahb.
set_max_delay [get_property [get_clocks clk_core] period] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [get_property [get_clocks clk_smp] period] -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay [get_property [get_clocks clk_ahb] period] -from [get_ports rst_ahb_n]
set_false_path -hold -from [get_ports rst_ahb_n]
