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

# Stand the RAMs upright in the middle band, alternately west and east of the register channel.
# Their pins are on the west edge, so the western RAMs are mirrored to face the channel too.
set index 0
foreach entry $rams {
  lassign $entry name inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$core_centre_x - $channel / 2 - $width - $slot * ($width + $channel)}]
    set orientation MY
  } else {
    set x [expr {$core_centre_x + $channel / 2 + $slot * ($width + $channel)}]
    set orientation R0
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($core_centre_y - $height / 2 - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f %s" $name $x $y $orientation]
  incr index
}
