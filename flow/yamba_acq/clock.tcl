# clock tree
# The SRAM clock pins are sinks of the register tree, so that read data and its registers share one insertion delay.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 80 -balance_levels
set_propagated_clock [all_clocks]
report_clock_skew > $report_dir/7_cts_skew.txt
report_clock_latency > $report_dir/7_cts_latency.txt
