# Top timing ECO, fifth pass: the credit registers' clock balanced at SS

# Left out of the build (flow/edb_top/top.mk): this pass was written for top-22, the layout of
# the RTL before commit 5ce5efc, and runs at commit 9bd11a5.

# The same small ECO on the fourth pass's routed database, whose extraction includes the credit
# registers' new feeds (flow/edb_top/touch3.mk). Those came out later at SS than the fourth pass
# predicted, so hold at SS missed on the credit registers of lanes 0, 1, 2, 5 and 7 while their
# setup at SS had 46 to 73 ps. This pass takes delay buffers out of each register's own chain
# where that balances setup against hold at SS (flow/edb_top/credit_feed.tcl), and then repairs
# hold at the data pins as the other passes do. The core clock's inputs are checked for hold 22
# ps earlier in its session: on top-22-touch3, sign-off read the credit registers' hold at SS in
# shift mode 7.6 ps under the session's figure with 14 ps, on every lane. Its setup repair adds
# no buffers (RSZ-0074 on top-22-touch2).
TOP_TOUCH4_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/touch4
TOP_TOUCH4_FLOW = $(TOP_FLOW) FLOW_VARIANT=touch4 $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 EDB_ECO_CREDIT_BALANCE=1 EDB_ECO_INPUT_HOLD_EXTRA=22 \
  EDB_ECO_SKIP_BUFFERING=1 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_touch4_INPUTS = $(TOP_BUILD)/stamps/touch3.in $(TOP_ECO_SCRIPTS) flow/edb_top/credit_feed.tcl \
  flow/edb_top/touch4.mk
$(TOP_BUILD)/stamps/touch4.in: | $(TOP_BUILD)/touch3.done
$(TOP_BUILD)/touch4.done: $(TOP_BUILD)/stamps/touch4.in
	rm -rf $(TOP_TOUCH4_RESULTS)
	mkdir -p $(TOP_TOUCH4_RESULTS)
	cp $(TOP_TOUCH3_RESULTS)/6_final.odb $(TOP_TOUCH3_RESULTS)/6_final.sdc $(TOP_TOUCH3_RESULTS)/6_final.spef \
	  $(TOP_TOUCH4_RESULTS)/
	$(TOP_TOUCH4_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_TOUCH4_RESULTS)/6_1_fill.sdc $(TOP_TOUCH4_RESULTS)/6_final.sdc
	$(TOP_TOUCH4_FLOW) do-6_report do-gds
	touch $@
top-touch4: $(TOP_BUILD)/touch4.done

.PHONY: top-touch4
