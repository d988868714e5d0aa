# The credit registers' clock, fed over repeaters from the tree's leaf

# Each lane's credit register (u_arbiter.g_lane[N].u_credit.mac_return) stands south of its lane
# and is clocked over a chain of repeaters (flow/edb_top/clock_lanes.tcl) from the buffer at the
# lane's clock pin. That buffer is reached from its leaf of the tree over up to 250 um of wire
# with two long-wire buffers that the repair added (lane 7: clkbuf_leaf_0_core_clk at x = 607 um,
# max_length6710, wire6708 at x = 691 um, the lane's delay buffers at x = 833 um). Wire delay
# changes little between the corners while cell delay is about 1.7 times shorter at FF, so on
# top-22-touch's extraction lane 7's credit register was clocked about 30 ps before the
# reference register at SS and about 7 ps after it at FF. With the constraints' 5% derates on
# both clock paths and an input delay of 0 to 580 ps on mac_credit, that left 16 ps of setup at
# SS against -13.3 ps of hold at FF (-19.7 ps in shift mode), a window too narrow for any delay
# cell, which costs about 2.2 times as much at SS late as it gains at FF early.
#
# This step feeds each credit register's chain straight from the tap net of the leaf above the
# lane's pin buffer, over a new chain of repeaters every `repeat` um along the way, so that the
# path is mostly cells, and puts delay buffers ahead of the chain's first old repeater until the
# slow corner's arrival at it is back where it was (no lower than `tolerance` ps under it). The
# fast corner's arrival then drops by what the wire no longer adds. A lane is changed only where
# the predicted drop at FF is `gain` ps or more.
#
# The new arrivals are predicted from the session's extracted parasitics before any edit: the
# delay of one of the chain's own repeaters per um of spacing, and of one delay buffer, each at
# both corners. Once a clock net is edited the session has no extracted parasitics for it, so
# the plan is made before any edit, the endpoints that the credit registers launch get hold cells
# for the predicted drop at FF (flow/edb_top/eco.tcl), the feeds are built last, and the next
# extraction judges them.

# A pin's clock arrival at each corner, in ps, midway between early and late
proc edb_feed_times {name} {
  set vertex [lindex [[get_pins [string map {\\ {}} $name]] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
  return [list [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
}

proc edb_feed_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a pin's net
proc edb_feed_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The plan: for each lane to feed again, {tap head repeaters delay_buffers ss_change ff_change}.
# A lane is left as it is where the predicted arrivals would take its credit register more than
# `guard` ps from the port registers' mean at either corner (the limit is 44.45 ps), with one
# more delay buffer tried first.
proc edb_credit_feed_plan {repeat delay_master tolerance gain guard} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set repeat_dbu [ord::microns_to_dbu $repeat]

  # Measure: per lane, the old feed from the tap to the chain's head, a repeater stage of the
  # existing chains (delay and spacing) and a delay buffer
  set plans {}
  set stage_s 0.0
  set stage_f 0.0
  set stage_um 0.0
  set delay_step ""
  for {set lane 0} {[$block findInst "u_lane$lane"] ne "NULL"} {incr lane} {
    set head [$block findInst "edb_side_clkrep_${lane}_south_1"]
    set pin_buffer [$block findInst "edb_lane_clkbuf_$lane"]
    if {$head eq "NULL" || $pin_buffer eq "NULL"} {
      puts "Credit feed: lane $lane has no south chain, left as it is"
      continue
    }
    if {[edb_feed_driver [$head findITerm A]] ne $pin_buffer} {
      puts "Credit feed: lane $lane's chain is not fed by its pin buffer, left as it is"
      continue
    }
    # Up the feed to the first buffer of the tree's own (clkbuf_*)
    set tap ""
    set inst $pin_buffer
    for {set step 0} {$step < 30} {incr step} {
      set driver [edb_feed_driver [$inst findITerm A]]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      if {[string match clkbuf_* [$driver getName]]} {
        set tap $driver
        break
      }
      set inst $driver
    }
    if {$tap eq ""} {
      puts "Credit feed: lane $lane's feed reaches no buffer of the tree, left as it is"
      continue
    }
    lassign [edb_feed_times "[$tap getName]/Y"] tap_s tap_f
    lassign [edb_feed_times "[$head getName]/A"] head_s head_f
    # The existing chain's stages, from the second repeater on
    for {set k 2} {[$block findInst "edb_side_clkrep_${lane}_south_$k"] ne "NULL"} {incr k} {
      set a [$block findInst "edb_side_clkrep_${lane}_south_[expr {$k - 1}]"]
      set b [$block findInst "edb_side_clkrep_${lane}_south_$k"]
      lassign [edb_feed_times "[$a getName]/A"] as af
      lassign [edb_feed_times "[$b getName]/A"] bs bf
      lassign [edb_feed_centre $a] ax ay
      lassign [edb_feed_centre $b] bx by
      set stage_s [expr {$stage_s + $bs - $as}]
      set stage_f [expr {$stage_f + $bf - $af}]
      set stage_um [expr {$stage_um + (abs($bx - $ax) + abs($by - $ay)) / 1000.0}]
    }
    if {$delay_step eq ""} {
      set delay [$block findInst "edb_side_clkdelay_${lane}_0"]
      if {$delay ne "NULL" && [[$delay getMaster] getName] eq $delay_master} {
        lassign [edb_feed_times "[$delay getName]/A"] as af
        lassign [edb_feed_times "[$delay getName]/Y"] bs bf
        set delay_step [list [expr {$bs - $as}] [expr {$bf - $af}]]
      }
    }
    dict set plans $lane [list $tap $head [expr {$head_s - $tap_s}] [expr {$head_f - $tap_f}]]
  }
  if {$stage_um <= 0 || $delay_step eq ""} {
    error "Credit feed: no repeater stage or delay buffer to measure"
  }
  # Delay per um of a repeated chain, at each corner
  set per_um_s [expr {$stage_s / $stage_um}]
  set per_um_f [expr {$stage_f / $stage_um}]
  lassign $delay_step delay_s delay_f
  puts [format "Credit feed: repeated chain %.3f ps/um at SS, %.3f at FF; a delay buffer %.1f ps at SS, %.1f at FF" \
    $per_um_s $per_um_f $delay_s $delay_f]

  # Each credit register's deviation from the port registers' mean (flow/edb_top/port_skew.tcl)
  lassign [edb_port_skew_means core_clk] mean_s mean_f

  # Plan each lane's new feed
  set chosen {}
  dict for {lane plan} $plans {
    lassign $plan tap head old_s old_f
    lassign [edb_feed_centre $tap] x0 y0
    lassign [edb_feed_centre $head] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    # The first repeater stands at the tap, so that the leaf takes one more input and no wire
    set count [expr {max(1, int(ceil(double($length) / $repeat_dbu)))}]
    set um [expr {$length / 1000.0}]
    set new_s [expr {$um * $per_um_s}]
    set new_f [expr {$um * $per_um_f}]
    # The number of delay buffers that brings the slow corner nearest its old arrival, and not
    # more than the tolerance under it
    set delays 0
    while {$new_s + $delays * $delay_s < $old_s - $tolerance} {
      incr delays
    }
    if {$delays > 0 && abs($new_s + ($delays - 1) * $delay_s - $old_s) < abs($new_s + $delays * $delay_s - $old_s)
        && $new_s + ($delays - 1) * $delay_s >= $old_s - $tolerance} {
      incr delays -1
    }
    set register [get_pins "u_arbiter.g_lane\\\[$lane\\\].u_credit.mac_return\$_DFF_P_/CLK"]
    if {[llength $register] != 1} {
      error "Credit feed: no credit register for lane $lane"
    }
    lassign [edb_corner_arrivals $register] reg_s reg_f
    foreach extra {0 1} {
      set pred_s [expr {$new_s + ($delays + $extra) * $delay_s - $old_s}]
      set pred_f [expr {$new_f + ($delays + $extra) * $delay_f - $old_f}]
      set dev_s [expr {$reg_s + $pred_s - $mean_s}]
      set dev_f [expr {$reg_f + $pred_f - $mean_f}]
      if {abs($dev_s) <= $guard && abs($dev_f) <= $guard} break
    }
    set delays [expr {$delays + $extra}]
    set line [format "Credit feed: lane %d, %s to %s over %.0f um: old %.1f ps at SS, %.1f at FF; %d repeaters and %d delay buffers, predicted %+.1f ps at SS, %+.1f at FF" \
      $lane [$tap getName] [$head getName] $um $old_s $old_f $count $delays $pred_s $pred_f]
    set line [format "%s, deviation from the mean %+.1f ps at SS, %+.1f at FF" $line $dev_s $dev_f]
    if {$pred_f > -$gain || abs($dev_s) > $guard || abs($dev_f) > $guard} {
      puts "$line; left as it is"
      continue
    }
    puts $line
    dict set chosen $lane [list $tap $head $count $delays $pred_s $pred_f]
  }
  return $chosen
}

# Build the planned feeds
proc edb_credit_feed_apply {plans master delay_master} {
  set block [ord::get_db_block]
  set changed 0
  dict for {lane plan} $plans {
    lassign $plan tap head count delays
    lassign [edb_feed_centre $tap] x0 y0
    lassign [edb_feed_centre $head] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    # Repeaters along the way, across first and then down, at equal shares of the length
    set feed [[$tap findITerm Y] getNet]
    set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {$length * $k / $count}]
      foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set leg [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$along <= $leg} {
          set share [expr {$leg ? double($along) / $leg : 0.0}]
          set x [expr {int([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}]
          set y [expr {int([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]
          break
        }
        set along [expr {$along - $leg}]
      }
      set buffer [edb_insert_buffer $master "edb_credit_feed_${lane}_[expr {$k + 1}]" $feed [list] $x $y]
      set feed [[$buffer findITerm Y] getNet]
    }
    # The chain's head moves from the pin buffer's net to the new feed, behind the delay buffers
    # The old net keeps a wire to the head's pin, which now belongs to another net: it is
    # cleared, to be routed again (the nets of the new cells are cleared by the ECO itself)
    set input [$head findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $feed
    set wire [$old_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lassign [$head getLocation] hx hy
    for {set k 0} {$k < $delays} {incr k} {
      edb_insert_buffer $delay_master "edb_credit_feeddelay_${lane}_$k" [$input getNet] [list $input] $hx $hy
    }
    incr changed
  }
  puts "Credit feed: $changed lanes fed again"
  return $changed
}

# A pin's worst slack at one corner, in ps
proc edb_feed_corner_slack {pin kind corner} {
  set worst 1e30
  foreach end [sta::find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1 \
                 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Balance each credit register's clock at SS, on a routed database whose extraction includes the
# new feeds. Top-22-touch3's feeds came out later at SS than predicted (lane 2: +58 ps against
# +20.8), since their wires were longer than the straight route: setup at SS rose to 46 to 73 ps
# and hold at SS fell to -21 to -48 ps. At one corner a clock delay buffer moves setup and hold
# by the same amount the other way, so for each lane the step takes out as many delay buffers on
# the register's own chain (edb_credit_feeddelay_N_* and edb_side_clkdelay_N_*) as brings the
# lesser of setup less `setup_margin` and hold less `hold_margin`, at SS, to its largest, while
# the register stays within `guard` ps of the port registers' mean at both corners. Taking one
# out moves FF hold up as well. The hold repair that follows fills the rest at the data pin.
proc edb_credit_balance {setup_margin hold_margin guard} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  lassign [edb_port_skew_means core_clk] mean_s mean_f
  set removed 0
  for {set lane 0} {[$block findInst "u_lane$lane"] ne "NULL"} {incr lane} {
    set register "u_arbiter.g_lane\\\[$lane\\\].u_credit.mac_return\$_DFF_P_"
    set data [get_pins "$register/D"]
    set clock_pin [get_pins "$register/CLK"]
    if {[llength $data] != 1 || [llength $clock_pin] != 1} {
      error "Credit balance: no credit register for lane $lane"
    }
    # The delay buffers on the register's own chain, up to the lane's pin buffer or the leaf
    set chain {}
    set iterm [sta::sta_to_db_pin $clock_pin]
    for {set step 0} {$step < 40} {incr step} {
      set driver [edb_feed_driver $iterm]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      set name [$driver getName]
      if {[string match clkbuf_* $name] || [string match edb_lane_clkbuf_* $name]} break
      if {[string match "edb_credit_feeddelay_${lane}_*" $name] || [string match "edb_side_clkdelay_${lane}_*" $name]} {
        lappend chain $driver
      }
      set iterm [$driver findITerm A]
    }
    set setup [edb_feed_corner_slack $data max slow]
    set hold [edb_feed_corner_slack $data min slow]
    lassign [edb_corner_arrivals $clock_pin] reg_s reg_f
    if {![llength $chain]} {
      puts [format "Credit balance: lane %d, setup %.1f ps and hold %.1f ps at SS, no delay buffer on its chain" $lane $setup $hold]
      continue
    }
    set step_s 0.0
    set step_f 0.0
    foreach inst $chain {
      lassign [edb_feed_times "[$inst getName]/A"] as af
      lassign [edb_feed_times "[$inst getName]/Y"] bs bf
      set step_s [expr {$step_s + ($bs - $as) / [llength $chain]}]
      set step_f [expr {$step_f + ($bf - $af) / [llength $chain]}]
    }
    set best 0
    set best_value [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
    for {set k 1} {$k <= [llength $chain]} {incr k} {
      set value [expr {min($setup - $k * $step_s - $setup_margin, $hold + $k * $step_s - $hold_margin)}]
      set dev_s [expr {$reg_s - $k * $step_s - $mean_s}]
      set dev_f [expr {$reg_f - $k * $step_f - $mean_f}]
      if {abs($dev_s) > $guard || abs($dev_f) > $guard} break
      if {$value > $best_value} {
        set best $k
        set best_value $value
      }
    }
    puts [format "Credit balance: lane %d, setup %.1f ps and hold %.1f ps at SS, %d delay buffers of %.1f ps at SS and %.1f at FF on its chain; %d taken out, predicted setup %.1f and hold %.1f, deviation from the mean %+.1f ps at SS and %+.1f at FF" \
      $lane $setup $hold [llength $chain] $step_s $step_f $best [expr {$setup - $best * $step_s}] \
      [expr {$hold + $best * $step_s}] [expr {$reg_s - $best * $step_s - $mean_s}] [expr {$reg_f - $best * $step_f - $mean_f}]]
    foreach inst [lrange $chain 0 [expr {$best - 1}]] {
      # The net that feeds the buffer takes its load, and its old wire is cleared to be routed again
      set feed [[$inst findITerm A] getNet]
      edb_remove_buffer $inst
      set wire [$feed getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr removed
    }
  }
  puts "Credit balance: $removed delay buffers taken out"
  return $removed
}
