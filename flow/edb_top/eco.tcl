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
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and place, to find the ones that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold, keeping every existing buffer
# A driver may be cloned to split its load; setup comes first so that hold buffers go only
# where setup leaves room. The hold buffers are freed for the hold repair alone, as after the
# tree: freed before the slew repair, they became its buffers on long wires (eleven HB1xp67 on
# the first run with the slew margin, one at 526 ps of slew and -291 ps of setup once routed).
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
repair_timing -setup -setup_margin $::env(EDB_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  unset_dont_use $::env(EDB_HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(EDB_ECO_HOLD_MARGIN) -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -verbose

# Split each endpoint that hold repair left, then repair hold once more
source $::env(EDB_TOP_DIR)/hold_split.tcl
if {[edb_hold_split eco]} {
  repair_timing -hold -hold_margin $::env(EDB_ECO_HOLD_MARGIN) -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -verbose
}
if {[info exists ::env(EDB_HOLD_CELLS)]} {
  set_dont_use $::env(EDB_HOLD_CELLS)
}

# The last ps by master swaps on the failing paths (flow/edb_top/trim.tcl): setup first, keeping
# hold through each changed cell at 2 ps or more, then hold, keeping setup at 5 ps or more
source $::env(EDB_TOP_DIR)/trim.tcl
edb_trim max $::env(EDB_ECO_TRIM_TARGET) 2 8
edb_trim min $::env(EDB_ECO_TRIM_TARGET) 5 8

# A resized cell that the strip's script fixed in place (the trunk's repeaters) is freed, so that
# legalisation can move it or its neighbours; on top-22 two upsized trunk repeaters stood too close
# to each other for the padding (DPL-0033)
set freed 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  incr freed
}
puts "ECO: $freed resized cells that were fixed are free to move"

# Legalise with the padding of the other stages, which check_placement holds every cell to
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Clear the wires of every net on a new, resized or moved cell, so that they are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
# Clear the wires of the cells next to each changed cell as well. On top-22 the ECO's detailed
# routing stopped with DRT-1231 (a scan enable pin without an access point), where the wires
# of the neighbours that stayed blocked every access point of a pin whose net was cleared.
set reach [ord::microns_to_dbu $::env(EDB_ECO_NEIGHBOUR_REACH)]
set bin [ord::microns_to_dbu 5]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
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
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "ECO: $neighbours nets of neighbouring cells cleared as well"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations $::env(EDB_GRT_ITERATIONS)

# Route the cleared nets, then fill and connect the supplies
set_thread_count $::env(EDB_ECO_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
