include = ["signoff/denc_slice.limits.toml", "signoff/denc_slice.bumps.toml"]
design = "design.json"
patience = 4

# the drop is judged in func on the workload window and in shift on the shift run (-D power_mode=shift
# -D power_run=test=shift,seed=4 -D power_from=shift_start_ns -D power_to=shift_end_ns)
[vars]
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
lib = { slow = "build/flow/denc_engine/views/denc_engine_slow.lib", typical = "build/flow/denc_engine/views/denc_engine_typical.lib", fast = "build/flow/denc_engine/views/denc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release by reset_sync"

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
