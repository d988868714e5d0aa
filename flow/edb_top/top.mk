# Top level build

# Top sources, packages first; the lanes come in as black boxes from their abstract
TOP_RTL ?= rtl/edb_pkg.sv rtl/edb_secded_pkg.sv rtl/lib/edb_sync.sv rtl/lib/edb_reset_sync.sv \
  rtl/lib/edb_clock_gate.sv $(sort $(wildcard rtl/edb_top_*.sv)) rtl/edb_top.sv
LANE_ABSTRACT ?= build/edb_lane/abstract
LANE_ABSTRACT_FILES = $(LANE_ABSTRACT)/edb_lane.lef $(LANE_ABSTRACT)/edb_lane_slow.lib $(LANE_ABSTRACT)/edb_lane_fast.lib

# The top's synthesis, floorplan and placement need only the lane's outline, pins and a timing
# view with ideal clocks, so they read the views of the placed lane and can run while the lane
# is routed. The clock tree and every stage after it read the routed lane's views, whose clock
# latency the tree balances against. The lane's pins and outline are set by its floorplan and
# are the same in both views; the routed lane's obstruction reaches 0.26 um nearer its west
# and east edges, and the top's global routing keeps the whole outline clear
# (flow/edb_top/global_route.tcl).
TOP_PLACE_ABSTRACT ?= build/edb_lane/abstract-place
TOP_PLACE_ABSTRACT_FILES = $(TOP_PLACE_ABSTRACT)/edb_lane.lef $(TOP_PLACE_ABSTRACT)/edb_lane_slow.lib \
  $(TOP_PLACE_ABSTRACT)/edb_lane_fast.lib

TOP_BUILD = build/edb_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/base
# The top's final database, which sign-off, make signoff, the hand-off, the pin orders, the scan
# simulation and the targets read: the fourth ECO pass's (make top-mend2, flow/edb_top/mend2.mk),
# after make top-eco, make top-touch (flow/edb_top/eco.mk) and make top-mend on the routed database
TOP_FINAL_VARIANT = mend2
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/edb_top/$(TOP_FINAL_VARIANT)
TOP_FINAL_DONE = $(TOP_BUILD)/mend2.done

TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/edb_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  TOP_RTL="$(abspath $(TOP_RTL))" \
  LANE_ABSTRACT="$(abspath $(LANE_ABSTRACT))" \
  DONT_USE_CELLS="$(DONT_USE)"

# The early stages' flow, with the placed lane's views
TOP_PLACE_FLOW = $(TOP_FLOW) LANE_ABSTRACT="$(abspath $(TOP_PLACE_ABSTRACT))"

TOP_SDC = constraints/edb_top.func.sdc constraints/edb_common.sdc
TOP_CONFIG_COMMON = flow/edb_top/config.mk flow/common/parasitics.tcl $(TOP_SDC)
TOP_PLACE_CONFIG = $(TOP_CONFIG_COMMON) $(TOP_PLACE_ABSTRACT_FILES)
TOP_CONFIG = $(TOP_CONFIG_COMMON) $(LANE_ABSTRACT_FILES)

# Inputs of each top stage, by content
TOP_synth_INPUTS = $(TOP_RTL) $(TOP_PLACE_CONFIG)
TOP_floorplan_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_PLACE_CONFIG) \
  flow/edb_top/floorplan.tcl flow/edb_top/pins.tcl flow/edb_top/macros.tcl flow/edb_top/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl flow/common/checks.tcl
TOP_gpl_INPUTS = $(TOP_BUILD)/stamps/floorplan.in $(TOP_PLACE_CONFIG) \
  flow/edb_top/place.mk flow/edb_top/strip.tcl flow/edb_top/place.tcl flow/common/scan_stitch.tcl flow/common/check_place.tcl flow/common/checks.tcl
TOP_place_INPUTS = $(TOP_BUILD)/stamps/gpl.in $(TOP_PLACE_CONFIG) flow/edb_top/release.tcl flow/common/check_detail.tcl

.PHONY: top-synth top-floorplan top-gpl top-place top-check top-check-bad top-clean top-place-abstract

# The placed lane's views for the top's early stages
top-place-abstract: $(LANE_BUILD)/place.done
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_SOURCE=3_place LANE_ABSTRACT=$(TOP_PLACE_ABSTRACT)

$(TOP_BUILD)/stamps/%.in: FORCE
	@scripts/stamp $@ $(TOP_$*_INPUTS)

# Top synthesis, lanes as black boxes
$(TOP_BUILD)/synth.done: $(TOP_BUILD)/stamps/synth.in
	$(TOP_PLACE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
top-synth: $(TOP_BUILD)/synth.done

# Top floorplan, lanes, pins, taps and supply grid
$(TOP_BUILD)/stamps/floorplan.in: | $(TOP_BUILD)/synth.done
$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/stamps/floorplan.in
	$(TOP_PLACE_FLOW) do-floorplan
	touch $@
top-floorplan: $(TOP_BUILD)/floorplan.done

# Top global placement, with the scan chains stitched after the first pass
$(TOP_BUILD)/stamps/gpl.in: | $(TOP_BUILD)/floorplan.done
$(TOP_BUILD)/gpl.done: $(TOP_BUILD)/stamps/gpl.in
	$(TOP_PLACE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
top-gpl: $(TOP_BUILD)/gpl.done

# Top repair and detailed placement
$(TOP_BUILD)/stamps/place.in: | $(TOP_BUILD)/gpl.done
$(TOP_BUILD)/place.done: $(TOP_BUILD)/stamps/place.in
	$(TOP_PLACE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@
top-place: $(TOP_BUILD)/place.done

top-clean:
	rm -rf $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/results $(TOP_BUILD)/stamps $(TOP_BUILD)/*.done

# Top floorplan and scan check on the placed database
top-check: $(TOP_BUILD)/place.done
	CHECK_PLACED=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/edb_top/config.mk \
	  openroad -no_init -no_splash -exit flow/edb_top/check.tcl

# The same check must fail on a wide channel and a broken ring domain chain
top-check-bad: $(TOP_BUILD)/place.done
	CHECK_GOOD=$(TOP_RESULTS)/3_place.odb CHECK_BAD=$(TOP_BUILD)/check_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_top_bad.tcl
	@if CHECK_PLACED=$(TOP_BUILD)/check_bad.odb CHECK_CONFIG=flow/edb_top/config.mk \
	  openroad -no_init -no_splash -exit flow/edb_top/check.tcl; then \
	  echo "the top check passed a bad floorplan"; exit 1; \
	else \
	  echo "the top check failed on the bad floorplan, as it must"; \
	fi

# Top pictures of the placed and the routed database
.PHONY: top-picture top-picture-routed
top-picture: $(TOP_BUILD)/place.done
	EDB_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb EDB_PICTURE_BOXES=$(TOP_BUILD)/top_placed.boxes \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	$${PYTHON_EXE:-python3} flow/common/picture.py $(TOP_BUILD)/top_placed.boxes $(TOP_BUILD)/top_placed.png 1800 320
top-picture-routed: $(TOP_FINAL_DONE)
	EDB_PICTURE_ODB=$(TOP_FINAL_RESULTS)/6_final.odb EDB_PICTURE_BOXES=$(TOP_BUILD)/top_routed.boxes \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	$${PYTHON_EXE:-python3} flow/common/picture.py $(TOP_BUILD)/top_routed.boxes $(TOP_BUILD)/top_routed.png 1800 320

# Top clock tree, with hold repair
TOP_cts_INPUTS = $(TOP_BUILD)/stamps/place.in $(TOP_CONFIG) flow/edb_top/cts.mk flow/common/post_cts.tcl \
  flow/edb_top/clock.tcl flow/edb_top/repeat_inputs.tcl flow/edb_top/clock_lanes.tcl flow/edb_top/clock_balance.tcl flow/edb_top/post_cts.tcl
$(TOP_BUILD)/stamps/cts.in: | $(TOP_BUILD)/place.done
$(TOP_BUILD)/cts.done: $(TOP_BUILD)/stamps/cts.in
	$(TOP_FLOW) do-cts
	touch $@
top-cts: $(TOP_BUILD)/cts.done

# Top global routing, then repair on the global routes
TOP_grt_INPUTS = $(TOP_BUILD)/stamps/cts.in flow/edb_top/route.mk flow/edb_top/global_route.tcl flow/edb_top/layers.tcl
$(TOP_BUILD)/stamps/grt.in: | $(TOP_BUILD)/cts.done
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/stamps/grt.in
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_routes
	touch $@
top-grt: $(TOP_BUILD)/grt.done

include flow/edb_top/closure.mk

# Clock balance on the global routes, in a session of its own
TOP_grt_balance_INPUTS = $(TOP_BUILD)/stamps/grt.in flow/edb_top/grt_balance.tcl flow/edb_top/clock_balance.tcl
$(TOP_BUILD)/stamps/grt_balance.in: | $(TOP_BUILD)/grt.done
$(TOP_BUILD)/grt_balance.done: $(TOP_BUILD)/stamps/grt_balance.in
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/edb_top/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_grt_balance
	touch $@
top-grt-balance: $(TOP_BUILD)/grt_balance.done

# Repair on the global routes, from the balanced clock or the routes as they stand
TOP_GRT_SOURCE = $(if $(filter 1,$(TOP_GRT_CLOCK_BALANCE)),grt_balance,grt)
TOP_grt_repair_INPUTS = $(TOP_BUILD)/stamps/$(TOP_GRT_SOURCE).in flow/edb_top/grt_repair.tcl flow/edb_top/closure.mk
$(TOP_BUILD)/stamps/grt_repair.in: | $(TOP_BUILD)/$(TOP_GRT_SOURCE).done
$(TOP_BUILD)/grt_repair.done: $(TOP_BUILD)/stamps/grt_repair.in
	$(TOP_FLOW) SETUP_SLACK_MARGIN=$(TOP_GRT_SETUP_MARGIN) EDB_GRT_REPAIR=$(TOP_GRT_REPAIR) EDB_GRT_HOLD_REPAIR=$(TOP_GRT_HOLD_REPAIR) EDB_GRT_HOLD_BUFFER_PERCENT=$(TOP_GRT_HOLD_BUFFER_PERCENT) \
	  EDB_GRT_SOURCE=$(if $(filter 1,$(TOP_GRT_CLOCK_BALANCE)),5_1_grt_balanced,5_1_grt_routes) \
	  run RUN_SCRIPT=$(CURDIR)/flow/edb_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt
	touch $@
top-grt-repair: $(TOP_BUILD)/grt_repair.done

# Top detailed routing, fill, the final database and the GDS with the lanes merged in. The router
# writes its violations after every pass (5_route_drc.rpt-N), so that where they lie can be read
# while it runs.
TOP_route_INPUTS = $(TOP_BUILD)/stamps/grt_repair.in flow/edb_top/closure.mk flow/edb_top/final_report.tcl \
  $(LANE_ABSTRACT)/edb_lane.gds
$(TOP_BUILD)/stamps/route.in: | $(TOP_BUILD)/grt_repair.done
$(TOP_BUILD)/route.done: $(TOP_BUILD)/stamps/route.in
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) \
	  DETAILED_ROUTE_ARGS="-droute_end_iter $(TOP_DRT_ITERATIONS) -verbose 1 -drc_report_iter_step 1" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@
top-route: $(TOP_BUILD)/route.done

# Top timing ECO on the routed database (its settings and rules are in flow/edb_top/eco.mk)
include flow/edb_top/eco.mk
# The third and fourth ECO passes, named edits on top-25-touch and on the third's routed
# database (flow/edb_top/mend.mk, mend2.mk)
include flow/edb_top/mend.mk
include flow/edb_top/mend2.mk
# The third to sixth ECO passes (flow/edb_top/touch2.mk to touch5.mk) worked on the MAC credit
# registers of top-22, the layout of the RTL before commit 5ce5efc, and run at commit 9bd11a5.
# The current layout does not use them, so they are left out of the build.
# A third pass on top-25-touch, useful skew and clock-pin slew (flow/edb_top/skew.mk), came back
# from routing with setup -75.6 ps against top-25-touch's -19.6 ps; the final database does not
# use it, so it is left out of the build and runs at commit 55fa932.
top-final: $(TOP_FINAL_DONE)
.PHONY: top-final

.PHONY: top-cts top-grt top-grt-balance top-grt-repair top-route

# Bump feed points for sign-off's drop analysis, from the top's supply grid
# Bumps stand on a 40 um grid with 16 um pads, VDD and VSS alternating.
TOP_BUMPS = EDB_BUMP_PITCH=40 EDB_BUMP_PAD=16 EDB_BUMP_POINT_STEP=4
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/floorplan.done
	$(TOP_BUMPS) EDB_BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb EDB_BUMP_TOML=signoff/edb_top.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bumps.tcl
