# Top timing ECO: settings and rules

# The ECO runs on the routed database and is written as its own flow variant, as the lane's.
# This file is the ECO's own input, so that a change elsewhere in the top's make files does not
# run it again.
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/eco
# Clock uncertainty at the lanes' clock pins, the common constraints' 25 ps (setup) and 8 ps (hold)
# and 20 ps more for what the lane's timing views leave out (flow/edb_top/eco.tcl).
# Port register skew: a leaf clock driver whose port registers lie over 30 ps from the mean at
# either corner gets up to three delay buffers, each kept only if it gains 2 ps or more.
# Hold cells go at the failing endpoints' own pins, up to two an endpoint, while setup stays at
# the setup margin (flow/edb_top/hold_endpoint.tcl).
# Master swaps then bring failing endpoints to 3 ps (flow/edb_top/trim.tcl).
TOP_ECO_SETTINGS = EDB_ECO_SETUP_MARGIN=10 EDB_ECO_HOLD_MARGIN=10 \
  EDB_ECO_THREADS=$(TOP_ROUTE_THREADS) EDB_ECO_SLEW_MARGIN=12 \
  EDB_PORT_SKEW_THRESHOLD=30 EDB_PORT_SKEW_MOST=3 EDB_PORT_SKEW_GAIN=2 \
  EDB_LANE_PIN_SETUP_UNCERTAINTY=45 EDB_LANE_PIN_HOLD_UNCERTAINTY=28 EDB_ECO_TRIM_TARGET=3
TOP_ECO_SCRIPTS = flow/edb_top/eco.tcl flow/edb_top/layers.tcl flow/edb_top/hold_endpoint.tcl \
  flow/edb_top/port_skew.tcl flow/edb_top/clock_balance.tcl flow/edb_top/trim.tcl flow/edb_top/eco.mk

# The ECO on top-22's routed database routes every signal net again from its global route
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=all
TOP_eco_INPUTS = $(TOP_BUILD)/stamps/route.in $(TOP_ECO_SCRIPTS)
$(TOP_BUILD)/stamps/eco.in: | $(TOP_BUILD)/route.done
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/stamps/eco.in
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report do-gds
	touch $@
top-eco: $(TOP_BUILD)/eco.done

# A second, small ECO on the first one's routed database, with its extraction: the same steps,
# and only the changed cells' nets and their neighbours' routed again, so that the other wires
# stay as the extraction saw them. It times the typical corner as well: sign-off reads hold at
# TT too, where the MAC credit's inputs are worst (top-22-eco2: -10.6 ps at TT in shift mode
# into lane 0's credit register), and the other stages load the slow and fast corners only.
TOP_TOUCH_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/touch
TOP_TOUCH_FLOW = $(TOP_FLOW) FLOW_VARIANT=touch $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_touch_INPUTS = $(TOP_BUILD)/stamps/eco.in $(TOP_ECO_SCRIPTS)
$(TOP_BUILD)/stamps/touch.in: | $(TOP_BUILD)/eco.done
$(TOP_BUILD)/touch.done: $(TOP_BUILD)/stamps/touch.in
	rm -rf $(TOP_TOUCH_RESULTS)
	mkdir -p $(TOP_TOUCH_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.spef \
	  $(TOP_TOUCH_RESULTS)/
	$(TOP_TOUCH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_TOUCH_RESULTS)/6_1_fill.sdc $(TOP_TOUCH_RESULTS)/6_final.sdc
	$(TOP_TOUCH_FLOW) do-6_report do-gds
	touch $@
top-touch: $(TOP_BUILD)/touch.done

.PHONY: top-eco top-touch
