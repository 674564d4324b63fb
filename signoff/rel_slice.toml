# rel_slice sign-off configuration
include = "signoff/rel_slice.limits.toml"
design = "designs/rel_slice.json"
# every tool's time-out, three times over: a full run at 26,000 cells with eight threads
patience = 3

[files]
synth = "build/rel_slice/1_synth.v"
odb = "build/rel_slice/6_final.odb"
gds = "build/rel_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rel_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rel_slice_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan is off in functional mode"

# Slice edge: 440 ps at the top's pins plus its port buffer, stub and clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: registered at both ends across up to 500 ps of top wire
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

# Power: the sustained walks of the workload run, as its FIGUREs bound them
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
