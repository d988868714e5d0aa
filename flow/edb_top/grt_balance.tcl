# Top clock balance on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_routes.odb 5_1_grt_routes.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(EDB_TOP_DIR)/layers.tcl

proc edb_route {args} {
  global_route {*}$args -allow_congestion -congestion_iterations $::env(EDB_GRT_INCREMENTAL_ITERATIONS) -verbose
}

# Balance the clock again on the global routes
# The tree was balanced on placement wires, which run straight over the lanes, while the global
# routes go round them and climb to M4 and above: on top-8's routes the gated register groups
# came out 775 to 956 ps and the lane-side registers 767 to 1032 ps.
# The constraints are read again before and after, so that the port budgets count from
# registers near the mean arrival that the balance leaves.
set ::clock_tree_built 1
source $::env(EDB_SDC)
set_propagated_clock [all_clocks]
source $::env(EDB_TOP_DIR)/clock_balance.tcl
estimate_parasitics -global_routing
edb_rebalance {edb_route -start_incremental} {
  detailed_placement
  edb_route -end_incremental
  estimate_parasitics -global_routing
}
source $::env(EDB_SDC)
set_propagated_clock [all_clocks]
puts [format "Clock: core registers at %.1f ps, ring registers at %.1f ps on the global routes" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival ring_clk slow]]
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_balanced.sdc
