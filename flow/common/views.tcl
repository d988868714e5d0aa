# Timing views and outline of a hardened level

set corner $::env(EDB_ABSTRACT_CORNER)
set source $::env(EDB_ABSTRACT_SOURCE)
set folder $::env(EDB_ABSTRACT_DIR)
file mkdir $folder

# Read one corner only, because a second one would lend the fast view the slow clock-to-output
read_db $::env(RESULTS_DIR)/$source.odb
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(EDB_TYPICAL_LIBS)]
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# Read the constraints without the port drivers.
# write_timing_model would count an input driver's delay into every arc, clock port included.
rename ::set_driving_cell ::edb_set_driving_cell
proc ::set_driving_cell {args} {}
if {[string match 4_* $source] || [string match 5_* $source] || [string match 6_* $source]} {
  set ::clock_tree_built 1
}
source $::env(EDB_SDC)
rename ::set_driving_cell {}
rename ::edb_set_driving_cell ::set_driving_cell
source $::env(LAYER_PARASITICS_FILE)

# Time the placed or built clock as it stands, on extracted parasitics once routed
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $source]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner, and the outline once
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
puts "Views: $folder/${design}_$corner.lib from $source"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  puts "Views: $folder/$design.lef from $source"
}
