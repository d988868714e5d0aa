# Top clock branches to the lanes

# Each lane's registers see the lane's own insertion delay on top of the arrival at its clock
# pin. The pins are therefore clocked that much ahead of the top's registers, and each lane gets
# a driver at its pin so that the long branch leaves a sharp edge. Delay buffers then bring
# every pin, and every lane-side register, to its target arrival.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(EDB_SDC)
estimate_parasitics -placement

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

proc edb_arrival {name} {
  return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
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

# Add delay buffers ahead of each driver until its load comes nearest its target arrival.
# The first round adds one buffer to every driver that needs any. Each later round puts in as
# many whole steps as fit in the gap, at the step that the driver's last round gave, and one
# more where the gap is still over half a step.
proc edb_delay_all {items} {
  set counts {}
  set steps {}
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    set last {}
    foreach item $items {
      lassign $item driver target prefix probe
      set arrival [edb_arrival $probe]
      set step [expr {[dict exists $steps $probe] ? [dict get $steps $probe] : $::env(EDB_CLOCK_DELAY_STEP)}]
      set gap [expr {$target - $arrival}]
      if {$gap <= $step / 2.0} continue
      set number [expr {$round == 0 ? 1 : max(1, int(floor($gap / $step)))}]
      for {set k 0} {$k < $number} {incr k} {
        set input [$driver findITerm A]
        set count [expr {[dict exists $counts $probe] ? [dict get $counts $probe] : 0}]
        edb_insert_buffer $::env(EDB_CLOCK_DELAY_BUFFER) "${prefix}_$count" [$input getNet] [list $input] \
          {*}[$driver getLocation]
        dict set counts $probe [incr count]
        incr added
      }
      dict set last $probe [list $arrival $number]
    }
    if {!$added} {
      return $counts
    }
    estimate_parasitics -placement
    dict for {probe entry} $last {
      lassign $entry arrival number
      dict set steps $probe [expr {max(10.0, ([edb_arrival $probe] - $arrival) / $number)}]
    }
    puts "Clock: round $round added $added delay buffers"
  }
  error "Clock: delay buffers still wanted after eight rounds"
}

set insertion [edb_lane_insertion $::env(EDB_LANE_SLOW_LIB)]
set mean [mean_clock_arrival core_clk slow]
set lane_target [expr {$mean - $insertion}]
puts [format "Clock: top registers at %.1f ps, lane insertion %.1f ps, lane pins wanted at %.1f ps" \
  $mean $insertion $lane_target]

# Drive each lane's clock pin from a buffer beside it
set lane_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set lane [string range [$inst getName] [string length u_lane] end]
  set y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 0.6]}]
  set driver [edb_insert_buffer $::env(EDB_LANE_CLOCK_BUFFER) "edb_lane_clkbuf_$lane" [$pin getNet] [list $pin] $x $y]
  dict set lane_drivers $lane $driver
}
estimate_parasitics -placement

# Bring each lane's pin to the target
set items {}
dict for {lane driver} $lane_drivers {
  lappend items [list $driver $lane_target "edb_lane_clkdelay_$lane" u_lane$lane/core_clk]
  set before($lane) [edb_arrival u_lane$lane/core_clk]
}
set counts [edb_delay_all $items]
dict for {lane driver} $lane_drivers {
  set count [expr {[dict exists $counts u_lane$lane/core_clk] ? [dict get $counts u_lane$lane/core_clk] : 0}]
  puts [format "Clock: lane %s pin from %.1f to %.1f ps with %d delay buffers" \
    $lane $before($lane) [edb_arrival u_lane$lane/core_clk] $count]
}

# Clock each lane-side register from its lane's branch, delayed to the top's registers
set items {}
set index 0
foreach entry $::edb_side_flops {
  lassign $entry name lane
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set feed [[[dict get $lane_drivers $lane] findITerm Y] getNet]
  set driver [edb_insert_buffer $::env(EDB_CLOCK_DELAY_BUFFER) "edb_side_clkbuf_$index" $feed [list] {*}[$inst getLocation]]
  $clock connect [[$driver findITerm Y] getNet]
  lappend items [list $driver $mean "edb_side_clkdelay_$index" $name/CLK]
  incr index
}
estimate_parasitics -placement
set counts [edb_delay_all $items]
foreach entry $::edb_side_flops {
  lassign $entry name
  set count [expr {[dict exists $counts $name/CLK] ? [dict get $counts $name/CLK] : 0}]
  puts [format "Clock: %s at %.1f ps with %d delay buffers after its own" $name [edb_arrival $name/CLK] $count]
}
global_connect
