# Channels between lanes

foreach name {TARGET_TOP_DB TARGET_LANE_MASTER TARGET_LANES TARGET_CHANNEL_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    puts "target_channels no figure: FAIL"
    exit 2
  }
}
set path $::env(TARGET_TOP_DB)
if {![file exists $path]} {
  puts "ERROR: missing $path"
  puts "target_channels no figure: FAIL"
  exit 2
}
puts "Reading $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
read_db $path
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# Find the lanes, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TARGET_LANE_MASTER)} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
puts "Found [llength $lanes] instances of $::env(TARGET_LANE_MASTER)"
if {[llength $lanes] != $::env(TARGET_LANES)} {
  puts "ERROR: expected $::env(TARGET_LANES) lanes"
  puts "target_channels no figure: FAIL"
  exit 2
}

# Measure each gap between neighbours in the row
set worst 0.0
set limit $::env(TARGET_CHANNEL_UM)
set misses 0
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lassign $west west_left west_right west_bottom west_top west_name
  lassign $east east_left east_right east_bottom east_top east_name
  if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
    puts "ERROR: $west_name and $east_name do not stand in one row"
    puts "target_channels no figure: FAIL"
    exit 2
  }
  set gap [um [expr {$east_left - $west_right}]]
  set state [expr {$gap <= $limit ? "ok" : "too wide"}]
  if {$gap > $limit} { incr misses }
  if {$gap > $worst} { set worst $gap }
  puts [format "  %-8s to %-8s %7.3f um  %s" $west_name $east_name $gap $state]
}

set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "target_channels %.3f um widest against at most %s um: %s" $worst $limit $verdict]
exit [expr {$misses == 0 ? 0 : 1}]
