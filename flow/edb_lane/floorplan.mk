# Lane floorplan settings

# Core and RAMs
export EDB_UTILIZATION = 46
export EDB_CORE_WIDTH = 100
export EDB_RAM_CHANNEL = 8
export EDB_RAM_HALO = 1.08
export EDB_PIN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(EDB_LANE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(EDB_LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(EDB_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(EDB_LANE_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(EDB_COMMON_DIR)/check_macros.tcl

# The RAMs are placed by script, so the macro placer only sees fixed macros.
export MACRO_PLACE_HALO = $(EDB_RAM_HALO) $(EDB_RAM_HALO)
export MACRO_ROWS_HALO_X = $(EDB_RAM_HALO)
export MACRO_ROWS_HALO_Y = $(EDB_RAM_HALO)

# Supply grid and routing layers
export PDN_TCL = $(EDB_LANE_DIR)/pdn.tcl
export POST_PDN_TCL = $(EDB_COMMON_DIR)/check_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
