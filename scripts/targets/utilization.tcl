# Lane starting utilization

proc um {database value} {
  return [expr {double($value) / [[$database getTech] getDbUnitsPerMicron]}]
}

# Check the inputs
foreach name {TARGET_SYNTH TARGET_FLOORPLAN TARGET_UTILIZATION TARGET_UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    puts "target_utilization no figure: FAIL"
    exit 2
  }
}
foreach path [list $::env(TARGET_SYNTH) $::env(TARGET_FLOORPLAN)] {
  if {![file exists $path]} {
    puts "ERROR: missing $path"
    puts "target_utilization no figure: FAIL"
    exit 2
  }
  puts "Reading $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}
if {[file mtime $::env(TARGET_FLOORPLAN)] < [file mtime $::env(TARGET_SYNTH)]} {
  puts "ERROR: the floorplan is older than the synthesized netlist"
  puts "target_utilization no figure: FAIL"
  exit 2
}

# Sum the synthesized cells and RAMs
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(TARGET_SYNTH)
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um $synth [$master getWidth]] * [um $synth [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "Synthesized: %d cells, %.1f um2, and %d RAMs, %.1f um2" $cells $cell_area $macros $macro_area]

# Take the core of the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(TARGET_FLOORPLAN)
set core [[[$floorplan getChip] getBlock] getCoreArea]
set core_width [um $floorplan [$core dx]]
set core_height [um $floorplan [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "Core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]

# Judge cells and RAMs over the core, as the specification sizes the lane
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cells_only [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Standard cells alone over the core less the RAMs: %.2f%%" $cells_only]
set goal $::env(TARGET_UTILIZATION)
set tolerance $::env(TARGET_UTILIZATION_TOLERANCE)
set verdict [expr {abs($utilization - $goal) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "target_utilization %.2f%% against %s%% +- %s points: %s" $utilization $goal $tolerance $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
