# Top routing and final settings

# The lanes' layout is merged into the top's GDS
export ADDITIONAL_GDS = $(EDB_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(EDB_TOP_DIR)/final_report.tcl
