# The credit registers' clock moved by threshold-voltage swaps on the buffers that clock each alone

# On top-22-touch3 and top-22-touch4 the credit registers' own chains (the lane's side chain and
# the feed that flow/edb_top/credit_feed.tcl built) hold 9 to 18 BUFx4 buffers that clock the
# register alone. A buffer's L and SL masters share outline and pins, so a swap leaves every
# routed wire and its extraction valid; one swap from L to SL moves the register's clock about
# 7 ps earlier at SS and less at FF, a step much finer than a delay buffer (25 ps at SS) or a
# hold cell (23 ps), and each trial is timed on the extracted wires as sign-off times it.
# Uses edb_feed_driver (flow/edb_top/credit_feed.tcl) and edb_corner_arrivals and
# edb_port_skew_means (flow/edb_top/port_skew.tcl).

# The buffers that clock only this pin: from the pin up its clock net while each net has one sink
proc edb_credit_private_chain {clock_pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set sinks 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1} break
    set driver [edb_feed_driver $iterm]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# The worst slack over the loaded corners (CORNERS) of the paths to or from a pin, in ps
proc edb_credit_worst {direction pin kind} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach end [sta::find_timing_paths $direction $pin -path_delay $kind -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# The other threshold voltage of a master, with the same drive and cell outline, or ""
proc edb_credit_vt_twin {name} {
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set twin "${stem}SL"
  } elseif {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    set twin "${stem}L"
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Each credit register's clock moved by threshold-voltage swaps on the buffers that clock it
# alone. A swap keeps the cell's outline and pins, so the routed wires and their extraction stay
# valid and each trial is timed as sign-off times it. Where the register's hold at its data pin
# is under `hold_margin` at any loaded corner, buffers go from L to SL one at a time (the clock
# comes earlier), the swap that reaches the margin with the least change first, else the one
# that gains most; where its setup is under `setup_margin`, from SL to L. A swap is kept only
# while the other check at the data pin stays at its margin, the paths that the register
# launches keep `launch_margin` of hold and setup (or what they had, where less), and the
# register stays within `guard` ps of the port registers' mean at SS and FF.
proc edb_credit_clock_swap {setup_margin hold_margin launch_margin guard} {
  set block [ord::get_db_block]
  if {![info exists ::edb_credit_swapped]} {
    set ::edb_credit_swapped {}
  }
  set swaps 0
  for {set lane 0} {[$block findInst "u_lane$lane"] ne "NULL"} {incr lane} {
    set register "u_arbiter.g_lane\\\[$lane\\\].u_credit.mac_return\$_DFF_P_"
    set data [get_pins "$register/D"]
    set clock_pin [get_pins "$register/CLK"]
    if {[llength $data] != 1 || [llength $clock_pin] != 1} {
      error "Credit swap: no credit register for lane $lane"
    }
    set chain [edb_credit_private_chain $clock_pin]
    set hold [edb_credit_worst -to $data min]
    set setup [edb_credit_worst -to $data max]
    set launch_hold [edb_credit_worst -from $clock_pin min]
    set launch_setup [edb_credit_worst -from $clock_pin max]
    set keep_hold [expr {min($launch_margin, $launch_hold)}]
    set keep_setup [expr {min($launch_margin, $launch_setup)}]
    puts [format "Credit swap: lane %d, hold %.1f ps and setup %.1f ps at its data pin, launched paths %.1f and %.1f, %d buffers clock it alone" \
      $lane $hold $setup $launch_hold $launch_setup [llength $chain]]
    if {$hold >= $hold_margin && $setup >= $setup_margin} continue
    if {$hold < $hold_margin} {
      set kind min
      set from L
    } else {
      set kind max
      set from SL
    }
    while 1 {
      set before [expr {$kind eq "min" ? $hold : $setup}]
      set target [expr {$kind eq "min" ? $hold_margin : $setup_margin}]
      if {$before >= $target} break
      set trials {}
      foreach inst $chain {
        set original [[$inst getMaster] getName]
        if {![string match "*_ASAP7_75t_$from" $original]} continue
        set twin [edb_credit_vt_twin $original]
        if {$twin eq ""} continue
        set sta_inst [$inst getName]
        replace_cell $sta_inst $twin
        set trial_hold [edb_credit_worst -to $data min]
        set trial_setup [edb_credit_worst -to $data max]
        set trial_lh [edb_credit_worst -from $clock_pin min]
        set trial_ls [edb_credit_worst -from $clock_pin max]
        lassign [edb_corner_arrivals $clock_pin] reg_s reg_f
        lassign [edb_port_skew_means core_clk] mean_s mean_f
        replace_cell $sta_inst $original
        set gain [expr {$kind eq "min" ? $trial_hold : $trial_setup}]
        set other [expr {$kind eq "min" ? $trial_setup : $trial_hold}]
        set other_margin [expr {$kind eq "min" ? $setup_margin : $hold_margin}]
        if {$gain <= $before + 0.05 || $other < $other_margin || $trial_lh < $keep_hold || \
              $trial_ls < $keep_setup || abs($reg_s - $mean_s) > $guard || abs($reg_f - $mean_f) > $guard} {
          continue
        }
        lappend trials [list $gain $inst $twin $original $trial_hold $trial_setup]
      }
      if {![llength $trials]} break
      set passing {}
      set short {}
      foreach trial $trials {
        if {[lindex $trial 0] >= $target} {
          lappend passing $trial
        } else {
          lappend short $trial
        }
      }
      set best [lindex [concat [lsort -real -increasing -index 0 $passing] \
                          [lsort -real -decreasing -index 0 $short]] 0]
      lassign $best gain inst twin original hold setup
      replace_cell [$inst getName] $twin
      lappend ::edb_credit_swapped [$inst getName]
      incr swaps
      puts [format "Credit swap: lane %d, %s %s -> %s, hold %.1f ps and setup %.1f ps at its data pin" \
        $lane [$inst getName] $original $twin $hold $setup]
    }
  }
  puts "Credit swap: $swaps buffers swapped"
  return $swaps
}
