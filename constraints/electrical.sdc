# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew limit
# The SRAM address and mask pins state 0.04 ns in their Liberty, which no cell meets at any useful load.
# Sign-off holds them to this design limit instead. The flow repairs them to 0.5 ns, the default of the
# SRAM view, which its run-time copy keeps for every pin.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
