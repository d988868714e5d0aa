# Flow stop checks

# Read the SDC again and stop on any object query that matches nothing
proc edb_check_sdc {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::edb_strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::edb_strict_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "SDC query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $::env(EDB_SDC)]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::edb_strict_$query ::$query
  }
  if {$failed} {
    utl::error FLW 910 "$::env(EDB_SDC): $message"
  }
  puts "SDC check: every query in $::env(EDB_SDC) matches"
}

# Stop on an unconstrained endpoint, an unclocked register or a port without a delay
proc edb_check_constrained {} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks]
  if {!$clean} {
    report_checks -unconstrained -format end -group_path_count 20
    utl::error FLW 911 "check_setup found unconstrained or unclocked logic."
  }
  puts "Constraint check: no unconstrained endpoint"
}

# Stop on a RAM outside the core, over another, off the site grid or not upright
proc edb_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::env(EDB_RAM_HALO)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 912 "Macro $name is not fixed ([$inst getPlacementStatus])."
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 913 "Macro $name is not upright ([$inst getOrient])."
    }
    if {[$box xMin] < [$core xMin] + $halo || [$box xMax] > [$core xMax] - $halo ||
        [$box yMin] < [$core yMin] + $halo || [$box yMax] > [$core yMax] - $halo} {
      utl::error FLW 914 "Macro $name or its halo lies outside the core."
    }
    set site [ord::microns_to_dbu 0.054]
    set row [ord::microns_to_dbu 0.270]
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      utl::error FLW 915 "Macro $name is off the site grid."
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 + $halo && [$box xMax] + $halo > $x0 &&
          [$box yMin] < $y1 + $halo && [$box yMax] + $halo > $y0} {
        utl::error FLW 916 "Macros $name and $other_name overlap within their halos."
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macro check: [llength $boxes] macros legal"
}

# Stop on a supply pin without a supply net, or a grid that leaves an instance unconnected
proc edb_check_supply {floorplanning} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 917 "$open supply pins are not connected."
  }
  set options {}
  if {$floorplanning} {
    lappend options -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 918 "Supply grid of $net is open: $message"
    }
  }
  puts "Supply check: every supply pin connected"
}
