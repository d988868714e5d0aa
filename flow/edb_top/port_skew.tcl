# Port register skew at both corners, mended by delay buffers ahead of leaf clock drivers

# The tree is balanced on the global routes at the slow corner only (flow/edb_top/clock_balance.tcl).
# On top-22's extracted routes the port registers of core_clk spread 35.2 ps from their mean at SS
# but 48.9 ps at FF, against 5% of the period (44.45 ps) at every corner. The early ones at FF
# hang under the ungated registers' root, whose 21 delay buffers shrink more from SS to FF than
# the landing register's long trunk does, and the leaves under that root spread by 51 ps.
# This step runs on a routed database with its extracted parasitics and both corners loaded. For
# each leaf driver above a port register, it puts delay buffers ahead of the driver's input
# while that brings the worst deviation of the leaf's port registers from the port registers'
# mean, taken over both corners, nearer zero, and only where that deviation is over a threshold.
# Buffers are only added, never taken out, so that no routed clock net is joined to another.

# The registers on timed paths from an input or to an output, by their clock pins, for one clock,
# among those that the constraints' mean clock arrival counts (::clock_arrival, which the SDC
# sources: clock gates and macros are left out). For an output, the startpoint of its worst path.
proc edb_port_clock_pins {clock} {
  lassign [::clock_arrival::measure $clock] name registers means
  set found {}
  # The flow leaves the scan enable free, which the functional mode holds at 0
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {[$pin is_top_level_port]} continue
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  dict for {pin corners} $registers {
    if {[dict exists $found [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return [list $pins $means]
}

# A register's clock latency in ps at each corner, midway between early and late, as the
# constraints' mean counts it
proc edb_corner_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] core_clk]
  return [list [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
}

# The worst deviation over both corners of a set of pins from the means
proc edb_port_skew_worst {pins means} {
  lassign $means ms mf
  set worst 0.0
  foreach pin $pins {
    lassign [edb_corner_arrivals $pin] s f
    set worst [expr {max($worst, abs($s - $ms), abs($f - $mf))}]
  }
  return $worst
}

proc edb_port_skew_report {label pins means} {
  lassign $means ms mf
  set low_s 1e9; set high_s -1e9; set low_f 1e9; set high_f -1e9
  foreach pin $pins {
    lassign [edb_corner_arrivals $pin] s f
    set low_s [expr {min($low_s, $s - $ms)}]; set high_s [expr {max($high_s, $s - $ms)}]
    set low_f [expr {min($low_f, $f - $mf)}]; set high_f [expr {max($high_f, $f - $mf)}]
  }
  puts [format "Port skew %s: %d port registers; slow mean %.1f ps, %+.1f to %+.1f; fast mean %.1f ps, %+.1f to %+.1f" \
    $label [llength $pins] $ms $low_s $high_s $mf $low_f $high_f]
}

proc edb_port_skew_means {clock} {
  lassign [::clock_arrival::measure $clock] name registers means
  return [list [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}

# The latency that a buffer adds at each corner, in ps, from its input and output pins
proc edb_buffer_step {buffer} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set name [$buffer getName]
  set times {}
  foreach pin_name {A Y} {
    set vertex [lindex [[get_pins "$name/$pin_name"] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
  }
  lassign $times in out
  return [list [expr {([dict get $out slow] - [dict get $in slow]) * 1e12}] \
    [expr {([dict get $out fast] - [dict get $in fast]) * 1e12}]]
}

# The worst deviation that a leaf's pins would have with n buffers of the given step added
proc edb_port_skew_predict {deviations n step} {
  lassign $step s f
  set worst 0.0
  foreach pair $deviations {
    lassign $pair ds df
    set worst [expr {max($worst, abs($ds + $n * $s), abs($df + $n * $f))}]
  }
  return $worst
}

# Add delay buffers ahead of leaf drivers, at most `most` a leaf, where a leaf's worst deviation
# is over `threshold` ps and the buffers lower it by at least `gain` ps.
# The numbers of buffers are chosen from the extracted latencies before any edit and from the
# step of one buffer, measured on the first one placed: once a clock net is edited, the session
# has no extracted parasitics for it (they return with the next extraction), so latencies after
# an edit are not compared with those before.
proc edb_port_skew_mend {clock threshold most gain master} {
  set block [ord::get_db_block]
  set pins [lindex [edb_port_clock_pins $clock] 0]
  if {![llength $pins]} {
    error "Port skew: no port registers on $clock"
  }
  lassign [set means [edb_port_skew_means $clock]] ms mf
  edb_port_skew_report "$clock before" $pins $means

  # Port registers' deviations, by the driver of their clock net
  set leaves {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [edb_corner_arrivals $pin] s f
    dict lappend leaves [$driver getName] [list [expr {$s - $ms}] [expr {$f - $mf}]]
  }

  set step {}
  set added 0
  set predicted {}
  dict for {name deviations} $leaves {
    set driver [$block findInst $name]
    if {[$driver findITerm A] eq "NULL"} continue
    set worst [edb_port_skew_predict $deviations 0 {0 0}]
    if {$worst <= $threshold} continue
    set first ""
    if {$step eq ""} {
      set input [$driver findITerm A]
      set first [edb_insert_buffer $master [edb_free_name edb_port_skewdelay] [$input getNet] \
        [list $input] {*}[$driver getLocation]]
      set step [edb_buffer_step $first]
      puts [format "Port skew: a delay buffer adds %.1f ps at the slow corner and %.1f ps at the fast" {*}$step]
    }
    set best 0
    set best_worst $worst
    for {set n 1} {$n <= $most} {incr n} {
      set value [edb_port_skew_predict $deviations $n $step]
      if {$value < $best_worst - $gain} {
        set best $n
        set best_worst $value
      }
    }
    if {$first ne ""} {
      if {!$best} {
        edb_remove_buffer $first
      }
      set have 1
    } else {
      set have 0
    }
    for {set n $have} {$n < $best} {incr n} {
      set input [$driver findITerm A]
      edb_insert_buffer $master [edb_free_name edb_port_skewdelay] [$input getNet] [list $input] \
        {*}[$driver getLocation]
    }
    if {$best} {
      puts [format "Port skew: %s, %d port registers, %d delay buffers, worst deviation %.1f ps, predicted %.1f ps" \
        $name [llength $deviations] $best $worst $best_worst]
      incr added $best
    }
    foreach pair $deviations {
      lassign $pair ds df
      lappend predicted [expr {$ds + $best * [lindex $step 0]}] [expr {$df + $best * [lindex $step 1]}]
    }
  }
  puts "Port skew: $added delay buffers added on $clock"
  return $added
}
