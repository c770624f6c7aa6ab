kind = "block"
kit = "sky130hd"
cells = 38000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.73]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.73]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]


[[goal]]
figure = "bench_bin_cycles"
max = 12500

[[goal]]
figure = "bench_search_cycles"
max = 95000

[[goal]]
figure = "die_area_um2"
min = 5760000
max = 6000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45
