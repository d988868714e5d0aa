# Top clock balancing procedures

# Lane insertion delay, the mean of the slow view's shortest and longest clock tree paths
proc edb_lane_insertion {library} {
  set text [read [set channel [open $library]]]
  close $channel
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "Clock: no $kind in $library"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrivals are the late ones at the slow corner. The early arrival comes from the fast corner
# where both are loaded, so it cannot stand in for the slow corner's early edge.
proc edb_arrival {name} {
  return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
}

proc edb_mean_arrival {clock} {
  return [edb_group_mean [all_registers -clock $clock -clock_pins]]
}

# Put a buffer of the given master between a net and some of its loads, at a place
proc edb_insert_buffer {master_name name feed loads x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a buffer out and hand its loads to the net that fed it
proc edb_remove_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The nearest delay buffer above a driver's clock input that matches one of the patterns, found
# through buffers that each drive one load only, so that taking it out moves nothing else
proc edb_chain_head {driver pin patterns} {
  set iterm [$driver findITerm $pin]
  while {1} {
    set net [$iterm getNet]
    set loads 0
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $source eq ""} {
      return ""
    }
    foreach pattern $patterns {
      if {[string match $pattern [$source getName]]} {
        return $source
      }
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc edb_free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# Add or take out delay buffers ahead of each driver's clock input until its load comes nearest
# its target. Each item is {driver pin target prefix measure removable}. New buffers are named
# after prefix, measure is a command that gives the load's arrival, and only buffers whose
# names match a pattern in removable, and which drive nothing else, are taken out. The first
# round moves every chain by one buffer, to learn each chain's step, which is held within half
# and one and a half nominal steps. Later rounds move it by as many whole steps as fit in the
# gap, and by one where over half a nominal step is left. A chain turns back at most once, so
# that one whose buffers add more than the nominal step cannot swing round its target.
proc edb_balance {items begin estimate} {
  set steps {}
  set ways {}
  set nominal $::env(EDB_CLOCK_DELAY_STEP)
  for {set round 0} {$round < 10} {incr round} {
    set moved 0
    set last {}
    set begun 0
    foreach item $items {
      lassign $item driver pin target prefix measure removable
      set arrival [{*}$measure]
      set step [expr {[dict exists $steps $prefix] ? [dict get $steps $prefix] : $nominal}]
      set gap [expr {$target - $arrival}]
      if {abs($gap) <= $nominal / 2.0} continue
      set way [expr {$gap > 0 ? 1 : -1}]
      set turns [expr {[dict exists $ways $prefix] ? [llength [dict get $ways $prefix]] : 0}]
      if {$turns > 1 && [lindex [dict get $ways $prefix] end] != $way} continue
      set number [expr {$round == 0 ? 1 : max(1, int(floor(abs($gap) / $step)))}]
      if {!$begun} {
        uplevel #0 $begin
        set begun 1
      }
      set done 0
      if {$way > 0} {
        for {set k 0} {$k < $number} {incr k} {
          set input [$driver findITerm $pin]
          edb_insert_buffer $::env(EDB_CLOCK_DELAY_BUFFER) [edb_free_name $prefix] [$input getNet] \
            [list $input] {*}[$driver getLocation]
          incr done
        }
      } else {
        for {set k 0} {$k < $number} {incr k} {
          set head [edb_chain_head $driver $pin $removable]
          if {$head eq ""} break
          edb_remove_buffer $head
          incr done
        }
      }
      if {!$done} continue
      if {![dict exists $ways $prefix] || [lindex [dict get $ways $prefix] end] != $way} {
        dict lappend ways $prefix $way
      }
      if {[info exists ::env(EDB_CLOCK_VERBOSE)]} {
        puts [format "Clock:   %s at %.1f, wanted %.1f, step %.1f, %+d" $prefix $arrival $target $step \
          [expr {$way * $done}]]
      }
      incr moved $done
      dict set last $prefix [list $measure $arrival $done]
    }
    if {$begun} {
      uplevel #0 $estimate
    }
    if {!$moved} {
      return
    }
    dict for {prefix entry} $last {
      lassign $entry measure arrival done
      set step [expr {abs([{*}$measure] - $arrival) / $done}]
      dict set steps $prefix [expr {min(1.5 * $nominal, max(0.5 * $nominal, $step))}]
    }
    puts "Clock: round $round moved $moved delay buffers"
  }
  puts "Clock: delay buffers still moving after ten rounds, left as they stand"
}

# The cells from a clock pin up to its clock gate or port, and the gate, or "root" for a port
proc edb_clock_trace {iterm} {
  set path {}
  while {1} {
    set source ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq ""} {
      return [list root $path]
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [list $source $path]
    }
    lappend path $source
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      error "Clock: cannot trace the clock through [$source getName]"
    }
  }
}

proc edb_group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Group the core clock's registers by the clock gate above them, the ungated ones under the
# deepest tree cell that they alone share. Registers on the lanes' branches are left out.
proc edb_gate_items {} {
  set groups {}
  set paths {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lassign [edb_clock_trace $iterm] gate path
    set names {}
    foreach inst $path {
      lappend names [$inst getName]
    }
    if {[lsearch -glob $names edb_lane_clk*] >= 0 || [lsearch -glob $names edb_side_clk*] >= 0} continue
    set key [expr {$gate eq "root" ? "root" : [$gate getName]}]
    dict lappend groups $key $pin
    if {$key eq "root"} {
      lappend paths $names
    }
  }

  # Mark the cells above every gate and lane pin, which the ungated registers do not own
  set block [ord::get_db_block]
  set foreign {}
  dict for {key pins} $groups {
    if {$key eq "root"} continue
    foreach inst [lindex [edb_clock_trace [[$block findInst $key] findITerm CLK]] 1] {
      dict set foreign [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach cell [lindex [edb_clock_trace [$inst findITerm core_clk]] 1] {
        dict set foreign [$cell getName] 1
      }
    }
  }

  set items {}
  dict for {key pins} $groups {
    if {$key eq "root"} continue
    lappend items [list [$block findInst $key] CLK 0 "edb_gate_clkdelay_[llength $items]" \
      [list edb_group_mean $pins] {delaybuf_* edb_gate_clkdelay_*} $key]
  }
  if {[dict exists $groups root]} {
    set driver ""
    foreach name [lindex $paths 0] {
      if {[dict exists $foreign $name]} break
      set shared 1
      foreach path $paths {
        if {[lsearch -exact $path $name] < 0} {
          set shared 0
          break
        }
      }
      if {$shared} {
        set driver $name
        break
      }
    }
    if {$driver eq ""} {
      error "Clock: the ungated registers share no tree cell of their own"
    }
    lappend items [list [$block findInst $driver] A 0 edb_root_clkdelay \
      [list edb_group_mean [dict get $groups root]] {delaybuf_* edb_root_clkdelay_*} "ungated ($driver)"]
  }
  return $items
}

# Stand the tree cells that a clock port drives beside the port.
# The constraints drive each clock port from a BUFx4, and the tree builder puts each root near
# its own sinks, behind delay buffers that the balance's floor step takes out. In run top-23 the
# ungated registers' root was then left on the core_clk port's net 138 um of wire from the
# port, which reached both roots with 298 ps of slew at SS on the global routes (top-22: 53 um
# and 95 ps). Every core register was clocked about 60 ps later than in top-22, and the balance
# target on the global routes stood 77 ps later.
proc edb_roots_beside_ports {} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  foreach port $::env(EDB_CLOCK_ROOT_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "Clock: no port $port"
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set roots {}
    set width 0
    set height 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set root [$iterm getInst]
      lappend roots $root
      set width [expr {$width + [[$root getMaster] getWidth]}]
      set height [expr {max($height, [[$root getMaster] getHeight])}]
    }
    if {![llength $roots]} {
      error "Clock: $port drives no cell"
    }
    # Side by side, centred on the port and brought inside the core; legalised with the rest
    set x [expr {max([$core_box xMin], min([$core_box xMax] - $width, $px - $width / 2))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - $height, $py - $height / 2))}]
    foreach root $roots {
      lassign [$root getLocation] x0 y0
      $root setLocation $x $y
      $root setPlacementStatus PLACED
      puts [format "Clock: %s moved %.1f um to beside the %s port" [$root getName] \
        [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] $port]
      set x [expr {$x + [[$root getMaster] getWidth]}]
    }
  }
}

# Take the tree builder's own delay buffers out of the trees named in EDB_CLOCK_STRIP_DELAYS (a
# pattern of instance names), wherever they stand. The tree builder balances its trees' sinks
# with them, and every sink of those trees belongs to a group that the balance brings to its
# target by delay buffers of its own. The floor step takes out only the chains that feed one
# group: in run top-24, nine of them (about 230 ps at SS) fed both the active and the landing
# groups' clock gates through a buffer with two loads, so they stayed, the active group set the
# target, and every other group and lane pin was delayed as much to match it.
proc edb_strip_tree_delays {} {
  if {![info exists ::env(EDB_CLOCK_STRIP_DELAYS)]} return
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(EDB_CLOCK_STRIP_DELAYS) {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  foreach inst $found {
    edb_remove_buffer $inst
  }
  puts "Clock: [llength $found] delay buffers of the tree builder taken out ($::env(EDB_CLOCK_STRIP_DELAYS))"
}

# Take out every delay buffer that can go, stand the roots beside their ports, then bring every group, lane pin, lane-side register
# and the ring tree to the latest arrival that one of them cannot get under. The begin command
# opens the edits of a round and the estimate command closes them and times the result.
proc edb_rebalance {begin estimate} {
  uplevel #0 $begin
  edb_strip_tree_delays
  uplevel #0 $estimate
  set gates [edb_gate_items]
  set chains [edb_clock_items 0]
  set floor {}
  foreach item [concat $gates $chains] {
    lset item 2 -1e9
    lappend floor $item
  }
  edb_balance $floor $begin $estimate
  uplevel #0 $begin
  edb_roots_beside_ports
  uplevel #0 $estimate

  set insertion [expr {[edb_lane_insertion $::env(EDB_LANE_SLOW_LIB)] * $::env(EDB_CLOCK_LATE_DERATE)}]
  set target 0
  foreach item [concat $gates $chains] {
    lassign $item driver pin wanted prefix measure
    set arrival [{*}$measure]
    if {[string match edb_lane_clkdelay_* $prefix]} {
      set arrival [expr {$arrival + $insertion}]
    }
    if {![string match edb_ring_* $prefix]} {
      set target [expr {max($target, $arrival)}]
    }
  }
  puts [format "Clock: registers and lane pins balanced to %.1f ps" $target]

  set items {}
  foreach item [concat $gates $chains] {
    lassign $item driver pin wanted prefix
    lset item 2 [expr {[string match edb_lane_clkdelay_* $prefix] ? $target - $insertion : $target}]
    lappend items $item
  }
  edb_balance $items $begin $estimate
  foreach item $items {
    lassign $item driver pin wanted prefix measure removable label
    if {$label eq ""} {
      set label [lindex $measure end]
    }
    puts [format "Clock: %s at %.1f ps, wanted at %.1f ps" $label [{*}$measure] $wanted]
  }
}

# Give each clock net's far sinks a buffer of their own where their slew runs over the limit
proc edb_split_far_sinks {limit master} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} continue
      lassign [$iterm getAvgXY] found px py
      lappend far $iterm
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    if {![llength $far]} continue
    set count [llength $far]
    edb_insert_buffer $master [edb_free_name edb_clksplit] $net $far \
      [expr {int($x / $count)}] [expr {int($y / $count)}]
    puts "Clock: [$net getName] hands $count sinks over $limit ps of slew to a buffer of their own"
    incr split
  }
  return $split
}

# The chains that the tree's own step built, found again by name: each lane's pin, each lane-side
# register and the ring tree's root, with their targets against the core registers' mean
proc edb_clock_items {mean} {
  set block [ord::get_db_block]
  set lane_target [expr {$mean - [edb_lane_insertion $::env(EDB_LANE_SLOW_LIB)] * $::env(EDB_CLOCK_LATE_DERATE)}]
  set items {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^edb_lane_clkbuf_([0-9]+)$} $name -> lane]} {
      lappend items [list $inst A $lane_target "edb_lane_clkdelay_$lane" [list edb_arrival u_lane$lane/core_clk] \
        [list "edb_lane_clkdelay_${lane}_*" delaybuf_*]]
    } elseif {[regexp {^edb_side_clkbuf_([0-9]+)$} $name -> index]} {
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [$iterm getName]
        }
      }
      if {[llength $loads] != 1} {
        error "Clock: $name drives [llength $loads] pins, not one register"
      }
      lappend items [list $inst A $mean "edb_side_clkdelay_$index" [list edb_arrival [lindex $loads 0]] \
        [list "edb_side_clkdelay_${index}_*" delaybuf_*]]
    }
  }
  set net [[$block findBTerm ring_clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "Clock: ring_clk's tree has [llength $loads] roots, not one"
    }
    set root [[lindex $loads 0] getInst]
    if {![string match edb_ring_clkdelay_* [$root getName]]} break
    set net [[$root findITerm Y] getNet]
  }
  lappend items [list $root A $mean edb_ring_clkdelay {edb_mean_arrival ring_clk} {edb_ring_clkdelay_* delaybuf_*}]
  return $items
}

proc edb_report_clock_items {mean} {
  foreach item [edb_clock_items $mean] {
    lassign $item driver pin target prefix measure
    puts [format "Clock: %s at %.1f ps, wanted at %.1f ps" [lindex $measure end] [{*}$measure] $target]
  }
}
