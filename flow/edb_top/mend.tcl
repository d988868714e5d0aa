# Named edits of a timing ECO on the routed top (flow/edb_top/mend_edits.tcl lists them)
#
# The stage routes the changed cells' nets again, swapped cells' included
# (flow/edb_top/eco_mend.tcl).
#
# Each edit names the pin or cell that it mends, so that the same edit gives the same netlist on
# any run of the same database. Five kinds:
#   clock PIN MASTER COUNT  COUNT buffers of MASTER in a chain ahead of the clock pin PIN (a
#                           register's CLK or a lane's core_clk), placed at the pin: the pin's
#                           clock comes later by the chain's delay, and a pin far from its leaf
#                           driver gets its edge from a buffer beside it.
#   hold PIN MASTER...      delay cells ahead of the data pin PIN, the first named nearest the
#                           pin, placed at the pin, as the hold repair at the endpoints does
#                           (flow/edb_top/hold_endpoint.tcl).
#   drive PIN MASTER        a buffer of MASTER after the output pin PIN, placed at the pin, that
#                           takes over all of the pin's loads: a long net's slew then comes from
#                           the buffer.
#   swap CELL MASTER        CELL's master swapped for MASTER, of the same outline and pin shapes
#                           (another threshold voltage).
#   resize CELL MASTER      CELL's master swapped for MASTER of another size.
# An edit whose pin or cell is not found, or whose swap changes the outline, stops the run.

proc edb_mend_iterm {name} {
  set block [ord::get_db_block]
  # The database keeps the brackets of a register's name escaped
  set plain [string map {\\ {}} $name]
  foreach form [list $plain [string map {[ \\[ ] \\]} $plain]] {
    set iterm [$block findITerm $form]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "Mend: no pin $name"
}

# A buffer of the given master between the net of `load` and that pin alone, at the pin's place
proc edb_mend_buffer {master_name name load sig_type} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Mend: no master $master_name"
  }
  set feed [$load getNet]
  if {$feed eq "NULL"} {
    error "Mend: pin [$load getName] has no net"
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    error "Mend: pin [$load getName] has no place"
  }
  set buffer [odb::dbInst_create $block $master $name]
  # Placed before it is connected, so that no timing update sees it at the die's origin
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType $sig_type
  [$buffer findITerm A] connect $feed
  $load disconnect
  $load connect $net
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc edb_mend_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# The outline and pin shapes of a master, to tell a swap that keeps every wire
proc edb_mend_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Apply the edits; returns the names of the cells swapped to a master of the same outline
proc edb_mend_apply {edits} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  set counts [dict create clock 0 hold 0 drive 0 swap 0 resize 0]
  foreach edit $edits {
    set kind [lindex $edit 0]
    switch -- $kind {
      clock {
        lassign $edit kind pin master count
        set load [edb_mend_iterm $pin]
        for {set n 0} {$n < $count} {incr n} {
          set buffer [edb_mend_buffer $master [edb_mend_name edb_mend_clk] $load CLOCK]
          set load [$buffer findITerm A]
          dict incr counts clock
        }
        puts "Mend: clock $pin, $count $master ahead of it"
      }
      hold {
        set pin [lindex $edit 1]
        set load [edb_mend_iterm $pin]
        foreach master [lrange $edit 2 end] {
          set buffer [edb_mend_buffer $master [edb_mend_name edb_mend_hold] $load SIGNAL]
          set load [$buffer findITerm A]
          dict incr counts hold
        }
        puts "Mend: hold $pin, [join [lrange $edit 2 end] +] ahead of it"
      }
      drive {
        lassign $edit kind pin master
        set driver [edb_mend_iterm $pin]
        set net [$driver getNet]
        if {$net eq "NULL" || ![$driver isOutputSignal]} {
          error "Mend: $pin is not a driving pin with a net"
        }
        set loads {}
        foreach iterm [$net getITerms] {
          if {$iterm ne $driver} {
            lappend loads $iterm
          }
        }
        if {[llength [$net getBTerms]] || ![llength $loads]} {
          error "Mend: $pin drives a port or nothing"
        }
        set db_master [$db findMaster $master]
        if {$db_master eq "NULL"} {
          error "Mend: no master $master"
        }
        lassign [$driver getAvgXY] found x y
        set name [edb_mend_name edb_mend_drive]
        set buffer [odb::dbInst_create $block $db_master $name]
        $buffer setLocation [expr {$x - [$db_master getWidth] / 2}] [expr {$y - [$db_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        dict incr counts drive
        puts "Mend: drive $pin, $master after it for its [llength $loads] loads"
      }
      swap -
      resize {
        lassign $edit kind name master_name
        set plain [string map {\\ {}} $name]
        set inst [$block findInst $plain]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
        }
        if {$inst eq "NULL"} {
          error "Mend: no cell $name"
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "Mend: no master $master_name"
        }
        if {$kind eq "swap" && [edb_mend_shapes $master] ne [edb_mend_shapes [$inst getMaster]]} {
          error "Mend: $master_name has not the outline and pins of [[$inst getMaster] getName] ($name)"
        }
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        if {$kind eq "swap"} {
          lappend swapped [$inst getName]
        }
        dict incr counts $kind
        puts "Mend: $kind $name $old to $master_name"
      }
      default {
        error "Mend: unknown edit $edit"
      }
    }
  }
  puts "Mend: [dict get $counts clock] clock buffers, [dict get $counts hold] delay cells,\
    [dict get $counts drive] drive buffers,\
    [dict get $counts swap] swaps of the same outline, [dict get $counts resize] resized cells"
  return $swapped
}

# Clear the wires of the signal nets on the named cells and on every cell within `reach` um of
# them, clock nets left out, so that they are routed again with the changed cells' nets. In the
# pass's first four tries detailed routing stopped with DRT-1231 (no access point) on
# u_landing.bus_data[511]'s scan enable pin, which no edit touched, whether or not that pin's
# net was routed again; the router computes access points only for the pins of the nets that it
# routes, so the cells around that pin are given to it together.
proc edb_mend_clear_around {names reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set boxes {}
  foreach name $names {
    set plain [string map {\\ {}} $name]
    set inst [$block findInst $plain]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
    }
    if {$inst eq "NULL"} {
      error "Mend: no cell $name to clear around"
    }
    lappend boxes [$inst getBBox]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach other $boxes {
      if {[$box xMax] >= [$other xMin] - $reach && [$box xMin] <= [$other xMax] + $reach &&
          [$box yMax] >= [$other yMin] - $reach && [$box yMin] <= [$other yMax] + $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Mend: the wires of $cleared signal nets on and around [llength $names] cells cleared ([dict size $nets] nets)"
}
