# Lane RAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_centre_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set core_centre_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set site_width 0.054
set row_height 0.270
set channel $::env(EDB_RAM_CHANNEL)

# Find the RAMs in name order
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [list [$inst getName] $inst]
  }
}
set rams [lsort -dictionary -index 0 $rams]

# Find the tracks of the RAM pin layer
set master [[lindex $rams 0 1] getMaster]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_layer [$pin_box getTechLayer]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch

# Take the row nearest the centred position on which every RAM pin lies on a track.
# An off-track pin has no planar access, and the router then fails to reach whole pin edges.
set row [ord::microns_to_dbu $row_height]
set centred [expr {round(($core_centre_y - [ord::dbu_to_microns [$master getHeight]] / 2 - $core_bottom) / $row_height)}]
set ram_y ""
for {set shift 0} {$shift < 20 && $ram_y eq ""} {incr shift} {
  foreach candidate [list [expr {$centred + $shift}] [expr {$centred - $shift}]] {
    set y [expr {[$core yMin] + $candidate * $row}]
    if {($y + $pin_centre - $track_origin) % $track_pitch == 0} {
      set ram_y [ord::dbu_to_microns $y]
      break
    }
  }
}
if {$ram_y eq ""} {
  utl::error FLW 903 "No row puts the pins of [$master getName] on the [$pin_layer getName] tracks."
}
puts [format "RAM row at %.3f um puts the %s pins on tracks" $ram_y [$pin_layer getName]]

# Stand the RAMs upright in the middle band, alternately west and east of the register channel.
# Their pins are on the west edge, so the western RAMs are mirrored to face the channel too.
set index 0
foreach entry $rams {
  lassign $entry name inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$core_centre_x - $channel / 2 - $width - $slot * ($width + $channel)}]
    set orientation MY
  } else {
    set x [expr {$core_centre_x + $channel / 2 + $slot * ($width + $channel)}]
    set orientation R0
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f %s" $name $x $ram_y $orientation]
  incr index
}
