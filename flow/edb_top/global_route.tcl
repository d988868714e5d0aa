# Top global routing

# The flow's own stage repairs the design on global-route parasitics and then routes the
# changed nets again, and that second routing stops at any overflow. The top's only overflow
# lies in gcells across the lanes' north edges beside their corner pins, which the lanes'
# obstruction leaves with no capacity, so this stage routes once, allows that overflow and
# leaves the repair to the routed design's ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations $::env(EDB_GRT_ITERATIONS) -congestion_report_iter_step 5 -allow_congestion -verbose

# Report the timing that the global routes give
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
