# Top repair on the global routes

# Reads the global routes of the top's routing stage, after the clock balance if there was one,
# repairs slew, capacitance, fanout, setup and hold on their parasitics, and routes the changed
# nets again with the overflow allowance. With EDB_GRT_REPAIR at 0 it passes the global routes
# on as they stand. The repair runs in a session of its own, since repair_design stopped with
# EST-0104 (inconsistent parasitics state) in the session that had balanced the clock.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EDB_GRT_SOURCE).odb $::env(EDB_GRT_SOURCE).sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(EDB_TOP_DIR)/layers.tcl

proc edb_route {args} {
  global_route {*}$args -allow_congestion -congestion_iterations $::env(EDB_GRT_INCREMENTAL_ITERATIONS) -verbose
}

# Legalise with the broadcast repeaters free to move.
# They stand FIRM over their lanes' pins, and repair resizes them in place: on top-23 two grew
# into their neighbours, which detailed_placement then could not move (DPL-0033).
proc edb_legalise {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match u_trunk* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
  puts "Legalised with [llength $released] broadcast repeaters free to move"
}

if {!$::env(EDB_GRT_REPAIR)} {
  puts "Global routes passed on without repair (EDB_GRT_REPAIR is 0)"
} else {
  estimate_parasitics -global_routing
  puts "Global routes before repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Repair slew, capacitance and fanout on the global routes
  repair_design_helper
  edb_route -start_incremental
  edb_legalise
  edb_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  # Repair setup and hold on the global routes, with the hold buffers freed as after the tree
  estimate_parasitics -global_routing
  if {[info exists ::env(EDB_HOLD_CELLS)]} {
    unset_dont_use $::env(EDB_HOLD_CELLS)
  }
  repair_timing_helper -setup

  # Repair hold with a cap on the buffers that it adds.
  # Uncapped, hold repair on top-9's routes went on adding a buffer an iteration for no gain.
  # The setup margin is for the setup pass only: with it, hold repair would leave every
  # endpoint whose setup slack lies under the margin.
  if {$::env(EDB_GRT_HOLD_REPAIR)} {
    set ::env(SETUP_SLACK_MARGIN) 0
    repair_timing_helper -hold -max_buffer_percent $::env(EDB_GRT_HOLD_BUFFER_PERCENT)
  }
  edb_route -start_incremental
  edb_legalise
  edb_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  puts "Global routes after repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
