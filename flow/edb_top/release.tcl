# Anchored flop release

# Let repair and the detailed placer move the flops that global placement held at their lanes
# and under the cell bus controls
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set anchored [expr {[string match $::env(EDB_READ_ENABLE_FLOPS) $name] || [string match $::env(EDB_CREDIT_FLOPS) $name]}]
  foreach pattern $::env(EDB_CENTRE_FLOPS) {
    set anchored [expr {$anchored || [string match $pattern $name]}]
  }
  if {$anchored && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Placement: $released anchored flops released"
