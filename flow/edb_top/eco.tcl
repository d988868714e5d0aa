# Timing ECO on the routed top

# The lane's ECO (flow/common/eco.tcl) with the top's differences: each global routing allows
# the overflow that the top keeps at the lanes' corner pins, and the routing layers and
# adjustments are those of the top's global routing stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed design on its extracted wires
set ::clock_tree_built 1
source $::env(EDB_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Margins at the lanes' inputs, in this flow only. The lane's timing views are written by
# write_timing_model, whose check arcs leave out the 5% derates on the lane's own clock and data
# paths: on top-22, the landing register into lane 7's bus_data[156] read -27.9 ps at SS against
# the lane's view and -44.2 ps timed flat through the lane's netlist, and the scan input of lane 0
# read 16.9 ps worse for hold flat. Clock uncertainty on the lanes' clock pins applies to the
# checks at the lanes' inputs only, as those pins are their capture clock.
set_clock_uncertainty -setup $::env(EDB_LANE_PIN_SETUP_UNCERTAINTY) [get_pins u_lane*/core_clk]
set_clock_uncertainty -hold $::env(EDB_LANE_PIN_HOLD_UNCERTAINTY) [get_pins u_lane*/core_clk]

# Hold margin at the core clock's inputs, in this flow only, where EDB_ECO_INPUT_HOLD_EXTRA is
# set (ps). Their budgets count from a reference register near the mean clock arrival. With
# several corners loaded, the constraints take the one nearest the mean at all corners at once,
# while sign-off, one corner a run, takes the nearest at each, and in shift mode the mean of
# the scan clock's registers: on top-22-touch, mac_credit[7] into lane 7's credit register read
# -5.8 ps of hold in the ECO's session, -13.3 ps at FF in sign-off's functional mode and -19.7
# ps in shift mode. The inputs' hold is checked here that much earlier.
if {[info exists ::env(EDB_ECO_INPUT_HOLD_EXTRA)]} {
  set extra [expr {-1.0 * $::env(EDB_ECO_INPUT_HOLD_EXTRA)}]
  set_input_delay {*}$core -min $extra $cell_inputs
  set_input_delay {*}$core -min $extra [get_ports {mac_credit[*] core_rst_n}]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and place, to find the ones that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold, keeping every existing buffer
# A driver may be cloned to split its load; setup comes first so that hold cells go only where
# setup leaves room. The hold cells are freed for the hold repair alone, as after the tree:
# freed before the slew repair, they became its buffers on long wires (eleven HB1xp67 on the
# first run with the slew margin, one at 526 ps of slew and -291 ps of setup once routed).
source $::env(EDB_TOP_DIR)/layers.tcl
remove_fillers
global_route -start_incremental -allow_congestion

# Bring the port registers within the skew limit at both corners first, so that the repairs
# below time the data paths against the clock that stays (flow/edb_top/port_skew.tcl)
source $::env(EDB_TOP_DIR)/clock_balance.tcl
source $::env(EDB_TOP_DIR)/port_skew.tcl
edb_port_skew_mend core_clk $::env(EDB_PORT_SKEW_THRESHOLD) $::env(EDB_PORT_SKEW_MOST) \
  $::env(EDB_PORT_SKEW_GAIN) $::env(EDB_CLOCK_DELAY_BUFFER)

# Slew with a margin: on top-22, sign-off at SS read 19 pins over the Liberty limit of 320 ps,
# the worst at 353.5 ps, where this session's repair had found 9
repair_design -slew_margin $::env(EDB_ECO_SLEW_MARGIN) -verbose
# Where EDB_ECO_SKIP_BUFFERING is 1, the setup repair sizes cells and adds no buffer: on
# top-22-touch2's database it stopped with RSZ-0074 (the global route of net _12894_ from
# _27490_/Y reached 1 of its 3 pins), where the pass before had only warned (RSZ-0075)
set buffering {}
if {[info exists ::env(EDB_ECO_SKIP_BUFFERING)] && $::env(EDB_ECO_SKIP_BUFFERING)} {
  set buffering -skip_buffering
}
repair_timing -setup -setup_margin $::env(EDB_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
  {*}$buffering -verbose

# Where EDB_ECO_CREDIT_BALANCE is 1, each credit register's clock is balanced at SS first by
# taking delay buffers out of its own chain (flow/edb_top/credit_feed.tcl), for a database whose
# extraction includes the feeds that an earlier pass built; the hold repair below then works at
# the register's data pin as at any other.
if {[info exists ::env(EDB_ECO_CREDIT_BALANCE)] && $::env(EDB_ECO_CREDIT_BALANCE)} {
  source $::env(EDB_TOP_DIR)/credit_feed.tcl
  edb_credit_balance $::env(EDB_ECO_SETUP_MARGIN) 3 38
}

# Where EDB_ECO_CREDIT_SWAP is 1, each credit register's clock is moved first by
# threshold-voltage swaps on the buffers that clock it alone (flow/edb_top/credit_swap.tcl):
# hold at the data pin to 3 ps with its setup kept at 3 ps and the launched paths' at 3 ps, the
# register within 40 ps of the port registers' mean at SS and FF (the limit is 44.45 ps). A swap
# leaves every wire, so the session times it on the extraction of the routed database, and it
# lengthens no data path: in top-22-touch5's first run, after the hold cells and the master swaps
# at lane 1's data pin, its setup and hold at SS summed to 6.8 ps against 12.6 ps before them.
if {[info exists ::env(EDB_ECO_CREDIT_SWAP)] && $::env(EDB_ECO_CREDIT_SWAP)} {
  source $::env(EDB_TOP_DIR)/credit_feed.tcl
  source $::env(EDB_TOP_DIR)/credit_swap.tcl
  edb_credit_clock_swap 3 3 3 40
}

# Hold at the endpoints' own pins (flow/edb_top/hold_endpoint.tcl), keeping each endpoint's setup
# at the setup margin. Run top-22-eco2 used the resizer's hold repair here, whose cells at shared
# drivers cost setup once routed (-95.8 ps on 111 endpoints at sign-off).
source $::env(EDB_TOP_DIR)/trim.tcl
source $::env(EDB_TOP_DIR)/hold_endpoint.tcl
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  unset_dont_use $::env(EDB_HOLD_CELLS)
}
edb_hold_endpoints eco $::env(EDB_ECO_HOLD_MARGIN) $::env(EDB_ECO_SETUP_MARGIN) $::env(EDB_HOLD_CELLS) 2
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  set_dont_use $::env(EDB_HOLD_CELLS)
}
report_worst_slack -max
report_worst_slack -min

# The last ps by master swaps on the failing paths (flow/edb_top/trim.tcl): setup first, keeping
# hold through each changed cell at 2 ps or more, then hold, keeping setup at 5 ps or more
edb_trim max $::env(EDB_ECO_TRIM_TARGET) 2 8
edb_trim min $::env(EDB_ECO_TRIM_TARGET) 5 8

# The credit registers' clock, fed again over repeaters from the tree's leaves where
# EDB_ECO_CREDIT_FEED is 1 (flow/edb_top/credit_feed.tcl). The plan comes first, on the
# extracted parasitics; then the endpoints that each changed register launches get hold cells
# for its predicted drop at FF on top of the margin, while the session still times its clock
# on extracted wires; the feeds are built last. A register stays within 38 ps of the port
# registers' mean at either corner, 6.45 ps inside the limit, for the prediction's error.
if {[info exists ::env(EDB_ECO_CREDIT_FEED)] && $::env(EDB_ECO_CREDIT_FEED)} {
  source $::env(EDB_TOP_DIR)/credit_feed.tcl
  set plans [edb_credit_feed_plan $::env(EDB_SIDE_CLOCK_REPEAT) $::env(EDB_CLOCK_DELAY_BUFFER) 5 8 38]
  if {[info exists ::env(EDB_HOLD_CELLS)]} {
    unset_dont_use $::env(EDB_HOLD_CELLS)
  }
  dict for {lane plan} $plans {
    set drop [expr {-[lindex $plan 5]}]
    set clock_pin [get_pins "u_arbiter.g_lane\\\[$lane\\\].u_credit.mac_return\$_DFF_P_/CLK"]
    edb_hold_endpoints "feed$lane" [expr {$::env(EDB_ECO_HOLD_MARGIN) + $drop}] \
      $::env(EDB_ECO_SETUP_MARGIN) $::env(EDB_HOLD_CELLS) 2 $clock_pin
  }
  if {[info exists ::env(EDB_HOLD_CELLS)]} {
    set_dont_use $::env(EDB_HOLD_CELLS)
  }
  edb_credit_feed_apply $plans $::env(EDB_SIDE_CLOCK_REPEATER) $::env(EDB_CLOCK_DELAY_BUFFER)
}

# A resized cell that the strip's script fixed in place (the trunk's repeaters) is freed, so that
# legalisation can move it; on top-22 two upsized trunk repeaters stood too close to each other
# for the padding (DPL-0033)
set freed 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  incr freed
}
puts "ECO: $freed resized cells that were fixed are free to move"

# Legalise the new and resized cells alone. Every other cell is locked where it stands, and so is
# a cell whose new master has the old one's size (a swap of threshold voltage), so that
# legalisation moves no cell that the repair did not change. On top-22 the legalisation moved
# 2,200 unchanged cells by up to 6.2 um, and each of their nets was routed again.
set db [ord::get_db]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [$inst getMaster]
  set old [$db findMaster [lindex [dict get $before $name] 0]]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "ECO: [llength $locked] unchanged or same-size cells locked for legalisation"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Where EDB_ECO_NEW_CELL_PAD is set, each new or resized cell that legalisation places keeps that
# many free sites on either side, so that it abuts no cell whose pin access was chosen with its
# old neighbours. Tried on top-22-touch5 against DRT-1231 on u_arbiter.g_port[6].u_bucket.level[10]'s
# SE pin; no changed cell stood within 7 um of that flop and routing stopped there all the same,
# so this was not the cause either (runs/top_eco22.rst). The changed cells are listed below.
if {[info exists ::env(EDB_ECO_NEW_CELL_PAD)] && $::env(EDB_ECO_NEW_CELL_PAD) > 0} {
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    lappend padded $inst
  }
  set cells {}
  set unnamed {}
  foreach inst $padded {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] == 1} {
      lappend cells $cell
    } else {
      lappend unnamed [$inst getName]
    }
  }
  if {[llength $cells]} {
    set_placement_padding -left $::env(EDB_ECO_NEW_CELL_PAD) -right $::env(EDB_ECO_NEW_CELL_PAD) \
      -instances $cells
  }
  puts "ECO: [llength $cells] new or resized cells keep $::env(EDB_ECO_NEW_CELL_PAD) free sites on either side; not found by name: $unnamed"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  puts "ECO: changed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# A master's outline and pin shapes, to tell a swap that keeps every wire valid
proc edb_eco_pin_shapes {master} {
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

# Where EDB_ECO_SWAP_IN_PLACE is 1, a buffer of a credit register's chain that the credit swap
# changed (flow/edb_top/credit_swap.tcl), in its place and to a master of the same outline and
# pin shapes, keeps the wires on its nets, and so does its extraction: routing its nets again
# would move their delay by more than the swap's few ps. Other swaps are routed again with their
# neighbours, as before. (The first try of top-22-touch5 kept the wires of every same-shape swap;
# it and the three tries after it stopped in routing with DRT-1231, see runs/top_eco22.rst.)
set swap_in_place [expr {[info exists ::env(EDB_ECO_SWAP_IN_PLACE)] && $::env(EDB_ECO_SWAP_IN_PLACE)}]
set in_place {}
if {$swap_in_place} {
  if {![info exists ::edb_credit_swapped]} {
    set ::edb_credit_swapped {}
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lsearch -exact $::edb_credit_swapped $name] < 0} continue
    lassign [dict get $before $name] master location
    set now [[$inst getMaster] getName]
    if {$master eq $now || $location ne [$inst getLocation]} continue
    if {[edb_eco_pin_shapes [$db findMaster $master]] eq [edb_eco_pin_shapes [$inst getMaster]]} {
      dict set in_place $name 1
    }
  }
  puts "ECO: [dict size $in_place] cells swapped in place keep the wires on their nets: [dict keys $in_place]"
}

# Count the cells that are new, resized or moved, and the nets on them
set changed 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $in_place $name]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
puts "ECO: $changed cells new, resized or moved ($moved of the old cells moved), [dict size $nets] nets on them"

# Clear the wires to be routed again (EDB_ECO_REROUTE).
# all: every signal net, routed again from its global route. Top-22-eco cleared the wires of the
# changed cells' nets and of their neighbours' (the cure for DRT-1231, a pin whose access points
# the neighbours' wires blocked): 14,749 nets in the congested centre logic, routed again around
# the wires that stayed, came back longer (sign-off: setup -183.2 ps, 80 slew misses). With every
# wire cleared, the router starts from the guides as top-22's own routing did, and the new nets'
# guides come from the incremental global routing below; the guides of the other nets are those
# of the routing stage. The nets that were not changed come back close to, not exactly as, they
# were: on top-22-eco2 one scan net came back 19 fF shorter, and its hold 90 ps lower.
# changed: the nets on changed cells and those of the cells within EDB_ECO_NEIGHBOUR_REACH um of
# them, for a second, small ECO on a routed ECO's database, where few cells change and the
# other wires, with the extraction that timed them, stay as they are.
set cleared 0
if {$::env(EDB_ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO: the wires of $cleared nets cleared; every signal net is routed again"
} elseif {$::env(EDB_ECO_REROUTE) eq "changed"} {
  set reach [ord::microns_to_dbu $::env(EDB_ECO_NEIGHBOUR_REACH)]
  set bin [ord::microns_to_dbu 5]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
  }
  set neighbours 0
  # Where EDB_ECO_NEIGHBOUR_PINS is set, a neighbour's net with more pins than that keeps its
  # wires, so that a change near one pin of a long scan enable or reset net does not send all of
  # its far pins to be reached again. Tried on top-22-touch5 against DRT-1231 on the SE pin of
  # u_arbiter.g_port[6].u_bucket.level[10] (a net of 57 pins); routing stopped there all the same,
  # so this was not the cause (runs/top_eco22.rst).
  set neighbour_pins 0
  if {[info exists ::env(EDB_ECO_NEIGHBOUR_PINS)]} {
    set neighbour_pins $::env(EDB_ECO_NEIGHBOUR_PINS)
  }
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $in_place $name]} continue
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bin}]
    set by [expr {[$box yMin] / $bin}]
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {$bx + $i}] [expr {$by + $j}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          set obox [$other getBBox]
          if {[$obox xMin] > [$box xMax] + $reach || [$obox xMax] < [$box xMin] - $reach ||
              [$obox yMin] > [$box yMax] + $reach || [$obox yMax] < [$box yMin] - $reach} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
            if {$neighbour_pins > 0 && [llength [$net getITerms]] > $neighbour_pins} {
              dict set kept [$net getName] 1
              continue
            }
            dict set nets [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO: the wires of $cleared nets cleared ($neighbours nets of neighbouring cells among them); [dict size $kept] neighbours' nets of more than $neighbour_pins pins kept"
} else {
  error "ECO: EDB_ECO_REROUTE is all or changed, not $::env(EDB_ECO_REROUTE)"
}

# The nets on named instance pins (EDB_ECO_CLEAR_PINS, inst/term) are cleared as well. An ECO's
# detailed routing on a routed database can stop with DRT-1231 (a pin without an access point) on
# a net that the ECO did not touch; the cure is to clear that net's wires too and route again.
proc edb_eco_pin_net {block pin} {
  foreach name [list $pin [string map {\\ {}} $pin]] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "ECO: no instance pin $pin"
}
proc edb_eco_clear_pin_net {block pin} {
  set net [edb_eco_pin_net $block $pin]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "ECO: pin $pin has no signal net to clear"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO: cleared the wires of [$net getName] ([llength [$net getITerms]] pins), the net on $pin"
}
if {[info exists ::env(EDB_ECO_CLEAR_PINS)]} {
  foreach pin $::env(EDB_ECO_CLEAR_PINS) {
    edb_eco_clear_pin_net $block $pin
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations $::env(EDB_GRT_ITERATIONS)

# Route the cleared nets, then fill and connect the supplies
# Where EDB_ECO_DRT_RETRIES is above 0, a stop with DRT-1231 clears the named pin's net and routes
# again, up to that many times. Detailed routing writes the database only when it ends, so a
# stopped run leaves the database as it was before it.
set_thread_count $::env(EDB_ECO_THREADS)
set retries 0
if {[info exists ::env(EDB_ECO_DRT_RETRIES)]} {
  set retries $::env(EDB_ECO_DRT_RETRIES)
}
# The error's own text is only its code (DRT-1231), so the pin is read from the log, which a tee
# keeps while the router runs.
for {set try 0} {1} {incr try} {
  if {$retries > 0} {
    utl::teeStringBegin
  }
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set text ""
  if {$retries > 0} {
    set text [utl::teeStringEnd]
  }
  if {!$failed} {
    break
  }
  if {$try >= $retries || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  unset text
  puts "ECO: detailed routing stopped with DRT-1231 on $pin (try [expr {$try + 1}] of [expr {$retries + 1}])"
  global_route -start_incremental -allow_congestion
  edb_eco_clear_pin_net $block $pin
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(EDB_GRT_ITERATIONS)
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

# Report the estimate on the new wires, then write the fill stage's database
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
