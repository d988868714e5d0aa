# Detailed placement checks

source $::env(EDB_COMMON_DIR)/checks.tcl
edb_check_macros

# Check every cell on the grid, now that all sit on their rows
global_connect
edb_check_supply 0
