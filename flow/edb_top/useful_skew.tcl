# Useful skew at the setup misses that sizing leaves

# On top-25-eco's extraction the worst setup paths ended at registers whose clock came early
# against their launching register's: lane 0's credit counter (u_arbiter.g_lane[0].u_credit.
# count[2], -44.8 ps at SS), clocked under the ungated registers' root at 686 ps, from lane 0's
# credit register at 682 ps over 470 um of wire, and the read enables of lanes 0 and 1
# (u_arbiter.rd_en[0] and [1], -36.2 and -38.4 ps), whose side chains reach them at 654 and
# 664 ps against 740 ps at the lane-empty flag that launches them. Those registers had 49 ps or
# more of hold at their data pins and 449 ps or more of setup on the paths that they launch.
# The ECO's setup repair sizes cells only, since its buffering fails on these routed nets
# (RSZ-0075), and on the touch pass it stopped at -21.2 ps on lane 0's counter.
#
# This step runs last in the ECO's session, after the hold repair and the trims. For each
# register whose data pin still misses `target` ps of setup at any loaded corner, it puts delay
# buffers between the register's clock pin and its clock net, as few as bring the data pin's
# setup to the setup margin at every corner, and no more than keep, at every loaded corner,
# the setup of every path that the register launches at the setup margin and the hold at each
# of its data pins other than the scan input at the hold margin. Paths from a register to
# itself are left out, since its launch and capture move together. The scan input's hold is
# left to the hold repair that follows the edit (flow/edb_top/eco_skew.tcl), since its setup
# has hundreds of ps of room for hold cells: on top-25-eco, lane 0's counter count[2] had 34.1
# ps of hold at FF at its scan input, from lane 3's counter, and 49.3 ps at its data input. A
# port register also stays within `guard` ps of the port registers' mean at both the slow and
# the fast corner (the limit is 5% of the period, 44.45 ps). A register is left as it is where
# one buffer breaks any of these.
#
# The plan is made on the extracted parasitics before any edit: once a clock net is edited the
# session has no extracted parasitics for it. One buffer's step at each corner is the median of
# the same master's steps on the side chains (edb_side_clkdelay_*), which each drive one
# buffer or register beside them. The next extraction judges the result.

# The worst slack, in ps, of the paths of a kind to some pins or from a clock pin, at a corner,
# leaving out the paths from a register to itself, whose launch and capture move together
proc edb_skew_slack {direction pins kind corner register} {
  set worst 1e30
  if {![llength $pins]} {
    return $worst
  }
  foreach path [sta::find_timing_paths $direction $pins -path_delay $kind -corner $corner \
                  -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set other [expr {$direction eq "-to" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    if {![$other is_top_level_port] && [get_full_name [$other instance]] eq $register} continue
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# A pin's clock arrival, in ps, at every loaded corner
proc edb_skew_arrivals {name} {
  set vertex [lindex [[get_pins [string map {\\ {}} $name]] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
  set result {}
  dict for {corner time} $times {
    dict set result $corner [expr {$time * 1e12}]
  }
  return $result
}

# One delay buffer's step at every loaded corner, the median over the side chains' buffers of
# the given master
proc edb_skew_step {master} {
  set block [ord::get_db_block]
  set steps {}
  foreach inst [$block getInsts] {
    if {![string match edb_side_clkdelay_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    set in [edb_skew_arrivals "[$inst getName]/A"]
    set out [edb_skew_arrivals "[$inst getName]/Y"]
    dict for {corner time} $in {
      dict lappend steps $corner [expr {[dict get $out $corner] - $time}]
    }
  }
  if {![dict size $steps]} {
    error "Useful skew: no side chain buffer of $master to measure a step on"
  }
  set result {}
  dict for {corner values} $steps {
    set values [lsort -real $values]
    dict set result $corner [lindex $values [expr {[llength $values] / 2}]]
  }
  return $result
}

# The plan: {register buffers} for each register to delay
proc edb_useful_skew_plan {target setup_margin hold_margin most guard master} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set step [edb_skew_step $master]
  set corners [dict keys $step]
  foreach corner $corners {
    puts [format "Useful skew: a delay buffer adds %.1f ps at the %s corner" [dict get $step $corner] $corner]
  }
  lassign [edb_port_clock_pins core_clk] port_pins
  set ports {}
  foreach pin $port_pins {
    dict set ports [get_full_name [$pin instance]] 1
  }
  lassign [edb_port_skew_means core_clk] mean_s mean_f

  # The registers whose data pins miss the target at any corner
  set registers {}
  foreach corner $corners {
    foreach end [sta::find_timing_paths -path_delay max -corner $corner -slack_max [expr {$target * 1e-12}] \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
        puts "Useful skew: [get_full_name $pin] is not a register's pin, left to sizing"
        continue
      }
      dict set registers [$inst getName] 1
    }
  }

  set plans {}
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    # The database's names keep the netlist's escaped brackets, as the timer's patterns want them
    set escaped $name
    set clock_pin [get_pins "$escaped/CLK"]
    set full [get_full_name [$clock_pin instance]]
    set data {}
    set scan {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set term [[$iterm getMTerm] getName]
      if {$term eq "CLK" || $term eq "SE"} continue
      if {$term eq "SI"} {
        lappend scan [get_pins "$escaped/$term"]
      } else {
        lappend data [get_pins "$escaped/$term"]
      }
    }
    set text ""
    set in_setup {}; set out_setup {}; set in_hold {}
    foreach corner $corners {
      dict set in_setup $corner [edb_skew_slack -to $data max $corner $full]
      dict set out_setup $corner [edb_skew_slack -from $clock_pin max $corner $full]
      dict set in_hold $corner [edb_skew_slack -to $data min $corner $full]
      append text [format " %s: setup %.1f, launched %.1f, hold %.1f, scan input's hold %.1f;" \
        $corner [dict get $in_setup $corner] [dict get $out_setup $corner] [dict get $in_hold $corner] \
        [edb_skew_slack -to $scan min $corner $full]]
    }
    set port [dict exists $ports $name]
    if {$port} {
      lassign [edb_corner_arrivals $clock_pin] reg_s reg_f
    }
    set chosen 0
    set worst_gain -1e30
    for {set k 1} {$k <= $most} {incr k} {
      set fits 1
      set reached 1
      set worst 1e30
      foreach corner $corners {
        set shift [expr {$k * [dict get $step $corner]}]
        set worst [expr {min($worst, [dict get $in_setup $corner] + $shift)}]
        if {[dict get $in_setup $corner] + $shift < $setup_margin} {
          set reached 0
        }
        if {[dict get $out_setup $corner] - $shift < $setup_margin} {
          set fits 0
        }
        if {[dict get $in_hold $corner] - $shift < $hold_margin} {
          set fits 0
        }
      }
      if {$port} {
        set dev_s [expr {$reg_s + $k * [dict get $step slow] - $mean_s}]
        set dev_f [expr {$reg_f + $k * [dict get $step fast] - $mean_f}]
        if {abs($dev_s) > $guard || abs($dev_f) > $guard} {
          set fits 0
        }
      }
      if {!$fits} break
      set chosen $k
      set worst_gain $worst
      if {$reached} break
    }
    if {$chosen} {
      puts [format "Useful skew: %s%s;%s %d delay buffers, predicted setup %.1f ps at worst" \
        $name [expr {$port ? " (port register)" : ""}] $text $chosen $worst_gain]
      lappend plans [list $name $chosen]
    } else {
      puts "Useful skew: $name left as it is;$text"
    }
  }
  return $plans
}

# Put a buffer of the given master between a net and some of its loads, at a place. The buffer
# is placed before it is connected (edb_insert_buffer in flow/edb_top/clock_balance.tcl connects
# first), so that no timing update in the session sees it at the die's origin. Both tries of
# make top-skew read -1,427.9 ps of worst setup right after the edit, with either order, while
# no path group's worst path showed it; the cause was not traced.
proc edb_skew_insert {master_name name feed loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Build the plan's chains of delay buffers, each at its register's place for legalisation
proc edb_useful_skew_apply {plans master} {
  set block [ord::get_db_block]
  set added 0
  foreach plan $plans {
    lassign $plan name count
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set feed [$clock_pin getNet]
    # The clock net that loses the register is routed again with the changed cells' nets
    for {set n 0} {$n < $count} {incr n} {
      set buffer [edb_skew_insert $master [edb_free_name edb_skewdelay] $feed [list $clock_pin] $x $y]
      set feed [[$buffer findITerm Y] getNet]
      incr added
    }
  }
  puts "Useful skew: $added delay buffers added on [llength $plans] registers"
  return $added
}

# Clock-pin slew. On top-25-eco's extraction three register clock pins had over 60 ps of slew at
# TT, the limit at the typical corner: u_arbiter.slot[0] (75.4 ps), 45 um west of its leaf driver
# clkbuf_leaf_29_core_clk_regs, and two registers at the far end of clkbuf_leaf_40_core_clk_regs'
# net. As the tree's own step does (edb_split_far_sinks in flow/edb_top/clock_balance.tcl), the
# register clock pins of a clock net whose slew at the slow corner is over `limit` ps are handed
# to a buffer of their own at their centre, but only where each such register keeps, with one
# buffer's step added to its clock at every corner, the setup of the paths that it launches at
# the setup margin, and room in its data pins' setup for the hold cells that the step may need.
# The plan is made with the skew plan, before any edit; registers that the skew plan delays are
# left out.
proc edb_far_sink_plan {limit setup_margin hold_margin master skew_plans} {
  set block [ord::get_db_block]
  set step [edb_skew_step $master]
  set corners [dict keys $step]
  set skewed {}
  foreach plan $skew_plans {
    dict set skewed [lindex $plan 0] 1
  }
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} continue
      set name [$inst getName]
      set clock_pin [get_pins "$name/CLK"]
      set slew [get_property $clock_pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} continue
      if {[dict exists $skewed $name]} {
        puts [format "Clock slew: %s at %.1f ps, left to the skew plan's buffers" $name $slew]
        continue
      }
      set full [get_full_name [$clock_pin instance]]
      set data {}
      foreach other [$inst getITerms] {
        if {![$other isInputSignal]} continue
        set term [[$other getMTerm] getName]
        if {$term in {CLK SE SI}} continue
        lappend data [get_pins "$name/$term"]
      }
      set fits 1
      set text ""
      set deficit 0.0
      foreach corner $corners {
        set shift [dict get $step $corner]
        set out_setup [edb_skew_slack -from $clock_pin max $corner $full]
        set in_hold [edb_skew_slack -to $data min $corner $full]
        append text [format " %s: launched %.1f, hold %.1f;" $corner $out_setup $in_hold]
        if {$out_setup - $shift < $setup_margin} {
          set fits 0
        }
        set deficit [expr {max($deficit, $hold_margin - ($in_hold - $shift))}]
      }
      # Hold that the step takes under the margin is left to the hold repair that follows, where
      # the data pins' setup at the slow corner, which the step raises, has room for hold cells
      # that cost up to 2.5 times the deficit there
      set in_setup [edb_skew_slack -to $data max slow $full]
      append text [format " data pins' setup at the slow corner %.1f;" $in_setup]
      if {$deficit > 0 && $in_setup + [dict get $step slow] - 2.5 * $deficit < $setup_margin} {
        set fits 0
      }
      if {$fits} {
        lappend far [$iterm getName]
        puts [format "Clock slew: %s at %.1f ps at the slow corner;%s split off" $name $slew $text]
      } else {
        puts [format "Clock slew: %s at %.1f ps at the slow corner;%s left, no room for a buffer's step" \
          $name $slew $text]
      }
    }
    if {[llength $far]} {
      lappend plans [list [$net getName] $far]
    }
  }
  return $plans
}

proc edb_far_sink_apply {plans master} {
  set block [ord::get_db_block]
  set split 0
  foreach plan $plans {
    lassign $plan net_name names
    set net [$block findNet $net_name]
    set far {}
    set x 0
    set y 0
    foreach name $names {
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] found px py
      lappend far $iterm
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $far]
    edb_skew_insert $master [edb_free_name edb_clksplit] $net $far \
      [expr {int($x / $count)}] [expr {int($y / $count)}]
    puts "Clock slew: $net_name hands $count register clock pins to a buffer of their own"
    incr split
  }
  return $split
}

# The data pins of the registers that the plans move, for the hold repair that follows the edit
proc edb_skew_moved_pins {skew_plans sink_plans} {
  set block [ord::get_db_block]
  set names {}
  foreach plan $skew_plans {
    lappend names [lindex $plan 0]
  }
  foreach plan $sink_plans {
    foreach pin [lindex $plan 1] {
      lappend names [[[$block findITerm $pin] getInst] getName]
    }
  }
  set pins {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK SE}} continue
      lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Hold at the moved registers' own data pins only, with cells at each pin as
# flow/edb_top/hold_endpoint.tcl puts them: the fastest cell first, then the slowest that keeps
# setup at `keep` ps, up to two a pin. A pin whose setup is under `keep` plus 20 ps gets none, so
# that no cell is ever taken out again: on top-25-touch's skew session, the hold repair over
# every endpoint took out again the cells that it had put at two credit registers' data pins
# (remove_buffers), and the incremental global routing left the nets that those removals joined
# without a route, so that detailed routing ended with unrouted nets.
proc edb_skew_hold {pins margin keep cells} {
  set index 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set before [edb_trim_slack $pin min]
    if {$before >= $margin} continue
    if {[edb_trim_slack $pin max] < $keep + 20} {
      puts [format "Skew hold: %s %.1f ps, setup %.1f ps leaves no room, left" $name $before [edb_trim_slack $pin max]]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set load $pin
    set added {}
    for {set n 0} {$n < 2} {incr n} {
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load -location $location \
        -buffer_name "skew_hold_$index" -net_name "skew_hold_net_$index"
      incr index
      set cell ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [[$iterm getInst] getName]
        }
      }
      if {$n > 0} {
        # The second cell goes ahead of the first
        set cell ""
        foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set cell [[$iterm getInst] getName]
          }
        }
      }
      if {![string match "skew_hold_*" $cell]} {
        error "Skew hold: no new cell drives [get_full_name $load] ($cell)"
      }
      set inst [get_cells $cell]
      set chosen [lindex $cells 0]
      foreach master $cells {
        replace_cell $inst $master
        if {[edb_trim_slack $pin max] < $keep} break
        set chosen $master
        if {[edb_trim_slack $pin min] >= $margin} break
      }
      replace_cell $inst $chosen
      lappend added $chosen
      if {[edb_trim_slack $pin min] >= $margin || [edb_trim_slack $pin max] < $keep + 20} break
      set load [get_pins $cell/A]
    }
    puts [format "Skew hold: %s %.1f to %.1f ps, setup %.1f ps, cells %s" $name $before \
      [edb_trim_slack $pin min] [edb_trim_slack $pin max] [join $added +]]
  }
}
