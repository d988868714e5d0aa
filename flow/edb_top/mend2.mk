# Top timing ECO, fourth pass: named edits on the third pass's routed database

# The edits (flow/edb_top/mend2_edits.tcl) were planned on top-25-mend's whole sign-off, as the
# third pass's were on top-25-touch's. The swaps, to the other threshold voltage, keep their wires
# (EDB_ECO_SWAP_IN_PLACE), so that no net whose delay is planned on its extraction is routed
# again; the third pass routed the trunk repeaters' nets again with their neighbours', and two of
# an unswapped bit's trunk nets came back nearly twice as long. The new cells' nets and their
# neighbours' are routed again, with the signal nets around u_landing.bus_data[511] and the same
# checks as the third pass (flow/edb_top/mend.mk).
TOP_MEND2_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/mend2
TOP_MEND2_FLOW = $(TOP_FLOW) FLOW_VARIANT=mend2 $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 EDB_ECO_NEIGHBOUR_PINS=20 EDB_ECO_DRT_RETRIES=0 EDB_ECO_SWAP_IN_PLACE=1 \
  CORNERS="slow typical fast" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_mend2_INPUTS = $(TOP_BUILD)/stamps/mend.in flow/edb_top/eco_mend2.tcl flow/edb_top/mend2_edits.tcl \
  flow/edb_top/mend2.mk
$(TOP_BUILD)/stamps/mend2.in: | $(TOP_BUILD)/mend.done
$(TOP_BUILD)/mend2.done: $(TOP_BUILD)/stamps/mend2.in
	rm -rf $(TOP_MEND2_RESULTS)
	mkdir -p $(TOP_MEND2_RESULTS)
	cp $(TOP_MEND_RESULTS)/6_final.odb $(TOP_MEND_RESULTS)/6_final.sdc $(TOP_MEND_RESULTS)/6_final.spef \
	  $(TOP_MEND2_RESULTS)/
	$(TOP_MEND2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco_mend2.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_MEND2_RESULTS)/6_1_fill.sdc $(TOP_MEND2_RESULTS)/6_final.sdc
	$(TOP_MEND2_FLOW) do-6_report do-gds
	touch $@
top-mend2: $(TOP_BUILD)/mend2.done

.PHONY: top-mend2
