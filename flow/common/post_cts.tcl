# Timing repair after the clock tree

set block [ord::get_db_block]

# Hang each RAM clock pin on the leaf net of the nearest ungated register
set gated_nets {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $gated_nets [$net getName]]} continue
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL" || [dict exists $gated_nets [$net getName]]} continue
  lappend registers [list [$inst getLocation] $net]
}
foreach entry $::edb_ram_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign $register location net
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  $iterm connect $best
  puts [format "Clock: %s/%s on %s, %.1f um away" $name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Read the constraints again with the tree built, so that port delays count from the mean arrival
set ::clock_tree_built 1
source $::env(EDB_SDC)
estimate_parasitics -placement

# Count the hold misses by kind of endpoint
set kinds {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  if {[string match */SI $endpoint_name]} {
    set kind "scan shift"
  } elseif {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
    set kind "from a port"
  } elseif {[string first / $endpoint_name] < 0} {
    set kind "to a port"
  } elseif {[string match fakeregfile* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
    set kind "RAM input"
  } else {
    set kind "register"
  }
  dict lappend kinds $kind [get_property $path slack]
}
dict for {kind slacks} $kinds {
  puts [format "Hold before repair: %5d endpoints %-12s worst %.1f ps" [llength $slacks] $kind \
    [tcl::mathfunc::min {*}$slacks]]
}

# Free the hold buffers that the flow bars elsewhere
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  unset_dont_use $::env(EDB_HOLD_CELLS)
}

# Repair setup and hold, then legalize
set repair_options {}
if {[info exists ::env(EDB_HOLD_BUFFER_PERCENT)]} {
  lappend repair_options -max_buffer_percent $::env(EDB_HOLD_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_options

# Give each endpoint that hold repair left a delay cell of its own, then repair hold once more.
# Repair cannot delay a pin whose driver also feeds a path with little setup slack.
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster [lindex $::env(EDB_HOLD_CELLS) end]]
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] < 0} continue
    set inst [$block findInst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    set split_net [odb::dbNet_create $block "hold_split_net_$index"]
    set delay [odb::dbInst_create $block $delay_master "hold_split_$index"]
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $split_net
    [$delay findITerm Y] connect $split_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    puts [format "Hold: %s split off, slack %.1f ps" $name [get_property $path slack]]
    incr index
  }
  if {$index} {
    global_connect
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_options -verbose
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
