# Top level flow settings

EDB_ROOT ?= $(CURDIR)
export EDB_TOP_DIR = $(EDB_ROOT)/flow/edb_top
export EDB_COMMON_DIR = $(EDB_ROOT)/flow/common

# Design
export DESIGN_NAME = edb_top
export DESIGN_NICKNAME = edb_top
export PLATFORM = asap7
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export NUM_CORES = 8

# The lanes are hardened blocks, read from their abstract
export SYNTH_BLACKBOXES = edb_lane
export EDB_LANE_LEF = $(LANE_ABSTRACT)/edb_lane.lef
export EDB_LANE_SLOW_LIB = $(LANE_ABSTRACT)/edb_lane_slow.lib
export EDB_LANE_FAST_LIB = $(LANE_ABSTRACT)/edb_lane_fast.lib
export EDB_LANE_GDS = $(LANE_ABSTRACT)/edb_lane.gds

# Constraints
export SDC_FILE = $(EDB_ROOT)/constraints/edb_top.func.sdc
export EDB_SDC = $(SDC_FILE)
export EDB_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

# Synthesis
# Map adders through ABC, since the kit's half and full adders form slow ripple chains
# in the bucket, slot and occupancy arithmetic.
export ADDER_MAP_FILE =

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(EDB_LANE_LEF)
export ADDITIONAL_LIBS = $(EDB_LANE_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EDB_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EDB_LANE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(EDB_COMMON_DIR)/parasitics.tcl

# Floorplan
# The lanes are placed with the pins, and the macro placer then sees them fixed.
export EDB_LANE_CHANNEL = 10
# The north strip carries the trunk and the centre logic's own east-west wires across the die's
# centre, 1,985 nets at x = 440 um in run top-14, where 60 um gave 2,047 usable tracks and the
# global routes overflowed. 75 um gives 2,644, so that column is at 75%.
export EDB_NORTH_STRIP = 75
export EDB_SOUTH_STRIP = 6
export EDB_SIDE_STRIP = 5
export EDB_NORTH_PIN_PITCH = 0.144
export EDB_WEST_PIN_PITCH = 0.288
export EDB_RAM_HALO = 1.08
export PRE_FLOORPLAN_TCL = $(EDB_TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(EDB_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(EDB_COMMON_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(EDB_COMMON_DIR)/check_macros.tcl
export MACRO_PLACE_HALO = $(EDB_RAM_HALO) $(EDB_RAM_HALO)
export MACRO_ROWS_HALO_X = $(EDB_RAM_HALO)
export MACRO_ROWS_HALO_Y = $(EDB_RAM_HALO)
export PDN_TCL = $(EDB_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(EDB_COMMON_DIR)/check_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export EDB_SCAN_CHAINS = 4
export EDB_SCAN_FIRST = 32
export EDB_SCAN_LAST_CLOCK = ring_clk
export EDB_SYNC_FIRST_STAGE = *sync.stage1*
export EDB_READ_ENABLE_FLOPS = u_arbiter.rd_en*
export EDB_CREDIT_FLOPS = u_arbiter.g_lane*.u_credit.mac_return*
# Decision and cell_ready state, held under the cell bus controls during global placement
export EDB_CENTRE_FLOPS = u_occupancy.ready_* u_occupancy.port_taken* u_occupancy.words_taken* \
  u_occupancy.g_lane*.u_count.stage_* u_occupancy.g_lane*.u_count.readable$$* u_arbiter.slot_mask* \
  u_arbiter.g_lane*.u_credit.available* u_arbiter.g_port*.u_bucket.level*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EDB_COMMON_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(EDB_TOP_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(EDB_COMMON_DIR)/check_place.tcl
export PRE_RESIZE_TCL = $(EDB_TOP_DIR)/release.tcl
export POST_DETAIL_PLACE_TCL = $(EDB_COMMON_DIR)/check_detail.tcl
# The lanes leave only M7 for routing over half of the core, so the routability mode
# reads their whole area as overflow and inflates the top's cells without end.
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 10

# Placement of the north strip, and later stages
include $(EDB_TOP_DIR)/place.mk
include $(EDB_TOP_DIR)/cts.mk
include $(EDB_TOP_DIR)/route.mk
