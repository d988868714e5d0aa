# Combined static IR drop of lane and top

proc stop {message} {
  puts "ERROR: $message"
  puts "target_ir no figure: FAIL"
  exit 2
}

foreach name {TARGET_LANE_IR TARGET_TOP_IR TARGET_LANE_INSTANCES TARGET_IR_POWER TARGET_IR_GROUND TARGET_IR_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set power $::env(TARGET_IR_POWER)
set ground $::env(TARGET_IR_GROUND)
set lanes $::env(TARGET_LANE_INSTANCES)
set limit $::env(TARGET_IR_PCT)

# Read the supply from the solver's report of the power rail
proc supply {folder rail} {
  set path [file join $folder $rail.log]
  if {![file exists $path]} { return "" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $text -> volts]} { stop "no supply voltage in $path" }
  return $volts
}
set volts [supply $::env(TARGET_LANE_IR) $power]
if {$volts eq ""} { stop "missing [file join $::env(TARGET_LANE_IR) $power.log]" }
set top_volts [supply $::env(TARGET_TOP_IR) $power]
if {$top_volts ne "" && abs($top_volts - $volts) > 1e-6} {
  stop "the levels were solved at different supplies ($volts V and $top_volts V)"
}
puts "Supply $volts V, from the lane's $power report"

# Return the worst drop of each instance in a voltage map, in volts
proc drops {path rail} {
  global power volts
  if {![file exists $path]} { stop "missing $path" }
  puts "Reading $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
  set handle [open $path]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { stop "unknown header in $path: $header" }
  set worst {}
  set rows 0
  while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { stop "unparsed line in $path: $line" }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {$rail eq $power ? $volts - $voltage : $voltage}]
    if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} { dict set worst $instance $drop }
    incr rows
  }
  close $handle
  if {$rows == 0} { stop "no nodes in $path" }
  return $worst
}

# Add the top's drop at each lane's supply pins to the lane's own worst drop.
# The solver names a macro's pin nodes after the instance, with _N appended to all but the first.
set misses 0
set worst_combined 0.0
foreach rail [list $power $ground] {
  set lane_drops [drops [file join $::env(TARGET_LANE_IR) $rail.voltage.csv] $rail]
  set lane_worst 0.0
  set lane_where ""
  dict for {instance drop} $lane_drops {
    if {$drop > $lane_worst} {
      set lane_worst $drop
      set lane_where $instance
    }
  }
  set lane_pct [expr {100.0 * $lane_worst / $volts}]
  puts [format "%s: lane's own worst drop %.2f mV (%.2f%%) at %s" $rail [expr {1000 * $lane_worst}] $lane_pct $lane_where]

  set top_drops [drops [file join $::env(TARGET_TOP_IR) $rail.voltage.csv] $rail]
  foreach lane $lanes {
    set pin_worst ""
    dict for {instance drop} $top_drops {
      if {$instance eq $lane || [regexp "^[string map {. \\.} $lane]_\[0-9\]+\$" $instance]} {
        if {$pin_worst eq "" || $drop > $pin_worst} { set pin_worst $drop }
      }
    }
    if {$pin_worst eq ""} { stop "no supply pin node of $lane on $rail in the top's map" }
    set top_pct [expr {100.0 * $pin_worst / $volts}]
    set combined [expr {$top_pct + $lane_pct}]
    set state [expr {$combined <= $limit ? "ok" : "over"}]
    if {$combined > $limit} { incr misses }
    if {$combined > $worst_combined} { set worst_combined $combined }
    puts [format "  %-4s %-8s top at pins %.2f%% + lane %.2f%% = %.2f%%  %s" $rail $lane $top_pct $lane_pct $combined $state]
  }
}

set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "target_ir %.2f%% worst combined drop against at most %s%% per rail: %s" $worst_combined $limit $verdict]
exit [expr {$misses == 0 ? 0 : 1}]
