# Top timing ECO, fourth pass: the credit registers' clock

# Left out of the build (flow/edb_top/top.mk): this pass was written for top-22, the layout of
# the RTL before commit 5ce5efc, and runs at commit 9bd11a5.

# The same small ECO on the third pass's routed database and extraction, with one more step:
# each lane's credit register is clocked over a new chain of repeaters from its leaf of the tree,
# in place of the long wires ahead of the lane's pin buffer (flow/edb_top/credit_feed.tcl).
# On top-22-touch, mac_credit into the credit registers missed hold at FF on lanes 7, 0, 5 and 6
# (-19.7 ps in shift mode) with under 20 ps of setup at SS, which no delay cell can mend, since
# the wire ahead of the pin buffers gives the registers' clock more delay at FF, against the
# reference register, than cells do. The core clock's inputs are checked for hold 14 ps earlier
# in its session, for the gap between the session's reference register and sign-off's
# (flow/edb_top/eco.tcl). Its setup repair adds no buffers, since on this database it stopped
# with RSZ-0074 on a net whose global route reached one of its three pins.
TOP_TOUCH3_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/touch3
TOP_TOUCH3_FLOW = $(TOP_FLOW) FLOW_VARIANT=touch3 $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 EDB_ECO_CREDIT_FEED=1 EDB_ECO_INPUT_HOLD_EXTRA=14 EDB_ECO_SKIP_BUFFERING=1 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_touch3_INPUTS = $(TOP_BUILD)/stamps/touch2.in $(TOP_ECO_SCRIPTS) flow/edb_top/credit_feed.tcl \
  flow/edb_top/touch3.mk
$(TOP_BUILD)/stamps/touch3.in: | $(TOP_BUILD)/touch2.done
$(TOP_BUILD)/touch3.done: $(TOP_BUILD)/stamps/touch3.in
	rm -rf $(TOP_TOUCH3_RESULTS)
	mkdir -p $(TOP_TOUCH3_RESULTS)
	cp $(TOP_TOUCH2_RESULTS)/6_final.odb $(TOP_TOUCH2_RESULTS)/6_final.sdc $(TOP_TOUCH2_RESULTS)/6_final.spef \
	  $(TOP_TOUCH3_RESULTS)/
	$(TOP_TOUCH3_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_TOUCH3_RESULTS)/6_1_fill.sdc $(TOP_TOUCH3_RESULTS)/6_final.sdc
	$(TOP_TOUCH3_FLOW) do-6_report do-gds
	touch $@
top-touch3: $(TOP_BUILD)/touch3.done

.PHONY: top-touch3
