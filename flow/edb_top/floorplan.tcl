# Top die and core size

# Find the lane master among the hardened blocks
set block [ord::get_db_block]
set lane_master ""
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_master [$inst getMaster]
    incr lanes
  }
}
if {$lane_master eq ""} {
  utl::error FLW 940 "The top holds no lane block."
}
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Snap the channel to the lanes' placement grid
# The lanes' pins lie on the M3 and M5 tracks, 0.036 and 0.048 um apart, so each lane must stand
# on both track grids and the site grid, 0.432 um, or the router finds no access to some pins.
set site_width 0.054
set row_height 0.270
set lane_grid 0.432
set channel [expr {round($::env(EDB_LANE_CHANNEL) / $lane_grid) * $lane_grid}]

# Lanes in one row, the top strip above them and the MAC strip below
set side $::env(EDB_SIDE_STRIP)
set die_width [expr {2 * $side + $lanes * $lane_width + ($lanes - 1) * $channel}]
set die_height [expr {$::env(EDB_SOUTH_STRIP) + $lane_height + $::env(EDB_NORTH_STRIP)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

# Keep the core one pin length and a little inside the die, on the site and row grid
set core_x [expr {10 * $site_width}]
set core_y [expr {4 * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_y) / $row_height) * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Top die: %.3f x %.3f um, %d lanes of %.3f x %.3f um, %.3f um channels" \
  $die_width $die_height $lanes $lane_width $lane_height $channel]
