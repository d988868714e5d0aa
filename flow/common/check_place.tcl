# Global placement checks

source $::env(EDB_COMMON_DIR)/checks.tcl
edb_check_sdc
edb_check_constrained
edb_check_macros

# Apply the supply rules to the cells that placement added, then check every supply pin.
# Cells are not on their rows yet, so the grid is checked down to the macros only.
global_connect
edb_check_supply 1
