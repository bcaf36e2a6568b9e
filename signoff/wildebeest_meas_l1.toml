include = "signoff/wildebeest_meas_l1.limits.toml"
design = "designs/wildebeest_meas_l1.json"

[files]
synth = "build/l1/synth/wildebeest_meas_l1.v"
def = "build/l1/final/wildebeest_meas_l1.def"
gds = "build/l1/final/wildebeest_meas_l1.gds"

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
sdc = ["constraints/wildebeest_meas_l1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wildebeest_meas_l1.shift.sdc"]

# Port budgets that the locked limits leave open: scan pins in both modes and every
# interface in shift mode. The shift-mode tester gets a quarter of the 10 ns period
# each way. In functional mode the tester holds the scan pins still, and those of
# chains 0 to 14 (clk) keep 100 ps.

# Chain 15 runs on ctrl_clk, and the functional SDC gives its two pins the register
# port's 2.0 ns, half the 4 ns period. This entry comes first so that it binds them,
# which holds the SDC to that budget instead of the 100 ps of the clk chains.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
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

# Throughput as worst cases
# The locked goals read the workload run, whose figures are its largest spans. These two
# hold the largest of every run to the same limits at one lane, ingress patterns included.
[[goal]]
figure = "bench_max_resource_cycles"
max = 1152

[[goal]]
figure = "bench_max_cancel_cycles"
max = 1024

# Scan is swapped in after the floorplan and stitched by place after global placement.
# The RTL has the scan ports but ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

# Crossings
# The two-lane core stands in the top as u_core, so every instance path starts there.
# Each reset port reaches only the first stages of its reset_sync chains. In shift mode
# the reset chains are off the scan chains and unchanged.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop chains of u_core.u_rst_core, u_core.u_rst_ctrl and u_core.u_rst_handshake"

# The register handshake: request and enable from ctrl_clk, acknowledge back from clk,
# each through a sync_2ff.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_if.cross_req", "u_core.u_reg_if.cfg_enable"]
to = ["u_core.u_sequencer.u_sync_request.sync_first", "u_core.u_sequencer.u_sync_enable.sync_first"]
reason = "four-phase request and the enable into clk"

# The register reset of reg_if into clk, which holds the core's enable until that reset
# has ended.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rst_ctrl.release_stage[1]"]
to = ["u_core.u_sequencer.u_sync_ctrl_reset.sync_first"]
reason = "reg_if's synchronous reset, a level that lasts at least two ctrl_clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sequencer.cross_ack"]
to = ["u_core.u_reg_if.u_sync_ack.sync_first"]
reason = "four-phase acknowledge into ctrl_clk"

# Address, data and direction are held from one ctrl_clk cycle before the request rises
# until the acknowledge, and the read data from the acknowledge until the request falls.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_if.cross_we", "u_core.u_reg_if.cross_addr", "u_core.u_reg_if.cross_wdata"]
reason = "held request words, taken in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sequencer.cross_rdata"]
reason = "held response word, taken in ctrl_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["u_core.u_reg_if.cfg_kcoef", "u_core.u_reg_if.cfg_kcoef_sinr"]
reason = "KCOEF and KCOEF_SINR are written only while no occasion runs, under the software rule of the register map"

# IR-drop feed points along the M9 supply pins, one every 10.8 um of each strap.
# Written by flow/power_sources.py from the final DEF, which make signoff checks. These
# come from the 213.84 x 142.56 um outline that the specification expects, and the
# derivative's own final DEF must write them again once its outline stands.
[power]
sources.VDD = [
    ["M9", 11.560, 5.400],
    ["M9", 11.560, 16.200],
    ["M9", 11.560, 27.000],
    ["M9", 11.560, 37.800],
    ["M9", 11.560, 48.600],
    ["M9", 11.560, 59.400],
    ["M9", 11.560, 70.200],
    ["M9", 11.560, 81.000],
    ["M9", 11.560, 91.800],
    ["M9", 11.560, 102.600],
    ["M9", 11.560, 113.400],
    ["M9", 11.560, 124.200],
    ["M9", 11.560, 135.000],
    ["M9", 22.360, 5.400],
    ["M9", 22.360, 16.200],
    ["M9", 22.360, 27.000],
    ["M9", 22.360, 37.800],
    ["M9", 22.360, 48.600],
    ["M9", 22.360, 59.400],
    ["M9", 22.360, 70.200],
    ["M9", 22.360, 81.000],
    ["M9", 22.360, 91.800],
    ["M9", 22.360, 102.600],
    ["M9", 22.360, 113.400],
    ["M9", 22.360, 124.200],
    ["M9", 22.360, 135.000],
    ["M9", 33.160, 5.400],
    ["M9", 33.160, 16.200],
    ["M9", 33.160, 27.000],
    ["M9", 33.160, 37.800],
    ["M9", 33.160, 48.600],
    ["M9", 33.160, 59.400],
    ["M9", 33.160, 70.200],
    ["M9", 33.160, 81.000],
    ["M9", 33.160, 91.800],
    ["M9", 33.160, 102.600],
    ["M9", 33.160, 113.400],
    ["M9", 33.160, 124.200],
    ["M9", 33.160, 135.000],
    ["M9", 43.960, 5.400],
    ["M9", 43.960, 16.200],
    ["M9", 43.960, 27.000],
    ["M9", 43.960, 37.800],
    ["M9", 43.960, 48.600],
    ["M9", 43.960, 59.400],
    ["M9", 43.960, 70.200],
    ["M9", 43.960, 81.000],
    ["M9", 43.960, 91.800],
    ["M9", 43.960, 102.600],
    ["M9", 43.960, 113.400],
    ["M9", 43.960, 124.200],
    ["M9", 43.960, 135.000],
    ["M9", 54.760, 5.400],
    ["M9", 54.760, 16.200],
    ["M9", 54.760, 27.000],
    ["M9", 54.760, 37.800],
    ["M9", 54.760, 48.600],
    ["M9", 54.760, 59.400],
    ["M9", 54.760, 70.200],
    ["M9", 54.760, 81.000],
    ["M9", 54.760, 91.800],
    ["M9", 54.760, 102.600],
    ["M9", 54.760, 113.400],
    ["M9", 54.760, 124.200],
    ["M9", 54.760, 135.000],
    ["M9", 65.560, 5.400],
    ["M9", 65.560, 16.200],
    ["M9", 65.560, 27.000],
    ["M9", 65.560, 37.800],
    ["M9", 65.560, 48.600],
    ["M9", 65.560, 59.400],
    ["M9", 65.560, 70.200],
    ["M9", 65.560, 81.000],
    ["M9", 65.560, 91.800],
    ["M9", 65.560, 102.600],
    ["M9", 65.560, 113.400],
    ["M9", 65.560, 124.200],
    ["M9", 65.560, 135.000],
    ["M9", 76.360, 5.400],
    ["M9", 76.360, 16.200],
    ["M9", 76.360, 27.000],
    ["M9", 76.360, 37.800],
    ["M9", 76.360, 48.600],
    ["M9", 76.360, 59.400],
    ["M9", 76.360, 70.200],
    ["M9", 76.360, 81.000],
    ["M9", 76.360, 91.800],
    ["M9", 76.360, 102.600],
    ["M9", 76.360, 113.400],
    ["M9", 76.360, 124.200],
    ["M9", 76.360, 135.000],
    ["M9", 87.160, 5.400],
    ["M9", 87.160, 16.200],
    ["M9", 87.160, 27.000],
    ["M9", 87.160, 37.800],
    ["M9", 87.160, 48.600],
    ["M9", 87.160, 59.400],
    ["M9", 87.160, 70.200],
    ["M9", 87.160, 81.000],
    ["M9", 87.160, 91.800],
    ["M9", 87.160, 102.600],
    ["M9", 87.160, 113.400],
    ["M9", 87.160, 124.200],
    ["M9", 87.160, 135.000],
    ["M9", 97.960, 5.400],
    ["M9", 97.960, 16.200],
    ["M9", 97.960, 27.000],
    ["M9", 97.960, 37.800],
    ["M9", 97.960, 48.600],
    ["M9", 97.960, 59.400],
    ["M9", 97.960, 70.200],
    ["M9", 97.960, 81.000],
    ["M9", 97.960, 91.800],
    ["M9", 97.960, 102.600],
    ["M9", 97.960, 113.400],
    ["M9", 97.960, 124.200],
    ["M9", 97.960, 135.000],
    ["M9", 108.760, 5.400],
    ["M9", 108.760, 16.200],
    ["M9", 108.760, 27.000],
    ["M9", 108.760, 37.800],
    ["M9", 108.760, 48.600],
    ["M9", 108.760, 59.400],
    ["M9", 108.760, 70.200],
    ["M9", 108.760, 81.000],
    ["M9", 108.760, 91.800],
    ["M9", 108.760, 102.600],
    ["M9", 108.760, 113.400],
    ["M9", 108.760, 124.200],
    ["M9", 108.760, 135.000],
    ["M9", 119.560, 5.400],
    ["M9", 119.560, 16.200],
    ["M9", 119.560, 27.000],
    ["M9", 119.560, 37.800],
    ["M9", 119.560, 48.600],
    ["M9", 119.560, 59.400],
    ["M9", 119.560, 70.200],
    ["M9", 119.560, 81.000],
    ["M9", 119.560, 91.800],
    ["M9", 119.560, 102.600],
    ["M9", 119.560, 113.400],
    ["M9", 119.560, 124.200],
    ["M9", 119.560, 135.000],
    ["M9", 130.360, 5.400],
    ["M9", 130.360, 16.200],
    ["M9", 130.360, 27.000],
    ["M9", 130.360, 37.800],
    ["M9", 130.360, 48.600],
    ["M9", 130.360, 59.400],
    ["M9", 130.360, 70.200],
    ["M9", 130.360, 81.000],
    ["M9", 130.360, 91.800],
    ["M9", 130.360, 102.600],
    ["M9", 130.360, 113.400],
    ["M9", 130.360, 124.200],
    ["M9", 130.360, 135.000],
    ["M9", 141.160, 5.400],
    ["M9", 141.160, 16.200],
    ["M9", 141.160, 27.000],
    ["M9", 141.160, 37.800],
    ["M9", 141.160, 48.600],
    ["M9", 141.160, 59.400],
    ["M9", 141.160, 70.200],
    ["M9", 141.160, 81.000],
    ["M9", 141.160, 91.800],
    ["M9", 141.160, 102.600],
    ["M9", 141.160, 113.400],
    ["M9", 141.160, 124.200],
    ["M9", 141.160, 135.000],
    ["M9", 151.960, 5.400],
    ["M9", 151.960, 16.200],
    ["M9", 151.960, 27.000],
    ["M9", 151.960, 37.800],
    ["M9", 151.960, 48.600],
    ["M9", 151.960, 59.400],
    ["M9", 151.960, 70.200],
    ["M9", 151.960, 81.000],
    ["M9", 151.960, 91.800],
    ["M9", 151.960, 102.600],
    ["M9", 151.960, 113.400],
    ["M9", 151.960, 124.200],
    ["M9", 151.960, 135.000],
    ["M9", 162.760, 5.400],
    ["M9", 162.760, 16.200],
    ["M9", 162.760, 27.000],
    ["M9", 162.760, 37.800],
    ["M9", 162.760, 48.600],
    ["M9", 162.760, 59.400],
    ["M9", 162.760, 70.200],
    ["M9", 162.760, 81.000],
    ["M9", 162.760, 91.800],
    ["M9", 162.760, 102.600],
    ["M9", 162.760, 113.400],
    ["M9", 162.760, 124.200],
    ["M9", 162.760, 135.000],
    ["M9", 173.560, 5.400],
    ["M9", 173.560, 16.200],
    ["M9", 173.560, 27.000],
    ["M9", 173.560, 37.800],
    ["M9", 173.560, 48.600],
    ["M9", 173.560, 59.400],
    ["M9", 173.560, 70.200],
    ["M9", 173.560, 81.000],
    ["M9", 173.560, 91.800],
    ["M9", 173.560, 102.600],
    ["M9", 173.560, 113.400],
    ["M9", 173.560, 124.200],
    ["M9", 173.560, 135.000],
    ["M9", 184.360, 5.400],
    ["M9", 184.360, 16.200],
    ["M9", 184.360, 27.000],
    ["M9", 184.360, 37.800],
    ["M9", 184.360, 48.600],
    ["M9", 184.360, 59.400],
    ["M9", 184.360, 70.200],
    ["M9", 184.360, 81.000],
    ["M9", 184.360, 91.800],
    ["M9", 184.360, 102.600],
    ["M9", 184.360, 113.400],
    ["M9", 184.360, 124.200],
    ["M9", 184.360, 135.000],
    ["M9", 195.160, 5.400],
    ["M9", 195.160, 16.200],
    ["M9", 195.160, 27.000],
    ["M9", 195.160, 37.800],
    ["M9", 195.160, 48.600],
    ["M9", 195.160, 59.400],
    ["M9", 195.160, 70.200],
    ["M9", 195.160, 81.000],
    ["M9", 195.160, 91.800],
    ["M9", 195.160, 102.600],
    ["M9", 195.160, 113.400],
    ["M9", 195.160, 124.200],
    ["M9", 195.160, 135.000],
    ["M9", 205.960, 5.400],
    ["M9", 205.960, 16.200],
    ["M9", 205.960, 27.000],
    ["M9", 205.960, 37.800],
    ["M9", 205.960, 48.600],
    ["M9", 205.960, 59.400],
    ["M9", 205.960, 70.200],
    ["M9", 205.960, 81.000],
    ["M9", 205.960, 91.800],
    ["M9", 205.960, 102.600],
    ["M9", 205.960, 113.400],
    ["M9", 205.960, 124.200],
    ["M9", 205.960, 135.000],
]
sources.VSS = [
    ["M9", 6.160, 5.400],
    ["M9", 6.160, 16.200],
    ["M9", 6.160, 27.000],
    ["M9", 6.160, 37.800],
    ["M9", 6.160, 48.600],
    ["M9", 6.160, 59.400],
    ["M9", 6.160, 70.200],
    ["M9", 6.160, 81.000],
    ["M9", 6.160, 91.800],
    ["M9", 6.160, 102.600],
    ["M9", 6.160, 113.400],
    ["M9", 6.160, 124.200],
    ["M9", 6.160, 135.000],
    ["M9", 16.960, 5.400],
    ["M9", 16.960, 16.200],
    ["M9", 16.960, 27.000],
    ["M9", 16.960, 37.800],
    ["M9", 16.960, 48.600],
    ["M9", 16.960, 59.400],
    ["M9", 16.960, 70.200],
    ["M9", 16.960, 81.000],
    ["M9", 16.960, 91.800],
    ["M9", 16.960, 102.600],
    ["M9", 16.960, 113.400],
    ["M9", 16.960, 124.200],
    ["M9", 16.960, 135.000],
    ["M9", 27.760, 5.400],
    ["M9", 27.760, 16.200],
    ["M9", 27.760, 27.000],
    ["M9", 27.760, 37.800],
    ["M9", 27.760, 48.600],
    ["M9", 27.760, 59.400],
    ["M9", 27.760, 70.200],
    ["M9", 27.760, 81.000],
    ["M9", 27.760, 91.800],
    ["M9", 27.760, 102.600],
    ["M9", 27.760, 113.400],
    ["M9", 27.760, 124.200],
    ["M9", 27.760, 135.000],
    ["M9", 38.560, 5.400],
    ["M9", 38.560, 16.200],
    ["M9", 38.560, 27.000],
    ["M9", 38.560, 37.800],
    ["M9", 38.560, 48.600],
    ["M9", 38.560, 59.400],
    ["M9", 38.560, 70.200],
    ["M9", 38.560, 81.000],
    ["M9", 38.560, 91.800],
    ["M9", 38.560, 102.600],
    ["M9", 38.560, 113.400],
    ["M9", 38.560, 124.200],
    ["M9", 38.560, 135.000],
    ["M9", 49.360, 5.400],
    ["M9", 49.360, 16.200],
    ["M9", 49.360, 27.000],
    ["M9", 49.360, 37.800],
    ["M9", 49.360, 48.600],
    ["M9", 49.360, 59.400],
    ["M9", 49.360, 70.200],
    ["M9", 49.360, 81.000],
    ["M9", 49.360, 91.800],
    ["M9", 49.360, 102.600],
    ["M9", 49.360, 113.400],
    ["M9", 49.360, 124.200],
    ["M9", 49.360, 135.000],
    ["M9", 60.160, 5.400],
    ["M9", 60.160, 16.200],
    ["M9", 60.160, 27.000],
    ["M9", 60.160, 37.800],
    ["M9", 60.160, 48.600],
    ["M9", 60.160, 59.400],
    ["M9", 60.160, 70.200],
    ["M9", 60.160, 81.000],
    ["M9", 60.160, 91.800],
    ["M9", 60.160, 102.600],
    ["M9", 60.160, 113.400],
    ["M9", 60.160, 124.200],
    ["M9", 60.160, 135.000],
    ["M9", 70.960, 5.400],
    ["M9", 70.960, 16.200],
    ["M9", 70.960, 27.000],
    ["M9", 70.960, 37.800],
    ["M9", 70.960, 48.600],
    ["M9", 70.960, 59.400],
    ["M9", 70.960, 70.200],
    ["M9", 70.960, 81.000],
    ["M9", 70.960, 91.800],
    ["M9", 70.960, 102.600],
    ["M9", 70.960, 113.400],
    ["M9", 70.960, 124.200],
    ["M9", 70.960, 135.000],
    ["M9", 81.760, 5.400],
    ["M9", 81.760, 16.200],
    ["M9", 81.760, 27.000],
    ["M9", 81.760, 37.800],
    ["M9", 81.760, 48.600],
    ["M9", 81.760, 59.400],
    ["M9", 81.760, 70.200],
    ["M9", 81.760, 81.000],
    ["M9", 81.760, 91.800],
    ["M9", 81.760, 102.600],
    ["M9", 81.760, 113.400],
    ["M9", 81.760, 124.200],
    ["M9", 81.760, 135.000],
    ["M9", 92.560, 5.400],
    ["M9", 92.560, 16.200],
    ["M9", 92.560, 27.000],
    ["M9", 92.560, 37.800],
    ["M9", 92.560, 48.600],
    ["M9", 92.560, 59.400],
    ["M9", 92.560, 70.200],
    ["M9", 92.560, 81.000],
    ["M9", 92.560, 91.800],
    ["M9", 92.560, 102.600],
    ["M9", 92.560, 113.400],
    ["M9", 92.560, 124.200],
    ["M9", 92.560, 135.000],
    ["M9", 103.360, 5.400],
    ["M9", 103.360, 16.200],
    ["M9", 103.360, 27.000],
    ["M9", 103.360, 37.800],
    ["M9", 103.360, 48.600],
    ["M9", 103.360, 59.400],
    ["M9", 103.360, 70.200],
    ["M9", 103.360, 81.000],
    ["M9", 103.360, 91.800],
    ["M9", 103.360, 102.600],
    ["M9", 103.360, 113.400],
    ["M9", 103.360, 124.200],
    ["M9", 103.360, 135.000],
    ["M9", 114.160, 5.400],
    ["M9", 114.160, 16.200],
    ["M9", 114.160, 27.000],
    ["M9", 114.160, 37.800],
    ["M9", 114.160, 48.600],
    ["M9", 114.160, 59.400],
    ["M9", 114.160, 70.200],
    ["M9", 114.160, 81.000],
    ["M9", 114.160, 91.800],
    ["M9", 114.160, 102.600],
    ["M9", 114.160, 113.400],
    ["M9", 114.160, 124.200],
    ["M9", 114.160, 135.000],
    ["M9", 124.960, 5.400],
    ["M9", 124.960, 16.200],
    ["M9", 124.960, 27.000],
    ["M9", 124.960, 37.800],
    ["M9", 124.960, 48.600],
    ["M9", 124.960, 59.400],
    ["M9", 124.960, 70.200],
    ["M9", 124.960, 81.000],
    ["M9", 124.960, 91.800],
    ["M9", 124.960, 102.600],
    ["M9", 124.960, 113.400],
    ["M9", 124.960, 124.200],
    ["M9", 124.960, 135.000],
    ["M9", 135.760, 5.400],
    ["M9", 135.760, 16.200],
    ["M9", 135.760, 27.000],
    ["M9", 135.760, 37.800],
    ["M9", 135.760, 48.600],
    ["M9", 135.760, 59.400],
    ["M9", 135.760, 70.200],
    ["M9", 135.760, 81.000],
    ["M9", 135.760, 91.800],
    ["M9", 135.760, 102.600],
    ["M9", 135.760, 113.400],
    ["M9", 135.760, 124.200],
    ["M9", 135.760, 135.000],
    ["M9", 146.560, 5.400],
    ["M9", 146.560, 16.200],
    ["M9", 146.560, 27.000],
    ["M9", 146.560, 37.800],
    ["M9", 146.560, 48.600],
    ["M9", 146.560, 59.400],
    ["M9", 146.560, 70.200],
    ["M9", 146.560, 81.000],
    ["M9", 146.560, 91.800],
    ["M9", 146.560, 102.600],
    ["M9", 146.560, 113.400],
    ["M9", 146.560, 124.200],
    ["M9", 146.560, 135.000],
    ["M9", 157.360, 5.400],
    ["M9", 157.360, 16.200],
    ["M9", 157.360, 27.000],
    ["M9", 157.360, 37.800],
    ["M9", 157.360, 48.600],
    ["M9", 157.360, 59.400],
    ["M9", 157.360, 70.200],
    ["M9", 157.360, 81.000],
    ["M9", 157.360, 91.800],
    ["M9", 157.360, 102.600],
    ["M9", 157.360, 113.400],
    ["M9", 157.360, 124.200],
    ["M9", 157.360, 135.000],
    ["M9", 168.160, 5.400],
    ["M9", 168.160, 16.200],
    ["M9", 168.160, 27.000],
    ["M9", 168.160, 37.800],
    ["M9", 168.160, 48.600],
    ["M9", 168.160, 59.400],
    ["M9", 168.160, 70.200],
    ["M9", 168.160, 81.000],
    ["M9", 168.160, 91.800],
    ["M9", 168.160, 102.600],
    ["M9", 168.160, 113.400],
    ["M9", 168.160, 124.200],
    ["M9", 168.160, 135.000],
    ["M9", 178.960, 5.400],
    ["M9", 178.960, 16.200],
    ["M9", 178.960, 27.000],
    ["M9", 178.960, 37.800],
    ["M9", 178.960, 48.600],
    ["M9", 178.960, 59.400],
    ["M9", 178.960, 70.200],
    ["M9", 178.960, 81.000],
    ["M9", 178.960, 91.800],
    ["M9", 178.960, 102.600],
    ["M9", 178.960, 113.400],
    ["M9", 178.960, 124.200],
    ["M9", 178.960, 135.000],
    ["M9", 189.760, 5.400],
    ["M9", 189.760, 16.200],
    ["M9", 189.760, 27.000],
    ["M9", 189.760, 37.800],
    ["M9", 189.760, 48.600],
    ["M9", 189.760, 59.400],
    ["M9", 189.760, 70.200],
    ["M9", 189.760, 81.000],
    ["M9", 189.760, 91.800],
    ["M9", 189.760, 102.600],
    ["M9", 189.760, 113.400],
    ["M9", 189.760, 124.200],
    ["M9", 189.760, 135.000],
    ["M9", 200.560, 5.400],
    ["M9", 200.560, 16.200],
    ["M9", 200.560, 27.000],
    ["M9", 200.560, 37.800],
    ["M9", 200.560, 48.600],
    ["M9", 200.560, 59.400],
    ["M9", 200.560, 70.200],
    ["M9", 200.560, 81.000],
    ["M9", 200.560, 91.800],
    ["M9", 200.560, 102.600],
    ["M9", 200.560, 113.400],
    ["M9", 200.560, 124.200],
    ["M9", 200.560, 135.000],
    ["M9", 211.360, 5.400],
    ["M9", 211.360, 16.200],
    ["M9", 211.360, 27.000],
    ["M9", 211.360, 37.800],
    ["M9", 211.360, 48.600],
    ["M9", 211.360, 59.400],
    ["M9", 211.360, 70.200],
    ["M9", 211.360, 81.000],
    ["M9", 211.360, 91.800],
    ["M9", 211.360, 102.600],
    ["M9", 211.360, 113.400],
    ["M9", 211.360, 124.200],
    ["M9", 211.360, 135.000],
]
