# Top clock tree settings

# The tree builder balances the lanes' clock pins by the insertion delay in their timing
# view. The lane-side registers are held back and clocked from their lane's branch.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(EDB_TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(EDB_TOP_DIR)/post_cts.tcl
export EDB_SIDE_FLOPS = u_arbiter.rd_en* u_arbiter.g_lane*.u_credit.mac_return*
export EDB_LANE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# The tree's root buffers on these clock ports' nets stand beside their port (flow/edb_top/clock_lanes.tcl)
export EDB_CLOCK_ROOT_PORTS = core_clk
# The tree builder's own delay buffers on core_clk's tree, taken out ahead of the balance
# (flow/edb_top/clock_balance.tcl)
export EDB_CLOCK_STRIP_DELAYS = delaybuf_*_core_clk
export EDB_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# A delay buffer is added while it brings the arrival nearer its target, about 28 ps a step at SS
export EDB_CLOCK_DELAY_STEP = 28
# A lane-side register farther than this from its lane's clock driver is reached through a chain
# of repeaters, one each this many um (flow/edb_top/clock_lanes.tcl)
export EDB_SIDE_CLOCK_REPEAT = 30
export EDB_SIDE_CLOCK_REPEATER = BUFx4_ASAP7_75t_L
# Arrivals are balanced late at the slow corner, so the lane's own insertion is derated as the
# constraints derate late cell delays
export EDB_CLOCK_LATE_DERATE = 1.05
# Register clock pins whose slew on placement wires at SS is over this limit get a buffer of
# their own beside them; sign-off's limit is 60 ps at TT.
export EDB_CLOCK_SINK_SLEW = 60
export EDB_CLOCK_SPLIT_BUFFER = BUFx4_ASAP7_75t_L

# Inputs held by case analysis, repeated by script before the tree (flow/edb_top/repeat_inputs.tcl)
export EDB_REPEATED_INPUTS = test_mode
export EDB_INPUT_REPEATER_CELL = BUFx4f_ASAP7_75t_L
export EDB_REPEATER_SPACING = 80

# Hold repair
# The hold buffers are barred from the other stages with the rest of the *xp* cells.
export EDB_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export EDB_HOLD_BUFFER_PERCENT = 15
# The endpoints that repair leaves at the top are port inputs with a narrow window between
# hold and setup, so they get the smallest delay cell
export EDB_HOLD_SPLIT_CELL = HB1xp67_ASAP7_75t_L
