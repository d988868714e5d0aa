# Timing ECO on the routed top, fourth pass: named edits only (flow/edb_top/mend.tcl, mend2_edits.tcl)

# The same session as the third pass's (flow/edb_top/eco_mend.tcl) on its routed database and
# extraction, with the fourth pass's edit list; the swaps keep their wires
# (EDB_ECO_SWAP_IN_PLACE), and the edit list's swapped cells are named for it.
# The session loads the routed database and extraction, applies the edit list
# and no repair of its own, then runs the legalisation, routing and fill of the ECO's own script
# (flow/edb_top/eco.tcl) from the line that opens the legalisation: the changed cells' nets and
# those of their neighbours are routed again. The script stops if that line is not found once,
# and fails if detailed routing ends with a violation (its report is read after the write).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(EDB_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# Every cell's master and place, to find the ones that the edits change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(EDB_TOP_DIR)/layers.tcl
remove_fillers
global_route -start_incremental -allow_congestion

source $::env(EDB_TOP_DIR)/mend.tcl
source $::env(EDB_TOP_DIR)/mend2_edits.tcl
set ::edb_credit_swapped [edb_mend_apply $edb_mend_edits]
edb_mend_clear_around $edb_mend_clear_around $edb_mend_clear_reach
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set edb_eco_script [file join $::env(EDB_TOP_DIR) eco.tcl]
set edb_eco_channel [open $edb_eco_script]
set edb_eco_text [read $edb_eco_channel]
close $edb_eco_channel
set edb_eco_marker "\n# A resized cell that the strip's script fixed in place"
set edb_eco_at [string first $edb_eco_marker $edb_eco_text]
if {$edb_eco_at < 0 || [string first $edb_eco_marker $edb_eco_text [expr {$edb_eco_at + 1}]] >= 0} {
  error "ECO mend2: the legalisation's opening line is not found once in $edb_eco_script"
}
eval [string range $edb_eco_text [expr {$edb_eco_at + 1}] end]

# Detailed routing can end with violations that it could not mend; such a database is not kept
set edb_drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {![file exists $edb_drc_report]} {
  error "ECO mend2: no detailed routing report $edb_drc_report"
}
set edb_drc_channel [open $edb_drc_report]
set edb_drc_text [read $edb_drc_channel]
close $edb_drc_channel
set edb_violations [regexp -all -line {^\s*violation type:} $edb_drc_text]
if {$edb_violations > 0} {
  file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
  error "ECO mend2: detailed routing ended with $edb_violations violations ($edb_drc_report)"
}
puts "ECO mend2: detailed routing ended with no violation"
