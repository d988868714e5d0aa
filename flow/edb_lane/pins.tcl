# Lane pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Track grid of the two vertical pin layers
set track_offset {M3 0.009 M5 0.012}
set track_pitch {M3 0.036 M5 0.048}
set pin_width {M3 0.018 M5 0.024}
set pin_length 0.4

# Collect the north pins: controls, status and scan at the west end, then the bus in bit order
set names {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match mac_word* $name] && ![string match {bus_data\[*} $name] && $name ne "core_clk"} {
    lappend names $name
  }
}
set north [lsort -dictionary $names]
for {set bit 0} {$bit < 1024} {incr bit} {
  lappend north "bus_data\[$bit\]"
}

# Put the clock pin at the centre of the edge
set north [linsert $north [expr {[llength $north] / 2}] core_clk]

# Collect the south pins in bit order
set south {}
set south_count 0
foreach term [$block getBTerms] {
  if {[string match mac_word* [$term getName]]} {
    incr south_count
  }
}
for {set bit 0} {$bit < $south_count} {incr bit} {
  lappend south "mac_word\[$bit\]"
}

# Place one edge, alternating M3 and M5 and snapping each pin to its own layer's tracks
proc place_edge {names y left right} {
  upvar track_offset track_offset track_pitch track_pitch pin_width pin_width pin_length pin_length
  set count [llength $names]
  set pitch [expr {($right - $left) / $count}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set offset [dict get $track_offset $layer]
    set step [dict get $track_pitch $layer]
    set x [expr {$left + ($index + 0.5) * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $step) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $pin_width $layer] $pin_length] -force_to_die_boundary
    incr index
  }
  puts [format "Placed %d pins at %.3f um a pin" $count $pitch]
}

# Place the north and south edges
set edge_margin 1.0
place_edge $north $die_top [expr {$die_left + $edge_margin}] [expr {$die_right - $edge_margin}]
place_edge $south $die_bottom [expr {$die_left + $edge_margin}] [expr {$die_right - $edge_margin}]

# Stop on any pin left unplaced
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 902 "Pin [$term getName] is not placed."
  }
}
