# Top floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  set value [dict get $settings $name]
  while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}
puts "Checking $::env(CHECK_PLACED) against $::env(CHECK_CONFIG)"

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
proc um {value} { return [ord::dbu_to_microns $value] }

# Lanes in one row along the south edge, upright, in order, with narrow channels
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane([0-9]+)$} [$inst getName] -> number]} {
    fail "block [$inst getName] is not a lane"
    continue
  }
  lappend lanes [list $number $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  fail "[llength $lanes] lanes instead of 8"
}
set south_strip [setting EDB_SOUTH_STRIP]
set previous ""
set lane_boxes {}
foreach entry $lanes {
  lassign $entry number inst
  set box [$inst getBBox]
  dict set lane_boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] ne "R0"} {
    fail "u_lane$number is turned ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "u_lane$number is not fixed"
  }
  if {abs([um [expr {[$box yMin] - [$die yMin]}]] - $south_strip) > 0.3} {
    fail [format "u_lane%d stands %.2f um above the south edge, not %s" $number [um [expr {[$box yMin] - [$die yMin]}]] $south_strip]
  }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    if {$channel < 1.0 || $channel > 12.0} {
      fail [format "channel west of u_lane%d is %.2f um, outside 1 to 12 um" $number $channel]
    }
    if {[$box yMin] != [$previous yMin]} {
      fail "u_lane$number is not in the row of the lane west of it"
    }
  }
  set previous $box
}
puts "Lanes: [llength $lanes] checked for row, order, orientation and channels"

# No standard cell in a lane's keep-out, and only repair buffers in a channel
set halo [ord::microns_to_dbu [setting EDB_RAM_HALO]]
set intruders 0
set channel_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  set box [$inst getBBox]
  dict for {number lane_box} $lane_boxes {
    lassign $lane_box x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
      if {!$intruders} {
        puts "First intruder: [$inst getName] ($master) in the keep-out of u_lane$number"
      }
      incr intruders
    }
  }
  lassign [dict get $lane_boxes 0] x0 y0 x1 y1
  if {[$box yMin] < $y1 && [$box yMax] > $y0 && ![regexp {^(BUF|INV|HB)} $master]} {
    incr channel_cells
  }
}
if {$intruders} {
  fail "$intruders cells lie inside lane keep-outs"
}
if {$channel_cells} {
  fail "$channel_cells cells other than buffers stand beside the lanes"
}
puts "Keep-outs: lanes and channels checked"

# Pin sides and layers
set sides {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pin [lindex [$term getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {[$shape yMax] == [$die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } elseif {[$shape xMin] == [$die xMin]} {
    set side west
  } else {
    set side other
  }
  dict set sides $name [list $side $layer $x]
  if {[string match cell_* $name] || $name in {core_clk core_rst_n}} {
    set wanted north
  } elseif {[string match mac_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not $wanted"
  }
  if {$side in {north south} && $layer ni {M3 M5}} {
    fail "pin $name is on $layer, not a vertical pin layer"
  }
  if {$side eq "west" && $layer ni {M4 M6}} {
    fail "pin $name is on $layer, not a horizontal pin layer"
  }
}

# Cell bus in bit order and centred on the north edge
set previous ""
for {set bit 0} {$bit < 1024} {incr bit} {
  set x [lindex [dict get $sides "cell_data\[$bit\]"] 2]
  if {$previous ne "" && $x <= $previous} {
    fail "cell_data\[$bit\] stands west of cell_data\[[expr {$bit - 1}]\]"
    break
  }
  set previous $x
}
set middle [expr {([lindex [dict get $sides {cell_data[0]}] 2] + [lindex [dict get $sides {cell_data[1023]}] 2]) / 2}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($middle - $centre) > [ord::microns_to_dbu 5.0]} {
  fail [format "cell bus is centred at %.2f um, not at the die centre %.2f um" [um $middle] [um $centre]]
}

# MAC pins below their own lanes
dict for {number box} $lane_boxes {
  lassign $box x0 y0 x1 y1
  set names [list "mac_credit\[$number\]"]
  for {set bit 0} {$bit < 136} {incr bit} {
    lappend names "mac_word\[[expr {136 * $number + $bit}]\]"
  }
  foreach name $names {
    set x [lindex [dict get $sides $name] 2]
    if {$x < $x0 || $x > $x1} {
      fail "$name is not below u_lane$number"
    }
  }
}
puts "Pins: [dict size $sides] checked for side, layer and order"

# Routing layers and supply straps
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "signals route up to [setting MAX_ROUTING_LAYER], not M7"
}
set over_lanes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 9} {
        fail "a [$net getName] strap is above M9"
      }
      if {$level > 6} continue
      dict for {number box} $lane_boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          dict set over_lanes [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
foreach layer [dict keys $over_lanes] {
  fail "the top puts supply on $layer over a lane"
}
puts "Supply: straps checked against the lanes and M9"

# Nets reached from a net through buffers and inverters
proc buffered_nets {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Registers clocked from the ring clock, through buffers and clock gates
set ring_flops {}
set nets [list [[$block findBTerm ring_clk] getNet]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set ring_flops [$inst getName] 1
    }
  }
}

# Scan chains from scan_in to scan_out, the last one in the ring domain
set first_chain [setting EDB_SCAN_FIRST]
set chains [setting EDB_SCAN_CHAINS]
set on_chain {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ring 0
  set last_flop ""
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach reached [buffered_nets $net] {
      if {$out_net ne "NULL" && [$reached getId] == [$out_net getId]} {
        set ended 1
      }
      foreach iterm [$reached getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$ended || $next eq "" || [dict exists $on_chain [$next getName]]} break
    dict set on_chain [$next getName] $chain
    set last_flop [$next getName]
    incr length
    if {[dict exists $ring_flops [$next getName]]} {
      incr ring
    }
    set net [[$next findITerm QN] getNet]
  }
  set ring_chain [expr {$chain == $first_chain + $chains - 1}]
  if {!$ended} {
    fail "chain $chain breaks after $length flops before scan_out\[$chain\]"
  } elseif {[string match [setting EDB_SYNC_FIRST_STAGE] $last_flop]} {
    fail "chain $chain ends on synchronizer flop $last_flop"
  } elseif {$ring_chain && $ring != $length} {
    fail "chain $chain holds [expr {$length - $ring}] flops outside the ring domain"
  } elseif {!$ring_chain && $ring} {
    fail "chain $chain holds $ring ring domain flops"
  } else {
    puts "Chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
set plain 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  } elseif {[string match DFF* $master] && ![string match *rst_sync* [$inst getName]]} {
    incr plain
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {$plain} {
  fail "$plain flops outside the reset synchronizers have no scan"
}
puts "Scan: [dict size $on_chain] flops on $chains chains"

# Read enable registers above their lanes, credit capture flops below them
foreach {pattern where} [list [setting EDB_READ_ENABLE_FLOPS] above [setting EDB_CREDIT_FLOPS] below] {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || ![regexp {\\?\[([0-9]+)\\?\]} $name -> number]} continue
    incr found
    lassign [dict get $lane_boxes $number] x0 y0 x1 y1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [ord::microns_to_dbu 10.0]
    if {$x < $x0 || $x > $x1 ||
        ($where eq "above" && ($y < $y1 || $y > $y1 + $reach)) ||
        ($where eq "below" && $y > $y0)} {
      fail "$name is not $where u_lane$number"
    }
  }
  if {$found != 8} {
    fail "$found flops match $pattern instead of 8"
  }
}
puts "Lane flops: read enables and credit captures checked"

if {$failures} {
  puts "check_top: $failures failed"
  exit 1
}
puts "check_top: passed"
