# Top level: sign-off configuration
include = ["signoff/edb_top.limits.toml", "signoff/edb_top.bumps.toml"]
design = "designs/edb_top.json"
patience = 6

[files]
synth = "build/edb_top/results/asap7/edb_top/base/1_2_yosys.v"
odb = "build/edb_top/results/asap7/edb_top/base/6_final.odb"
gds = "build/edb_top/results/asap7/edb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "edb_lane"
lef = "build/edb_lane/abstract/edb_lane.lef"
gds = "build/edb_lane/results/asap7/edb_lane/base/6_final.gds"
lib = { slow = "build/edb_lane/abstract/edb_lane_slow.lib", typical = "build/edb_lane/abstract/edb_lane_typical.lib", fast = "build/edb_lane/abstract/edb_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
