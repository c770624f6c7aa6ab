source $::env(BLOCK_DIR)/setup.tcl
foreach name {design fft_width rtl_files sram_lib_kit dont_use clock_gate_cell clock_gate_min_flops abc_target_ps abc_driver abc_load_ff tie_cell} {
  puts "$name=[set $name]"
}
puts "cell_lib=[array get cell_lib]"
