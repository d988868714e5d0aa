# Per-lane flop release

# Let repair and the detailed placer move the flops that global placement held at their lanes
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {([string match $::env(EDB_READ_ENABLE_FLOPS) $name] || [string match $::env(EDB_CREDIT_FLOPS) $name]) &&
      [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Placement: $released lane flops released"
