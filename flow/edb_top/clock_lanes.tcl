# Top clock branches to the lanes

# Each lane's registers see the lane's own insertion delay on top of the arrival at its clock
# pin. The pins are therefore clocked that much ahead of the top's registers, and each lane gets
# a driver at its pin so that the long branch leaves a sharp edge. Delay buffers then bring
# every pin, every group of registers and every lane-side register to one target arrival.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(EDB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(EDB_TOP_DIR)/clock_balance.tcl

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

# Clock each lane-side register from its lane's branch
set index 0
foreach entry $::edb_side_flops {
  lassign $entry name lane
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set feed [[[dict get $lane_drivers $lane] findITerm Y] getNet]
  set driver [edb_insert_buffer $::env(EDB_CLOCK_DELAY_BUFFER) "edb_side_clkbuf_$index" $feed [list] {*}[$inst getLocation]]
  $clock connect [[$driver findITerm Y] getNet]
  incr index
}
estimate_parasitics -placement

# Give far register sinks a buffer of their own where their clock slew is over the limit
# The tree builder drove six ring_out_data registers from a branch buffer 110 um away.
if {[edb_split_far_sinks $::env(EDB_CLOCK_SINK_SLEW) $::env(EDB_CLOCK_SPLIT_BUFFER)]} {
  estimate_parasitics -placement
}

# Balance the gated and ungated register groups, the lane pins, the lane-side registers and the
# ring tree to one arrival, the latest that one of them cannot get under
# The tree builder balanced the gated groups on its own estimate, which read them up to 90 ps
# apart after its repairs. Both clock ports carry the scan clock in shift mode, so the shadow
# configuration's paths into the core registers are timed within one clock there, and a ring
# tree 280 ps shorter than the core tree misses their hold. The functional mode leaves
# ring_clk's latency free, since every crossing is bounded without it and the ring ports count
# from the ring's own mean.
edb_rebalance {} {estimate_parasitics -placement}
puts [format "Clock: core registers at %.1f ps, ring registers at %.1f ps" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival ring_clk slow]]
global_connect
