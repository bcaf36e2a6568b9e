include = "signoff/wildebeest_meas.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wildebeest_meas.v"
def = "build/place/wildebeest_meas.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/mem_log_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/mem_log_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/mem_log_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wildebeest_meas.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wildebeest_meas.shift.sdc"]

# Port budgets that the locked limits leave open: scan pins in both modes and every
# interface in shift mode. The shift-mode tester gets a quarter of the 10 ns period
# each way; in functional mode the scan pins carry nothing but keep half a cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
