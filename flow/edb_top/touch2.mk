# Top timing ECO, third pass: rules

# Left out of the build (flow/edb_top/top.mk): this pass was written for top-22, the layout of
# the RTL before commit 5ce5efc, and runs at commit 9bd11a5.

# Kept apart from flow/edb_top/eco.mk, whose content is an input of the first two passes, so that
# this pass's rules can change without running those again.
# A third pass of the same small ECO, on the second one's routed database and extraction. Each
# pass routes its own changed nets again, and those nets' new wires move a few short paths that
# its session timed on global routes (top-22-touch: the scan input of
# u_arbiter.g_port[3].u_bucket.level[21] read +32.1 ps of hold before the pass and -20.5 ps after
# it); this pass takes those endpoints, with far fewer changed nets than the pass before.
TOP_TOUCH2_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/touch2
TOP_TOUCH2_FLOW = $(TOP_FLOW) FLOW_VARIANT=touch2 $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_touch2_INPUTS = $(TOP_BUILD)/stamps/touch.in $(TOP_ECO_SCRIPTS) flow/edb_top/touch2.mk
$(TOP_BUILD)/stamps/touch2.in: | $(TOP_BUILD)/touch.done
$(TOP_BUILD)/touch2.done: $(TOP_BUILD)/stamps/touch2.in
	rm -rf $(TOP_TOUCH2_RESULTS)
	mkdir -p $(TOP_TOUCH2_RESULTS)
	cp $(TOP_TOUCH_RESULTS)/6_final.odb $(TOP_TOUCH_RESULTS)/6_final.sdc $(TOP_TOUCH_RESULTS)/6_final.spef \
	  $(TOP_TOUCH2_RESULTS)/
	$(TOP_TOUCH2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_TOUCH2_RESULTS)/6_1_fill.sdc $(TOP_TOUCH2_RESULTS)/6_final.sdc
	$(TOP_TOUCH2_FLOW) do-6_report do-gds
	touch $@
top-touch2: $(TOP_BUILD)/touch2.done

.PHONY: top-touch2
