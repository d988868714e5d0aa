# Hold split of short endpoints

# Give each register endpoint that misses hold a delay cell of its own on its data pin.
# Repair cannot delay a pin whose driver also feeds a path with little setup slack, as at the
# lane-side registers that take the MAC's credit inputs; once split, the endpoint's own net
# can be delayed alone. Endpoints on a lane's pins are left to the lane's budget.
proc edb_hold_split {prefix} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(EDB_HOLD_SPLIT_CELL)]
  set index 0
  set left 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[string first / $name] < 0} continue
    set iterm [sta::sta_to_db_pin $endpoint]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr left
      continue
    }
    set split_net [odb::dbNet_create $block "${prefix}_hold_split_net_$index"]
    set delay [odb::dbInst_create $block $delay_master "${prefix}_hold_split_$index"]
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $split_net
    [$delay findITerm Y] connect $split_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr index
  }
  global_connect
  puts "Hold: $index register endpoints split off with $::env(EDB_HOLD_SPLIT_CELL), $left lane pins left"
  return $index
}
