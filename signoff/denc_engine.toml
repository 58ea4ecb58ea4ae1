include = "signoff/denc_engine.limits.toml"
design = "designs/denc_engine.json"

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
synth = "build/flow/denc_engine/synth.v"
odb = "build/flow/denc_engine/final.odb"
gds = "build/flow/denc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/denc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/denc_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/denc_engine.sdc"]

[[timing.port]]
name = ["load_*", "cfg_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.45]          # a top register and the load bus wire, from the top's mean clock arrival

[[timing.port]]
name = ["inst_ready"]
modes = ["func"]
input_ns = [0.02, 0.40]          # merge's ready runs from the east half of the south band

[[timing.port]]
name = ["inst_valid", "inst_data*"]
modes = ["func"]
output_ns = [0.0, 0.60]          # the word travels to merge in the east half of the south band

[[timing.port]]
name = ["stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]          # status reaches dispatch and the counters

[[timing.port]]
name = ["load_*", "cfg_*", "rst_n", "inst_ready", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [2.0, 8.5]            # the neighbouring groups' edges lie 2 to 8 ns from this one

[[timing.port]]
name = ["inst_valid", "inst_data*", "stat_*", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["inst_data[99]", "inst_data[100]", "inst_data[101]", "inst_data[102]", "inst_data[103]"]
reason = "bits 103 to 99 of an instruction word are reserved and always zero"
