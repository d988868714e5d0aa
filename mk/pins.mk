# Pin order tables

# Final databases of both levels
PIN_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
PIN_LANE_ODB ?= $(LANE_ECO_RESULTS)/6_final.odb

# Name the run that made each database, since the tables carry it in their header.
# Change these together with the databases.
PIN_TOP_RUN ?= top-25-mend2
PIN_LANE_RUN ?= lane-11

PIN_DIR ?= doc/pins
PIN_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: pin-order
pin-order:
	PIN_ODB=$(PIN_LANE_ODB) PIN_RUN=$(PIN_LANE_RUN) PIN_DIR=$(PIN_DIR) $(PIN_OPENROAD) scripts/pin_order.tcl
	PIN_ODB=$(PIN_TOP_ODB) PIN_RUN=$(PIN_TOP_RUN) PIN_DIR=$(PIN_DIR) $(PIN_OPENROAD) scripts/pin_order.tcl
