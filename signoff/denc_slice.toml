include = ["signoff/denc_slice.limits.toml", "signoff/denc_slice.bumps.toml"]
design = "design.json"
patience = 4

# the tester drives the five scan clocks from one source at fixed offsets, rising at 0, 2, 4, 6 and 8 ns
# of each 10 ns period, and the SDC times them together
related_clocks = [["scan_clk_top", "scan_clk_eng0", "scan_clk_eng1", "scan_clk_eng2", "scan_clk_eng3"]]

# the drop is judged in func on the workload window and in shift on the shift run (-D power_mode=shift
# -D power_run=test=shift,seed=4 -D power_from=shift_start_ns -D power_to=shift_end_ns)
[vars]
# the engine's timing views: the hand-off's, whose setup and hold follow the input edge and carry the engine's
# derates (design review C23; make handoff-blocks), or with -D engine_views=build/flow/denc_engine/views the
# flow's, one value an input at an ideal edge without derates, which the slice's own flow reads
engine_views = "build/handoff/denc_engine"
power_mode = "func"
power_run = "test=workload,seed=1"
power_from = "window_start_ns"
power_to = "window_end_ns"

[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/flow/denc_slice/synth.v"
odb = "build/flow/denc_slice/final.odb"
gds = "build/flow/denc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/denc_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/denc_slice.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/denc_slice.sdc"]
vars = { MODE = "capture" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "denc_engine"
lef = "build/flow/denc_engine/views/denc_engine.lef"
gds = "build/flow/denc_engine/final.gds"
lib = { slow = "$engine_views/denc_engine_slow.lib", typical = "$engine_views/denc_engine_typical.lib", fast = "$engine_views/denc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout. The RTL ties scan_out and the engines' scan_in low, and an engine ignores scan_in while scan_en is low, which the engine's own equiv check proves with scan_in free"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release by reset_sync"

[[crossing]]
scheme = "static"
from = ["u_engine*.inst_data[99]", "u_engine*.inst_data[100]", "u_engine*.inst_data[101]", "u_engine*.inst_data[102]",
  "u_engine*.inst_data[103]"]
modes = ["func", "capture"]
reason = "reserved bits 103 to 99 of the instruction word are tied to 0 inside the engine, so its views carry no arc from these pins"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "DLLx1 lockup latches added by the scan stitch where a chain crosses into the next shift group, each on the upstream group's scan clock"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the registers answer OKAY (0) or SLVERR (2) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "address bits 1:0 are ignored, so an unaligned address reaches its word"

[[allow]]
what = "unread_input"
names = ["axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable field in bytes 2 and 3"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[10]", "axi_wdata[11]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
  "axi_wdata[30]", "axi_wdata[31]",
]
reason = "no register field is written from these data bits. CTRL takes bits 3:0 and 8 to 9, ERROR takes bit 0, and any write clears PAIR_CYCLES_MAX"

[[timing.port]]
name = ["clk_axi_en"]
modes = ["func"]
input_ns = [0.0, 0.420]          # the phase of the divided clock, sampled by a clk register at the pin

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.420]          # timed as fabric inputs until the chains are stitched

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]         # timed as fabric outputs

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]            # the tester drives every input half a scan period from the top's edge
output_ns = [0.0, 5.0]
