# Lane partition flow settings

EDB_ROOT ?= $(CURDIR)
EDB_LANE_DIR = $(EDB_ROOT)/flow/edb_lane
export EDB_COMMON_DIR = $(EDB_ROOT)/flow/common

# Design
export DESIGN_NAME = edb_lane
export DESIGN_NICKNAME = edb_lane
export PLATFORM = asap7
export VERILOG_FILES = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export NUM_CORES = 8

# Constraints
export SDC_FILE = $(EDB_ROOT)/constraints/edb_lane.func.sdc
export EDB_SDC = $(SDC_FILE)
export EDB_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

# Libraries and corners
# The RAM has a typical view only, so it stands in both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(EDB_COMMON_DIR)/parasitics.tcl

# Synthesis
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Later stages, one file each so that an edit reruns only its own stage onwards
include $(EDB_LANE_DIR)/floorplan.mk
include $(EDB_LANE_DIR)/place.mk
include $(EDB_LANE_DIR)/cts.mk
