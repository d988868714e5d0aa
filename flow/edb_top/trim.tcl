# Last ps of setup and hold by swapping masters on the failing paths

# After repair_timing, a few endpoints stay a few ps short where its moves are too coarse: on
# top-22 the MAC credit registers' hold window is about 30 ps wide at SS, and the smallest hold
# buffer adds 23 ps there. A swap keeps every pin and net, so the extracted parasitics stay valid
# and each trial is timed as sign-off would time it. For each failing endpoint, in turn, every
# cell on its worst path is tried with each master of the same function and pins that is not
# barred: slower ones for hold, faster ones for setup. A trial is kept when it raises the
# endpoint's slack and leaves the other check through the cell at or above its margin; the
# trial that raises the slack most is kept, and the path is tried again until the endpoint
# passes or no trial helps.

# A master that the flow bars: it matches a pattern of DONT_USE_CELLS and is not a hold cell
proc edb_trim_barred {name} {
  if {[info exists ::env(EDB_HOLD_CELLS)] && [lsearch -exact $::env(EDB_HOLD_CELLS) $name] >= 0} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A master's name in parts: function, drive and threshold voltage
proc edb_trim_parts {name} {
  if {![regexp {^(.*?)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive vt]} {
    return {}
  }
  set strength [string map {p . f {}} $drive]
  if {[string index $strength 0] eq "."} {
    set strength "0$strength"
  }
  return [list $base $strength $vt]
}

# Masters that the flow does not bar, by function
proc edb_trim_masters {} {
  if {![info exists ::edb_trim_by_base]} {
    set ::edb_trim_by_base {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        set parts [edb_trim_parts $name]
        if {![llength $parts] || [edb_trim_barred $name]} continue
        dict lappend ::edb_trim_by_base [lindex $parts 0] [list $name {*}[lrange $parts 1 2]]
      }
    }
  }
  return $::edb_trim_by_base
}

proc edb_trim_pins {name} {
  set names {}
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# The few masters that make an instance slower (min, for hold) or faster (max, for setup), with
# its function and pins: the other threshold voltage at the same drive, and the next two drives
# down (slower) or up (faster); a buffer may also become a delay cell, for hold
proc edb_trim_candidates {inst kind} {
  set name [[[sta::sta_to_db_inst $inst] getMaster] getName]
  set parts [edb_trim_parts $name]
  if {![llength $parts]} {
    return {}
  }
  lassign $parts base strength vt
  set masters [edb_trim_masters]
  if {![dict exists $masters $base]} {
    return {}
  }
  set slow_vt L
  set fast_vt SL
  set found {}
  set drives {}
  foreach entry [dict get $masters $base] {
    lassign $entry other other_strength other_vt
    if {$other eq $name} continue
    if {$other_strength == $strength && $other_vt eq ($kind eq "min" ? $slow_vt : $fast_vt) && $vt ne $other_vt} {
      lappend found $other
    }
    if {$other_vt eq $vt && (($kind eq "min" && $other_strength < $strength) || ($kind eq "max" && $other_strength > $strength))} {
      lappend drives [list $other $other_strength]
    }
  }
  set drives [lsort -real -index 1 [expr {$kind eq "min" ? "-decreasing" : "-increasing"}] $drives]
  foreach entry [lrange $drives 0 1] {
    lappend found [lindex $entry 0]
  }
  if {$kind eq "min" && $base eq "BUF" && [info exists ::env(EDB_HOLD_CELLS)]} {
    lappend found {*}$::env(EDB_HOLD_CELLS)
  }
  set pins [edb_trim_pins $name]
  set result {}
  foreach other $found {
    if {[[ord::get_db] findMaster $other] ne "NULL" && [edb_trim_pins $other] eq $pins} {
      lappend result $other
    }
  }
  return $result
}

# The cells on an endpoint's worst path of the given kind that may change: its data path's
# combinational cells and buffers. The clock network (nets of the CLOCK type), registers, clock
# gates and macros are left out.
proc edb_trim_path_insts {pin kind} {
  set ends [sta::find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set path [[lindex $ends 0] path]
  set insts {}
  set seen {}
  foreach path_pin [$path pins] {
    if {[$path_pin is_top_level_port]} continue
    set inst [$path_pin instance]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"} continue
    set clock 0
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    lappend insts $inst
  }
  return $insts
}

# The worst slack of a kind at an instance's output pins
proc edb_trim_through {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# An endpoint's slack from its worst path, which needs no required times elsewhere
proc edb_trim_slack {pin kind} {
  set worst 1e30
  foreach end [sta::find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Trim the endpoints of one kind (max for setup, min for hold) whose slack is under `target` ps; the
# other check through a changed cell must stay at or above `keep` ps, no slew or capacitance
# limit may break that held before, and only cells that drive at most `fanout` pins change. Each trial is judged by
# the endpoint's slack first; the other check is read for the best trial only, and the next
# best is read where it fails. Returns the swaps made.
proc edb_trim_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc edb_trim_fanout {inst} {
  set fanout 0
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  return $fanout
}

proc edb_trim {kind target keep rounds {fanout 4} {most 100000}} {
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set swaps 0
  set ends {}
  foreach end [sta::find_timing_paths -path_delay $kind -slack_max [expr {$target * 1e-12}] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $end endpoint]
  }
  puts "Trim: [llength $ends] endpoints under $target ps for [expr {$kind eq "max" ? "setup" : "hold"}]"
  set electrical [edb_trim_electrical]
  foreach pin [lrange $ends 0 [expr {$most - 1}]] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    set before [edb_trim_slack $pin $kind]
    for {set round 0} {$round < $rounds} {incr round} {
      set slack [edb_trim_slack $pin $kind]
      if {$slack >= $target} break
      set trials {}
      foreach inst [edb_trim_path_insts $pin $kind] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isFixed] || [[$db_inst getMaster] isBlock]} continue
        if {[edb_trim_fanout $inst] > $fanout} continue
        set original [[$db_inst getMaster] getName]
        foreach candidate [edb_trim_candidates $inst $kind] {
          if {$candidate eq $original} continue
          replace_cell $inst $candidate
          set trial [edb_trim_slack $pin $kind]
          replace_cell $inst $original
          if {$trial > $slack + 0.05} {
            lappend trials [list $trial $inst $candidate $original]
          }
        }
      }
      # The least change that passes first, as it costs the other check least, else the largest gain
      set passing {}
      set short {}
      foreach trial $trials {
        if {[lindex $trial 0] >= $target} {
          lappend passing $trial
        } else {
          lappend short $trial
        }
      }
      set order [concat [lsort -real -increasing -index 0 $passing] [lsort -real -decreasing -index 0 $short]]
      set done 0
      foreach trial $order {
        lassign $trial value inst candidate original
        replace_cell $inst $candidate
        if {[edb_trim_through $inst $other] >= $keep && [edb_trim_electrical] <= $electrical} {
          puts [format "Trim: %s %s -> %s, %s slack %.1f to %.1f ps" [get_full_name $inst] $original \
            $candidate $name $slack $value]
          incr swaps
          set done 1
          break
        }
        replace_cell $inst $original
      }
      if {!$done} break
    }
    puts [format "Trim: %s from %.1f to %.1f ps" $name $before [edb_trim_slack $pin $kind]]
  }
  return $swaps
}
