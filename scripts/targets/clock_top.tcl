# Clock arrivals at the top

source [file join [file dirname [info script]] slow_corner.tcl]
set port $::env(TARGET_CLOCK_PORT)
set output $::env(TARGET_TOP_ARRIVALS)
file delete -force $output

if {![file exists $::env(TARGET_LANE_LIB)]} {
  puts "ERROR: missing $::env(TARGET_LANE_LIB)"
  exit 2
}
read_liberty $::env(TARGET_LANE_LIB)
if {![read_level $::env(TARGET_TOP_DB) $::env(TARGET_TOP_SPEF)] || ![check_views] || ![check_tree $port]} { exit 2 }

# Propagate the clock without derates or uncertainty
create_clock -name $port -period $::env(TARGET_PERIOD_PS) [get_ports $port]
set_propagated_clock [all_clocks]

# Time the design before reading any pin's arrival
# Reading an arrival first stopped OpenROAD with a segmentation fault on the routed top with its
# SPEF.
report_worst_slack -max

# Arrival and slew at each lane's clock pin
set lines {}
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TARGET_LANE_MASTER)} continue
  set pin [get_pins [$inst getName]/$port]
  lappend lines [format "lane %s %.3f %.3f" [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  incr lanes
}
puts "Found $lanes lanes"

# Find the registers on the core clock's port paths
set inputs {}
set outputs {}
foreach pattern $::env(TARGET_CLOCK_PORT_PATTERNS) {
  foreach item [get_ports $pattern] {
    if {[get_full_name $item] eq $port} continue
    if {[get_property $item direction] eq "input"} { lappend inputs $item } else { lappend outputs $item }
  }
}
set on_port {}
foreach item [get_fanout -from $inputs -endpoints_only -flat] { dict set on_port [get_full_name [get_cells -of_objects $item]] 1 }
foreach item [get_fanin -to $outputs -startpoints_only -flat] { dict set on_port [get_full_name [get_cells -of_objects $item]] 1 }
puts "[llength $inputs] inputs and [llength $outputs] outputs on $::env(TARGET_CLOCK_PORT_PATTERNS)"

# Arrival at each register of the top's own
set registers 0
set port_registers 0
foreach item [all_registers -clock $port -clock_pins] {
  set cell [get_cells -of_objects $item]
  if {[is_block $cell]} continue
  set kind [expr {[dict exists $on_port [get_full_name $cell]] ? "port" : "core"}]
  if {$kind eq "port"} { incr port_registers }
  lappend lines [format "register %s %.3f %s" [get_full_name $item] [get_property $item arrival_max_rise] $kind]
  incr registers
}
puts "Found $registers registers on $port, $port_registers of them on port paths"

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "Wrote $output"
