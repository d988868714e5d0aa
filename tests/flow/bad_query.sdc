# Deliberate fault: a lane SDC whose last query names a port that the lane does not have
source constraints/edb_lane.func.sdc
set_input_delay 100 -clock core_clk [get_ports no_such_port]
