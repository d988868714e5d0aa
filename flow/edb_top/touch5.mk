# Top timing ECO, sixth pass: the credit registers' clock moved by threshold-voltage swaps

# Left out of the build (flow/edb_top/top.mk): this pass was written for top-22, the layout of
# the RTL before commit 5ce5efc, and runs at commit 9bd11a5.

# Not completed: four tries stopped in detailed routing with DRT-1231 (no access point on the SE
# pin of u_arbiter.g_port[6].u_bucket.level[10], 7 um from the nearest changed cell; runs/top_eco22.rst).
# The sign-off tool's notes on closing give this stop for an ECO's routing on a routed block, on
# nets that the ECO did not touch, and its cure: clear those nets' wires too and route again. The
# pass now does that in its session, up to five times (EDB_ECO_DRT_RETRIES, flow/edb_top/eco.tcl).
# The final database is the fifth pass's (flow/edb_top/top.mk).

# The same small ECO on the fifth pass's routed database and extraction (flow/edb_top/touch4.mk).
# There the credit registers' chains were balanced by whole delay buffers (25 ps at SS each),
# where the port registers' mean at FF allowed, and hold cells went at their data pins; in its
# session lane 1's register still read -6.9 ps of hold and lane 2's -1.6 ps, with no setup left
# for another hold cell and no room at FF for another buffer out. This pass swaps buffers on
# each register's own chain between their L and SL masters, which keep outline and pins, so the
# clock moves in steps of about 7 ps at SS on unchanged wires (flow/edb_top/credit_swap.tcl),
# before the hold repair, and the swapped buffers keep their wires (EDB_ECO_SWAP_IN_PLACE). The
# port skew step adds delay buffers only past 40 ps from the mean, the swaps' own guard: its 30 ps
# put one on lane 5's credit chain in this pass's first run (hold -12.0 ps in the session).
# The inputs are checked for hold 22 ps earlier, as in the fifth pass; the setup repair adds no
# buffers.
TOP_TOUCH5_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/touch5
TOP_TOUCH5_FLOW = $(TOP_FLOW) FLOW_VARIANT=touch5 $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 EDB_ECO_CREDIT_SWAP=1 EDB_ECO_SWAP_IN_PLACE=1 EDB_ECO_NEIGHBOUR_PINS=8 EDB_ECO_NEW_CELL_PAD=1 EDB_ECO_DRT_RETRIES=5 EDB_ECO_INPUT_HOLD_EXTRA=22 \
  EDB_ECO_SKIP_BUFFERING=1 EDB_PORT_SKEW_THRESHOLD=40 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_touch5_INPUTS = $(TOP_BUILD)/stamps/touch4.in $(TOP_ECO_SCRIPTS) flow/edb_top/credit_feed.tcl \
  flow/edb_top/credit_swap.tcl flow/edb_top/touch5.mk
$(TOP_BUILD)/stamps/touch5.in: | $(TOP_BUILD)/touch4.done
$(TOP_BUILD)/touch5.done: $(TOP_BUILD)/stamps/touch5.in
	rm -rf $(TOP_TOUCH5_RESULTS)
	mkdir -p $(TOP_TOUCH5_RESULTS)
	cp $(TOP_TOUCH4_RESULTS)/6_final.odb $(TOP_TOUCH4_RESULTS)/6_final.sdc $(TOP_TOUCH4_RESULTS)/6_final.spef \
	  $(TOP_TOUCH5_RESULTS)/
	$(TOP_TOUCH5_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_TOUCH5_RESULTS)/6_1_fill.sdc $(TOP_TOUCH5_RESULTS)/6_final.sdc
	$(TOP_TOUCH5_FLOW) do-6_report do-gds
	touch $@
top-touch5: $(TOP_BUILD)/touch5.done

.PHONY: top-touch5
