# Hold split of short endpoints

# Give each register endpoint that misses hold a delay cell of its own on its data pin.
# Repair cannot delay a pin whose driver also feeds a path with little setup slack; once split,
# the endpoint's own net can be delayed alone. The cells go in through the resizer, so that an
# incremental global routing sees the new nets. Endpoints on a lane's pins are left to the
# lane's budget.
proc edb_hold_split {prefix} {
  set index 0
  set left 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[string first / $name] < 0} continue
    set inst [[sta::sta_to_db_pin $endpoint] getInst]
    if {[[$inst getMaster] isBlock]} {
      incr left
      continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $::env(EDB_HOLD_SPLIT_CELL) -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name "${prefix}_hold_split_$index" -net_name "${prefix}_hold_split_net_$index"
    incr index
  }
  puts "Hold: $index register endpoints split off with $::env(EDB_HOLD_SPLIT_CELL), $left lane pins left"
  return $index
}
