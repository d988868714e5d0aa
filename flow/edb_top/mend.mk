# Top timing ECO, third pass: named edits on the second pass's routed database

# The edits (flow/edb_top/mend_edits.tcl) were planned endpoint by endpoint on top-25-touch's
# whole sign-off: delay cells at the failing hold endpoints' own pins, a clock buffer at each
# register clock pin over the slew limit and at lane 0's credit counter, a delay ahead of lane 1's
# clock pin for the port registers' spread over both levels, and swaps to the other threshold
# voltage where a setup or slew miss needs a faster cell and its hold has room. No repair runs
# in the session. The changed cells' nets and their neighbours' are routed again, as in the
# second pass, swapped cells' too, except that a neighbour's net of more than 20 pins keeps its
# wires: in both first tries detailed routing stopped with DRT-1231 on the scan enable pin of
# u_landing.bus_data[511], on a 43-pin scan enable net that no edit touched and that was routed
# again as a neighbour's (with swaps kept in place and with swaps routed again alike), and the
# retry that clears that net and routes again ended with 3,897 violations. A stop now fails the
# stage at once, as does a detailed routing that ends with any violation.
TOP_MEND_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/mend
TOP_MEND_FLOW = $(TOP_FLOW) FLOW_VARIANT=mend $(TOP_ECO_SETTINGS) EDB_ECO_REROUTE=changed \
  EDB_ECO_NEIGHBOUR_REACH=0.3 EDB_ECO_NEIGHBOUR_PINS=20 EDB_ECO_DRT_RETRIES=0 CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_ABSTRACT)/edb_lane_typical.lib'
TOP_mend_INPUTS = $(TOP_BUILD)/stamps/touch.in flow/edb_top/eco.tcl flow/edb_top/layers.tcl \
  flow/edb_top/eco_mend.tcl flow/edb_top/mend.tcl flow/edb_top/mend_edits.tcl flow/edb_top/mend.mk
$(TOP_BUILD)/stamps/mend.in: | $(TOP_BUILD)/touch.done
$(TOP_BUILD)/mend.done: $(TOP_BUILD)/stamps/mend.in
	rm -rf $(TOP_MEND_RESULTS)
	mkdir -p $(TOP_MEND_RESULTS)
	cp $(TOP_TOUCH_RESULTS)/6_final.odb $(TOP_TOUCH_RESULTS)/6_final.sdc $(TOP_TOUCH_RESULTS)/6_final.spef \
	  $(TOP_MEND_RESULTS)/
	$(TOP_MEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/eco_mend.tcl RUN_LOG_NAME_STEM=eco
	cp $(TOP_MEND_RESULTS)/6_1_fill.sdc $(TOP_MEND_RESULTS)/6_final.sdc
	$(TOP_MEND_FLOW) do-6_report do-gds
	touch $@
top-mend: $(TOP_BUILD)/mend.done

.PHONY: top-mend
