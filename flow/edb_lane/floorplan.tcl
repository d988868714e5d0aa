# Lane core size

# Sum the synthesized area, RAMs included
set block [ord::get_db_block]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core at the starting utilization with a fixed width
set site_width 0.054
set row_height 0.270
set core_area [expr {$synth_area * 100.0 / $::env(EDB_UTILIZATION)}]
set core_width [expr {round($::env(EDB_CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Stop when the RAMs can't stand upright with their halos
set ram_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ram_height [expr {max($ram_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set needed [expr {$ram_height + 2 * $::env(EDB_RAM_HALO)}]
if {$core_height < $needed} {
  utl::error FLW 901 "Core height $core_height um at $::env(EDB_UTILIZATION)% is below the $needed um that an upright RAM needs."
}

# Leave a pin band above and below the core, where the supply straps stop
set side_margin 0.54
set pin_margin $::env(EDB_PIN_MARGIN)
set ::env(CORE_AREA) [list $side_margin $pin_margin [expr {$side_margin + $core_width}] [expr {$pin_margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $side_margin + $core_width}] [expr {2 * $pin_margin + $core_height}]]
puts [format "Lane core: synthesized area %.1f um2, core %.3f x %.3f um (%.1f%%)" \
  $synth_area $core_width $core_height [expr {100.0 * $synth_area / ($core_width * $core_height)}]]
