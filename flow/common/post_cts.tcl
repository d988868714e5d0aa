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
# Give each RAM a clock buffer of its own beside its clock pins, driven from the net that
# feeds the leaf buffer of the nearest ungated register. A RAM hung on a leaf net directly
# stretched that net across the RAM, and its far pins missed the clock slew limit.
set ram_pins {}
if {[info exists ::edb_ram_clock_pins]} {
  foreach entry $::edb_ram_clock_pins {
    lassign $entry name pin
    dict lappend ram_pins $name $pin
  }
}
if {[dict size $ram_pins]} {
  set ram_buffer_master [[ord::get_db] findMaster $::env(EDB_RAM_CLOCK_BUFFER)]
}
set index 0
dict for {name pins} $ram_pins {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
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
  set feed ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$feed eq "" || $feed eq "NULL"} {
    error "Clock: no buffer drives [$best getName], so $name has no feed"
  }
  set net [odb::dbNet_create $block "edb_ram_clk_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $ram_buffer_master "edb_ram_clkbuf_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  # Outside the RAM and its halo, on the side of the pins
  set gap [ord::microns_to_dbu [expr {$::env(EDB_RAM_HALO) + 0.5}]]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set place_x [expr {[$box xMax] + $gap}]
  } else {
    set place_x [expr {[$box xMin] - $gap - [$ram_buffer_master getWidth]}]
  }
  $buffer setLocation $place_x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/{%s} on edb_ram_clkbuf_%d, fed from %s, whose nearest register is %.1f um away" \
    $name [join $pins ,] $index [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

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
  set split_cell [lindex $::env(EDB_HOLD_CELLS) end]
  if {[info exists ::env(EDB_HOLD_SPLIT_CELL)]} {
    set split_cell $::env(EDB_HOLD_SPLIT_CELL)
  }
  set delay_master [[ord::get_db] findMaster $split_cell]
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[string first / $name] < 0} continue
    set iterm [sta::sta_to_db_pin $endpoint]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      puts [format "Hold: %s left to repair, slack %.1f ps" $name [get_property $path slack]]
      continue
    }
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
