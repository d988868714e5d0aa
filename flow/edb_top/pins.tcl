# Top pin placement

# Place the lanes first, since the MAC pins stand below them
source $::env(EDB_TOP_DIR)/macros.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Track grid of the pin layers, vertical for north and south, horizontal for west
set track_offset {M3 0.009 M5 0.012 M4 0.012 M6 0.016}
set track_pitch {M3 0.036 M5 0.048 M4 0.048 M6 0.064}
set pin_width {M3 0.018 M5 0.024 M4 0.024 M6 0.032}
set pin_length 0.4

# Place one pin on the nearest track of its layer
proc place_on_track {name layer along edge_point vertical} {
  upvar 1 track_offset track_offset track_pitch track_pitch pin_width pin_width pin_length pin_length
  set offset [dict get $track_offset $layer]
  set step [dict get $track_pitch $layer]
  set along [expr {$offset + round(($along - $offset) / $step) * $step}]
  if {$vertical} {
    set location [list $along $edge_point]
    set size [list [dict get $pin_width $layer] $pin_length]
  } else {
    set location [list $edge_point $along]
    set size [list $pin_length [dict get $pin_width $layer]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Lane geometry, from the placed lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-9]+)$} [$inst getName] -> number]} {
    lappend lanes [list $number $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_top 0
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
}

# Collect the cell bus in bit order, with its controls, the clock and the reset in the middle
set controls {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match cell_* $name] && ![string match {cell_data\[*} $name]} {
    lappend controls $name
  }
}
set north {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend north "cell_data\[$bit\]"
}
lappend north {*}[lsort -dictionary $controls] core_clk core_rst_n
for {set bit 512} {$bit < 1024} {incr bit} {
  lappend north "cell_data\[$bit\]"
}

# Centre the cell bus on the north edge, alternating M3 and M5
set pitch $::env(EDB_NORTH_PIN_PITCH)
set centre [expr {($die_left + $die_right) / 2}]
set start [expr {$centre - [llength $north] * $pitch / 2}]
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  place_on_track $name $layer [expr {$start + ($index + 0.5) * $pitch}] $die_top 1
  incr index
}
puts [format "North: %d pins from %.2f to %.2f um" [llength $north] $start [expr {$start + [llength $north] * $pitch}]]

# Put each lane's MAC word pins straight below its own, on the same layer,
# and its credit pin west of them
set south_count 0
foreach entry $lanes {
  lassign $entry lane inst
  set origin [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set west_most ""
  for {set bit 0} {$bit < 136} {incr bit} {
    set mterm [[$inst getMaster] findMTerm "mac_word\[$bit\]"]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {$origin + [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
    place_on_track "mac_word\[[expr {136 * $lane + $bit}]\]" $layer $x $die_bottom 1
    if {$west_most eq "" || $x < $west_most} {
      set west_most $x
    }
    incr south_count
  }
  place_on_track "mac_credit\[$lane\]" M3 [expr {$west_most - 0.36}] $die_bottom 1
  incr south_count
}
puts "South: $south_count pins under [llength $lanes] lanes"

# Collect the ring pins in bit order, the ring clock and reset, then the test pins
set west {ring_in_valid}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west "ring_in_data\[$bit\]"
}
lappend west ring_out_valid
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west "ring_out_data\[$bit\]"
}
lappend west ring_clk ring_rst_n test_mode scan_en
for {set chain 0} {$chain < 36} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Spread the west pins over the top strip, north to south, alternating M4 and M6
set low [expr {$lane_top + 2.0}]
set high [expr {$die_top - 2.0}]
set pitch [expr {min($::env(EDB_WEST_PIN_PITCH), ($high - $low) / [llength $west])}]
set index 0
foreach name $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_on_track $name $layer [expr {$high - ($index + 0.5) * $pitch}] $die_left 0
  incr index
}
puts [format "West: %d pins at %.3f um a pin" [llength $west] $pitch]

# Stop on any pin left unplaced
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 942 "Pin [$term getName] is not placed."
  }
}
