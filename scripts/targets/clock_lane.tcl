# Clock skew and insertion across both levels

source [file join [file dirname [info script]] slow_corner.tcl]
set port $::env(TARGET_CLOCK_PORT)

proc stop {message} {
  puts "ERROR: $message"
  puts "target_clock no figure: FAIL"
  exit 2
}

# Read the top's arrivals
set path $::env(TARGET_TOP_ARRIVALS)
if {![file exists $path]} { stop "missing $path" }
set handle [open $path]
set lanes {}
set top_registers {}
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  if {[regexp {^lane (\S+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line -> name arrival slew]} {
    dict set lanes $name [list $arrival $slew]
  } elseif {[regexp {^register (\S+) ([0-9.eE+-]+) (port|core)$} $line -> name arrival kind]} {
    lappend top_registers [list $name $arrival $kind]
  } else {
    stop "unparsed line in $path: $line"
  }
}
close $handle
if {[dict size $lanes] != $::env(TARGET_LANES)} { stop "$path gives [dict size $lanes] lanes, not $::env(TARGET_LANES)" }

# Read the lane
if {![file exists $::env(TARGET_RAM_LIB)]} { stop "missing $::env(TARGET_RAM_LIB)" }
read_liberty $::env(TARGET_RAM_LIB)
if {![read_level $::env(TARGET_LANE_DB) $::env(TARGET_LANE_SPEF)] || ![check_views] || ![check_tree $port]} {
  stop "the lane can't be timed"
}

# Propagate the clock without derates or uncertainty
create_clock -name $port -period $::env(TARGET_PERIOD_PS) [get_ports $port]
set_propagated_clock [all_clocks]

# Take the lane's flops, and those that drive the MAC word
set flops {}
foreach item [all_registers -clock $port -clock_pins] {
  if {![is_block [get_cells -of_objects $item]]} { lappend flops $item }
}
set mac_flops {}
foreach item [get_fanin -to [get_ports $::env(TARGET_LANE_PORT_OUTPUTS)] -startpoints_only -flat] {
  dict set mac_flops [get_full_name $item] 1
}
puts "The lane has [llength $flops] flops, [dict size $mac_flops] of them on $::env(TARGET_LANE_PORT_OUTPUTS)"

# Add each lane's arrivals, timed with the slew at its own clock pin, to the top's arrival at that pin
set all {}
set port_arrivals {}
foreach register $top_registers {
  lassign $register name arrival kind
  lappend all [list $arrival top/$name]
  if {$kind eq "port"} { lappend port_arrivals [list $arrival top/$name] }
}
puts [format "%-8s %10s %10s %12s %12s" lane "pin (ps)" "slew (ps)" "flops (ps)" "total (ps)"]
foreach lane [lsort -dictionary [dict keys $lanes]] {
  lassign [dict get $lanes $lane] pin_arrival pin_slew
  set_input_transition $pin_slew [get_ports $port]
  set low ""
  set high ""
  foreach item $flops {
    set inside [get_property $item arrival_max_rise]
    set arrival [expr {$pin_arrival + $inside}]
    set name [get_full_name $item]
    lappend all [list $arrival $lane/$name]
    if {[dict exists $mac_flops $name]} { lappend port_arrivals [list $arrival $lane/$name] }
    if {$low eq "" || $inside < $low} { set low $inside }
    if {$high eq "" || $inside > $high} { set high $inside }
  }
  puts [format "%-8s %10.1f %10.1f %5.1f-%5.1f %5.1f-%5.1f" $lane $pin_arrival $pin_slew $low $high \
    [expr {$pin_arrival + $low}] [expr {$pin_arrival + $high}]]
}

# Insertion and skew over every register of both levels
set all [lsort -real -index 0 $all]
set sum 0.0
foreach item $all { set sum [expr {$sum + [lindex $item 0]}] }
lassign [lindex $all 0] earliest earliest_name
lassign [lindex $all end] latest latest_name
puts [format "Insertion over %d registers: %.1f ps to %.1f ps, mean %.1f ps" [llength $all] $earliest $latest \
  [expr {$sum / [llength $all]}]]
puts "  earliest $earliest_name"
puts "  latest   $latest_name"
puts [format "Skew over both levels: %.1f ps" [expr {$latest - $earliest}]]

# Port registers against their mean arrival
if {[llength $port_arrivals] == 0} { stop "no registers on port paths" }
set sum 0.0
foreach item $port_arrivals { set sum [expr {$sum + [lindex $item 0]}] }
set mean [expr {$sum / [llength $port_arrivals]}]
set port_arrivals [lsort -real -index 0 $port_arrivals]
lassign [lindex $port_arrivals 0] early early_name
lassign [lindex $port_arrivals end] late late_name
set spread [expr {max($mean - $early, $late - $mean)}]
puts [format "Port registers: %d, %.1f ps to %.1f ps, mean %.1f ps, skew %.1f ps" [llength $port_arrivals] $early $late \
  $mean [expr {$late - $early}]]
puts [format "  earliest %s, %.1f ps from the mean" $early_name [expr {$mean - $early}]]
puts [format "  latest   %s, %.1f ps from the mean" $late_name [expr {$late - $mean}]]

set limit $::env(TARGET_PORT_SKEW_PS)
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "target_clock %.1f ps from the mean at port registers against at most %s ps: %s" $spread $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
