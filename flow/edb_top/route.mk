# Top routing and final settings

# The lanes' layout is merged into the top's GDS
export ADDITIONAL_GDS = $(EDB_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(EDB_TOP_DIR)/final_report.tcl

# Global routing
# The only overflow left after 30 rounds (15 of 9.7 million tracks, top-7) lay in the gcells
# that straddle a lane's north edge beside its corner pins, which the lane's obstruction leaves
# with no capacity although the pins stand 0.27 um outside it. The top's own stage allows that
# overflow, leaves those pins to detailed routing and runs 10 rounds.
export EDB_GRT_ITERATIONS = 10
