# Lane clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(EDB_LANE_DIR)/clock.tcl
export POST_CTS_TCL = $(EDB_COMMON_DIR)/post_cts.tcl

# Hold repair
# The hold buffers are barred from the other stages with the rest of the *xp* cells.
export EDB_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export EDB_HOLD_BUFFER_PERCENT = 15

# Each RAM gets a clock buffer of its own beside its clock pins
export EDB_RAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
