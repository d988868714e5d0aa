# Top with one lane moved east

# Move u_lane4 3 um east, which widens its west channel beyond 12 um
read_db $::env(TARGET_GOOD)
set inst [[ord::get_db_block] findInst u_lane4]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
puts "Moved u_lane4 from $x to [lindex [$inst getLocation] 0]"
write_db $::env(TARGET_BAD)
