# Top level: sign-off configuration
include = ["signoff/edb_top.limits.toml", "signoff/edb_top.bumps.toml"]
design = "designs/edb_top.json"
patience = 6

[files]
synth = "build/edb_top/results/asap7/edb_top/base/1_2_yosys.v"
odb = "build/edb_top/results/asap7/edb_top/mend2/6_final.odb"
gds = "build/edb_top/results/asap7/edb_top/mend2/6_final.gds"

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
gds = "build/edb_lane/results/asap7/edb_lane/eco/6_final.gds"
lib = { slow = "build/edb_lane/abstract/edb_lane_slow.lib", typical = "build/edb_lane/abstract/edb_lane_typical.lib", fast = "build/edb_lane/abstract/edb_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# Clock-domain crossings
# The top's only crossings are between core_clk and ring_clk, and the lanes' scan inputs.
[[crossing]]
scheme = "synchroniser"
from = ["u_active.swap_ack", "u_ecc.ecc_ack", "u_occupancy.g_lane[*].u_count.empty", "u_ring.swap_request", "u_status.ecc_request"]
reason = "handshake and lane-empty levels into two-flop synchronizers; each holds for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_shadow.inject", "u_shadow.g_port[*].port_rate", "u_shadow.g_port[*].port_burst", "u_shadow.g_port[*].port_map", "u_shadow.g_calendar[*].mask"]
reason = "shadow configuration, which ring writes leave unchanged while the swap request is high; the core loads it at the end of slot 63 only once its synchronizer of the request has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_ecc.ecc_snapshot"]
to = ["u_status.ecc_status"]
reason = "ECC count snapshot, which the core holds until the ring side's request falls; the ring side copies it when its synchronizer of the core's acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data into the lanes' chains; scan_en is 0 in functional mode, so no lane register takes it"
