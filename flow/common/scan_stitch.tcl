# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(EDB_SCAN_CHAINS)
set first_chain [expr {[info exists ::env(EDB_SCAN_FIRST)] ? $::env(EDB_SCAN_FIRST) : 0}]
set last_clock [expr {[info exists ::env(EDB_SCAN_LAST_CLOCK)] ? $::env(EDB_SCAN_LAST_CLOCK) : ""}]

# Place roughly first when the pins were fixed and the skip-io pass did not run
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed < 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 930 "Only $count scan flops for $chains chains."
}

# Net of a pin, created when the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Names of the flops clocked from a clock port, through buffers, inverters and clock gates
proc clock_domain_flops {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 933 "The design has no clock port $port."
  }
  set found {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# Give the last chain the flops of its own clock domain, when one is named
set columns {}
set column_chains $chains
if {$last_clock ne ""} {
  set domain [clock_domain_flops $block $last_clock]
  set others {}
  set own {}
  foreach entry $flops {
    if {[dict exists $domain [[lindex $entry 0] getName]]} {
      lappend own $entry
    } else {
      lappend others $entry
    }
  }
  if {![llength $own]} {
    utl::error FLW 934 "No scan flop is clocked from $last_clock."
  }
  set flops $others
  set count [llength $flops]
  incr column_chains -1
}

# Cut the flops into equal columns from west to east, one a chain.
# Each chain runs down the west half of its column and back up the east half,
# so that it starts and ends near the north edge, where the scan pins are.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $column_chains} {incr chain} {
  set first [expr {$chain * $count / $column_chains}]
  set last [expr {($chain + 1) * $count / $column_chains - 1}]
  lappend columns [lrange $flops $first $last]
}
if {$column_chains < $chains} {
  lappend columns [lsort -integer -index 1 $own]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lindex $columns $chain]
  set port [expr {$first_chain + $chain}]
  set middle [expr {[llength $column] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $column $middle end]]
  set order [concat $down $up]

  # Keep a synchronizer's first stage off the end of the chain
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $::env(EDB_SYNC_FIRST_STAGE) [[lindex $order $tail 0] getName]]} {
    incr tail -1
  }
  if {[string match $::env(EDB_SYNC_FIRST_STAGE) [[lindex $order $tail 0] getName]]} {
    utl::error FLW 931 "Chain $port holds only synchronizer flops."
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Wire scan_in to the first flop and each flop's QN to the next flop's SI
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 932 "The design has no scan_in\[$port\] or scan_out\[$port\] port."
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # Move scan_out from its tie cell to the last flop
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_term connect $net
  puts "Scan chain $port: [llength $order] flops, scan_in\[$port\] to scan_out\[$port\]"
}

# Check the constraints on the stitched netlist
source $::env(EDB_COMMON_DIR)/checks.tcl
edb_check_sdc
edb_check_constrained
