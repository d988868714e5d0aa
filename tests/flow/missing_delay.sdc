# Deliberate fault: the lane's clock alone, with no port delays
create_clock -name core_clk -period 889 [get_ports core_clk]
