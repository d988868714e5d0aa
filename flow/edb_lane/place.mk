# Lane placement settings

# Scan chains
export EDB_SCAN_CHAINS = 4
export EDB_SYNC_FIRST_STAGE = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EDB_COMMON_DIR)/scan_stitch.tcl

# Placement and its checks
export POST_GLOBAL_PLACE_TCL = $(EDB_COMMON_DIR)/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(EDB_COMMON_DIR)/check_detail.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 10
