# Lane placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height 0.270
set lane_grid 0.432
set channel [expr {round($::env(EDB_LANE_CHANNEL) / $lane_grid) * $lane_grid}]

# Find the lanes by name and number
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-9]+)$} [$inst getName] -> number]} {
    lappend lanes [list $number $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# Stand the lanes in one row on the south strip, lane 0 at the west
set x [expr {[ord::dbu_to_microns [$die xMin]] + $::env(EDB_SIDE_STRIP)}]
set y [expr {[ord::dbu_to_microns [$die yMin]] + $::env(EDB_SOUTH_STRIP)}]
# Stand each lane on the M3, M5 and site grids, counted from the die's origin as the tracks are
set x [expr {round($x / $lane_grid) * $lane_grid}]
set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
set lane_boxes {}
foreach entry $lanes {
  lassign $entry number inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f R0" [$inst getName] $x $y]
  dict set lane_boxes $number [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set x [expr {$x + $width + $channel}]
}

# Keep the placer out of the channels.
# The blockages are soft, so that repair buffers on the wires that run down a channel can stay there.
for {set lane 0} {$lane < [dict size $lane_boxes] - 1} {incr lane} {
  lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
  lassign [dict get $lane_boxes [expr {$lane + 1}]] next_x0
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $next_x0] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
