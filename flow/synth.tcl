yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# libraries as black boxes
yosys read_liberty -lib $cell_lib(slow)
foreach lib $sram_lib_kit {
  yosys read_liberty -lib $lib
}

# design
foreach file $rtl_files {
  yosys read_verilog -defer $file
}
yosys hierarchy -check -top $design -chparam FFT_WIDTH $fft_width
yosys setattr -set keep 1 w:gate_test_enable

# generic synthesis, prefix carry chains instead of ripple
yosys synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys opt -purge

# clock gates from register enables
yosys clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
# their test enable follows the unit gates of the RTL
yosys cd $design
foreach cell [tee -q -s result.string select -list t:$clock_gate_cell] {
  yosys connect -port [lindex [split $cell /] end] SCE gate_test_enable
}
yosys cd

# flip-flops with a scan twin only
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
yosys opt

# delay-driven mapping
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load [expr {$abc_load_ff / 1000.0}]"
close $channel
yosys setundef -zero
yosys abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraint_file -D $abc_target_ps
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X

# checks and reports
yosys tee -o $build_dir/reports/synth_check.txt check -assert -mapped
yosys tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib(slow)
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
