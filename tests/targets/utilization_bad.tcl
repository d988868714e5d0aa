# Lane floorplan with a short core

# Lower the top of the core by 10 um, so that the same cells stand in a core about 12% smaller
read_db $::env(TARGET_GOOD)
set block [ord::get_db_block]
set core [$block getCoreArea]
$core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [ord::microns_to_dbu 10.0]}]
$block setCoreArea $core
puts "Core top lowered to [ord::dbu_to_microns [[$block getCoreArea] yMax]] um"
write_db $::env(TARGET_BAD)
