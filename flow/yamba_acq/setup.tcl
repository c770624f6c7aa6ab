set design yamba_acq
set fft_width 14
if {[info exists ::env(FFT_WIDTH)]} {
  set fft_width $::env(FFT_WIDTH)
}

# sources
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob rtl/*.v]]
}
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib(slow) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(fast) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# sram macros, typical view only
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}
set sram_lef {}
set sram_lib_kit {}
foreach master $sram_masters {
  lappend sram_lef $kit_dir/sky130_sram_macros/lef/$master.lef
  lappend sram_lib_kit $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# cells kept out of synthesis and repair
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}

# synthesis
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set clock_gate_min_flops 4
set abc_target_ps 12218
set abc_driver sky130_fd_sc_hd__buf_4
set abc_load_ff 10

# floorplan
# The outline is fixed: die and core corners in um, the core inset by 22 sites and 4 rows. It is release 1.1's,
# sized from its netlist at 46% starting utilization and a core aspect of 1.4, and every layout and the ECO
# keep it. The utilization check holds each netlist within one point of 46% over this core.
set utilization 0.46
set die_box {0 0 2866.72 2053.60}
set core_box {10.12 10.88 2856.60 2042.72}
set macro_halo 30.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set flush_limit 14.0
set channel_weights {south 1.5 l1 3 l5 3 north 2}

# west end and inner gaps of each macro row in um, the east end taking the rest
# The first layout's placement had 40, 142, 329 and 24 nets across the south row's openings, 239, 186, 332
# and 64 across the middle row's, and 287, 323, 485 and 115 across the north row's. The widths hold them
# within about half the met2 and met4 tracks. The south row's second gap lies under the middle row's gap
# between the surfaces, so that the core clock trunk runs straight from its pin to the scheduler's gap.
set macro_openings {
  south {50 152 240}
  middle {150 180 440}
  north {189 213 319}
}
set tap_distance 14

# pins by edge
set pin_sides {
  left {clk_smp rst_smp_n smp_*}
  top {clk_ahb rst_ahb_n ahb_* irq}
  bottom {clk_core rst_core_n scan_* test_mode}
}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 40.48
set met5_width 1.6
set met5_pitch 55.2

# placement, with free sites on each side of every cell (flow/common.tcl)
set place_density 0.40
set cell_padding 1
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
set thread_count 12
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# clock tree and repair
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_segment 1100.0
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_sink_reach 90.0
set clock_sink_group 60.0
set trunk_width 0.6
set trunk_spacing 0.6
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_options {-sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 80 -dont_use_dummy_load}
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts_options $::env(CTS_OPTIONS)
}
set hold_margin 0.05
set reset_tile 150.0
set reset_group 700.0
set reset_buffer sky130_fd_sc_hd__buf_8

# Design repair on the global route buffers every net longer than this (um), on placement estimates.
# route7's global route found 2,014 nets over an antenna rule, 1,657 of them longer than 500 um and most
# driven by repair buffers (buf_16, buf_12) over up to 2.25 mm; a sink of such a net with a small gate, such
# as a scan input, allowed about 680 um of met3 against its side-area ratio. The same nets gave the slew
# misses at ss. Earlier stages keep no limit. After placement the buffers (4,743 against 2,438 on route7's
# placement) were spread by incremental global placement, and the global route overflowed in 1,340 gcells
# over the L1 surface; after the tree (3,408 buffers against 38) it overflowed in six gcells at macro
# corners with 30 congestion iterations and in ten with 60 (trials from route7's placement).
set max_wire_length 500
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  set max_wire_length $::env(MAX_WIRE_LENGTH)
}

# repair on the routed wires (flow/route_repair.tcl), with margins for sign-off's maximum and minimum
# extraction rules against the flow's nominal ones
set route_repair_setup_margin 0.15
set route_repair_hold_margin 0.1
set route_repair_hold_buffer sky130_fd_sc_hd__dlygate4sd3_1
set route_repair_chain_rounds 8
set route_repair_setup_reserve 0.3
set route_repair_displacement {500 100}
# the repair stage routes only the changed nets and keeps every other net's wires (flow/eco_lib.tcl, reroute)
set route_repair_keep_wires 1
set route_repair_antenna_rounds 1
if {[info exists ::env(KEEP_WIRES)]} {
  set route_repair_keep_wires $::env(KEEP_WIRES)
}

# global route
set groute_adjustments {met1 0.1 met2 0.1 met3 0.05 met4 0.05}
set groute_iterations 30
set groute_blocked_limit 20
set trial_iterations 10

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set groute_antenna_iterations 5
set sram_gate_area 0.06

# detailed route and fill
set droute_iterations 64
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# scan
set scan_chains 8
set scan_clock_order {clk_smp clk_ahb clk_core}
