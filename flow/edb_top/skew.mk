# Top timing ECO, third pass: useful skew at the remaining setup misses

# Left out of the build (flow/edb_top/top.mk): on top-25-touch this pass came back from routing
# with setup -75.6 ps against -19.6 ps before it (runs/top_route25.rst), so the final database is
# top-25-touch's; the pass runs at commit 55fa932.

# The same small ECO on the second pass's routed database and extraction (make top-touch,
# flow/edb_top/eco.mk), with one more step last in its session: registers whose data pins
# still miss the setup margin get delay buffers ahead of their clock pins, where the paths that
# they launch and the hold at their data pins leave room (flow/edb_top/useful_skew.tcl). On
# top-25-touch's session the setup repair, which sizes cells only on these routed nets
# (RSZ-0075), stopped at -21.2 ps on lane 0's credit counter, fed over 470 um from lane 0's
# credit register, whose clock comes at about the same time as the counter's. A port register
# stays within 38 ps of the port registers' mean at either corner, 6.45 ps inside the limit,
# for the prediction's error. Register clock pins over 55 ps of slew at the slow corner get a
# buffer of their own where their paths leave room (the limit is 60 ps at the typical corner;
# top-25-eco's worst pin read 79.8 ps at SS and 75.4 ps at TT).
TOP_SKEW_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/skew
TOP_SKEW_FLOW = $(TOP_FLOW) FLOW_VARIANT=skew $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib' \
  EDB_SKEW_TARGET=10 EDB_SKEW_MOST=4 EDB_SKEW_GUARD=38 EDB_SKEW_SINK_SLEW=55
TOP_skew_INPUTS = $(TOP_BUILD)/stamps/touch.in $(TOP_ECO_SCRIPTS) flow/edb_top/eco_skew.tcl \
  flow/edb_top/useful_skew.tcl flow/edb_top/skew.mk
$(TOP_BUILD)/stamps/skew.in: | $(TOP_BUILD)/touch.done
$(TOP_BUILD)/skew.done: $(TOP_BUILD)/stamps/skew.in
	rm -rf $(TOP_SKEW_RESULTS)
	mkdir -p $(TOP_SKEW_RESULTS)
	cp $(TOP_TOUCH_RESULTS)/6_final.odb $(TOP_TOUCH_RESULTS)/6_final.sdc $(TOP_TOUCH_RESULTS)/6_final.spef \
	  $(TOP_SKEW_RESULTS)/
	$(TOP_SKEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco_skew.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_SKEW_RESULTS)/6_1_fill.sdc $(TOP_SKEW_RESULTS)/6_final.sdc
	$(TOP_SKEW_FLOW) do-6_report do-gds
	touch $@
top-skew: $(TOP_BUILD)/skew.done

.PHONY: top-skew
