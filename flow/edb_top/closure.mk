# Top settings after global routing, inputs of the repair and routing stages

# Repair on the global routes (flow/edb_top/grt_repair.tcl), after the clock is balanced again
# on them. Top-8 was routed from its global routes as they stood; a trial repair on its M8
# routes took setup from -229.8 to -121.9 ps (runs/top_route8.rst).
TOP_GRT_REPAIR = 1

# Iterations of hold repair on the global routes, about one buffer each. In top-9 the first 500
# took hold TNS from -6,700 to -380 ps, the next 100 to -299 ps and the 220 after that nothing,
# with the MAC credit registers' -86.9 ps left as it was; a cap of 2% of the cells did not stop it.
TOP_GRT_HOLD_ITERATIONS = 600

# Balance the register groups, the lanes' clock pins, the lane-side registers and the ring tree
# again on the global routes, ahead of the repair (flow/edb_top/grt_balance.tcl)
TOP_GRT_CLOCK_BALANCE = 1

# Detailed routing takes 14 threads, pinned, since it is most of the top's run time.
TOP_ROUTE_THREADS = 14

# Top-8's detailed routing went from 18,817 violations to 11 in 5 iterations (67 minutes at 14
# threads), the first taking 17 minutes and the rest less. The cap only bounds a run that does
# not converge; what violations remain are left to the sign-off's routing and DRC checks.
TOP_DRT_ITERATIONS = 20
