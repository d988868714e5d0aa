# Top repair after the clock tree

source $::env(EDB_TOP_DIR)/clock_lanes.tcl
source $::env(EDB_COMMON_DIR)/post_cts.tcl
