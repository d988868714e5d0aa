# Lane partition: sign-off configuration
include = "signoff/edb_lane.limits.toml"
design = "designs/edb_lane.json"
patience = 6

[files]
synth = "build/edb_lane/results/asap7/edb_lane/base/1_2_yosys.v"
odb = "build/edb_lane/results/asap7/edb_lane/eco/6_final.odb"
gds = "build/edb_lane/results/asap7/edb_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edb_lane.shift.sdc"]

# Lane budgets: the top takes 600 ps of each north path and 120 ps of the MAC path
[[timing.port]]
name = "mac_word*"
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The top holds the north inputs for 60 ps after the clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.06, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# In shift mode too, the top holds the north inputs for 60 ps after the clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.06, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
