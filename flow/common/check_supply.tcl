# Supply grid check

source $::env(EDB_COMMON_DIR)/checks.tcl
edb_check_supply 1
