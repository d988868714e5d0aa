# Timing ECO on the routed top, with useful skew and clock-pin slew last in its session

# The ECO's own script (flow/edb_top/eco.tcl), run in two parts, with the useful-skew and
# clock-pin slew steps (flow/edb_top/useful_skew.tcl) between them: after the hold repair, the
# trims and any credit feed, and before the legalisation of the new and resized cells, so that
# the new buffers are legalised, routed and extracted with them. The split is at the line that opens the
# legalisation's first step; the script stops if that line is not found once.
set edb_eco_script [file join $::env(EDB_TOP_DIR) eco.tcl]
set edb_eco_channel [open $edb_eco_script]
set edb_eco_text [read $edb_eco_channel]
close $edb_eco_channel
set edb_eco_marker "\n# A resized cell that the strip's script fixed in place"
set edb_eco_at [string first $edb_eco_marker $edb_eco_text]
if {$edb_eco_at < 0 || [string first $edb_eco_marker $edb_eco_text [expr {$edb_eco_at + 1}]] >= 0} {
  error "ECO skew: the legalisation's opening line is not found once in $edb_eco_script"
}
eval [string range $edb_eco_text 0 $edb_eco_at]

source $::env(EDB_TOP_DIR)/useful_skew.tcl
set edb_skew_plans [edb_useful_skew_plan $::env(EDB_SKEW_TARGET) $::env(EDB_ECO_SETUP_MARGIN) \
  $::env(EDB_ECO_HOLD_MARGIN) $::env(EDB_SKEW_MOST) $::env(EDB_SKEW_GUARD) $::env(EDB_CLOCK_DELAY_BUFFER)]
set edb_sink_plans [edb_far_sink_plan $::env(EDB_SKEW_SINK_SLEW) $::env(EDB_ECO_SETUP_MARGIN) \
  $::env(EDB_ECO_HOLD_MARGIN) $::env(EDB_CLOCK_SPLIT_BUFFER) $edb_skew_plans]
edb_useful_skew_apply $edb_skew_plans $::env(EDB_CLOCK_DELAY_BUFFER)
edb_far_sink_apply $edb_sink_plans $::env(EDB_CLOCK_SPLIT_BUFFER)
# Hold again at the moved registers' own data pins, now that they capture later. The session
# times the new clock nets, each a few um long, without wires, and the nets that lost a
# register with their extraction less that pin.
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  unset_dont_use $::env(EDB_HOLD_CELLS)
}
edb_skew_hold [edb_skew_moved_pins $edb_skew_plans $edb_sink_plans] $::env(EDB_ECO_HOLD_MARGIN) \
  $::env(EDB_ECO_SETUP_MARGIN) $::env(EDB_HOLD_CELLS)
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  set_dont_use $::env(EDB_HOLD_CELLS)
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

eval [string range $edb_eco_text [expr {$edb_eco_at + 1}] end]
