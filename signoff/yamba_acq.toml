include = "signoff/yamba_acq.limits.toml"
design = "designs/yamba_acq.json"
patience = 4

# a stage's database can stand in for the final one while working (-D stage=7_cts)
[vars]
stage = "6_final"
build = "build/yamba_acq"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# quiet models with the kit's pins and read timing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite attributes that a register slave with single-word transfers does not use; SEQ and NONSEQ are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 27"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# crossings
# reset pins into their own synchronizers, and reset states into the synchronizers of other domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_ahb_n", "u_rst_core.stage[1]_reg", "u_rst_smp.stage[1]_reg"]
to = ["u_rst_*.stage[*]_reg", "u_sync_*.stage[*]_reg", "u_capture.u_*sync*", "u_regs.u_*_fifo.g_pointer[*].u_*_sync.stage[*]_reg"]
reason = "asserted asynchronously and released through two flops of the receiving clock"

# toggles, gray pointers and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.done_toggle_reg_reg", "u_sched.cap_cmd_toggle_reg", "u_regs.u_*_fifo.read_gray[*]_reg", "u_regs.u_*_fifo.write_gray[*]_reg", "u_regs.u_*_fifo.read_binary[2]_reg", "u_regs.u_*_fifo.write_binary[2]_reg", "u_sched.busy_reg", "u_sched.record_valid_reg"]
reason = "toggle handshakes and Gray pointers through four flops of the far clock, status bits through two; the top binary bit is the Gray pointer's top bit, which synthesis merges"

# held parameters and queue words
[[crossing]]
scheme = "qualified"
from = ["u_capture.done_id_reg[*]_reg", "u_capture.done_status_reg[*]_reg", "u_capture.done_epoch_reg[*]_reg", "u_sched.window_start[*]_reg", "u_sched.cap_cmd_kind[*]_reg", "u_sched.cap_cmd_id[*]_reg", "u_regs.u_req_fifo.entry[*][*]_reg", "u_regs.u_res_fifo.entry[*][*]_reg"]
reason = "held stable from before the toggle or pointer that announces them until the far side has taken them"

# the AHB front end on the raw fabric reset
[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
reason = "AHB-Lite releases the fabric reset synchronously to clk_ahb, so the front end takes it directly to serve a transfer in the first cycle after reset; function-mode timing checks its recovery and removal at each clk_ahb flop that it clears"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on these pins, which no cell meets; they are held to the SDC's 1.5 ns limit, and the flow repairs them to 0.5 ns"

# the fabric reset, released synchronously to clk_ahb, with the AHB inputs' budget in function mode
[[timing.port]]
name = "rst_ahb_n"
modes = ["func"]
input_ns = [0.0, 10.0]

# scan ports, timed against clk_core in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in shift mode the functional ports keep their function-mode budgets
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
