# Kennebec-EDB build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Lane sources, packages first
LANE_RTL ?= rtl/edb_pkg.sv rtl/edb_secded_pkg.sv \
  rtl/edb_lane.sv rtl/edb_lane_column.sv rtl/edb_lane_encode.sv rtl/edb_lane_fifo.sv \
  rtl/edb_lane_input.sv rtl/edb_lane_output.sv rtl/edb_lane_position_decode.sv \
  rtl/edb_lane_staging.sv rtl/edb_secded_decode.sv rtl/edb_secded_encode.sv \
  rtl/lib/edb_ram_128x64.sv rtl/lib/edb_clock_gate.sv

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_BUILD = build/edb_lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/edb_lane/base
# The flow's stages run one at a time, also under make -j, since they share result files
LANE_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/edb_lane/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_BUILD) \
  LANE_RTL="$(abspath $(LANE_RTL))" \
  DONT_USE_CELLS="$(DONT_USE)"

LANE_SDC = constraints/edb_lane.func.sdc constraints/edb_common.sdc
LANE_CONFIG = flow/edb_lane/config.mk flow/common/parasitics.tcl

# Inputs of each lane stage, by content
LANE_synth_INPUTS = $(LANE_RTL) $(LANE_CONFIG)
LANE_floorplan_INPUTS = $(LANE_RESULTS)/1_2_yosys.v $(LANE_CONFIG) $(LANE_SDC) flow/edb_lane/floorplan.mk \
  flow/edb_lane/floorplan.tcl flow/edb_lane/pins.tcl flow/edb_lane/macros.tcl flow/edb_lane/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl flow/common/checks.tcl
LANE_gpl_INPUTS = $(LANE_BUILD)/stamps/floorplan.in flow/edb_lane/place.mk \
  flow/common/scan_stitch.tcl flow/common/check_place.tcl flow/common/checks.tcl
LANE_place_INPUTS = $(LANE_BUILD)/stamps/gpl.in flow/common/check_detail.tcl
LANE_cts_INPUTS = $(LANE_BUILD)/stamps/place.in flow/edb_lane/cts.mk flow/edb_lane/clock.tcl flow/common/post_cts.tcl

.PHONY: FORCE lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-check lane-check-bad lane-ci lane-clean \
  lane-abstract lane-early lane-picture

$(LANE_BUILD)/stamps/%.in: FORCE
	@scripts/stamp $@ $(LANE_$*_INPUTS)

# Lane synthesis
$(LANE_BUILD)/synth.done: $(LANE_BUILD)/stamps/synth.in
	$(LANE_FLOW) do-yosys-canonicalize do-yosys
	touch $@
lane-synth: $(LANE_BUILD)/synth.done

# Lane floorplan, macros, taps and supply grid
# The constraints are copied beside the netlist here, so that an SDC edit does not rerun synthesis.
$(LANE_BUILD)/stamps/floorplan.in: | $(LANE_BUILD)/synth.done
$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/stamps/floorplan.in
	cp constraints/edb_lane.func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan
	touch $@
lane-floorplan: $(LANE_BUILD)/floorplan.done

# Lane global placement, with the scan chains stitched after the first pass
$(LANE_BUILD)/stamps/gpl.in: | $(LANE_BUILD)/floorplan.done
$(LANE_BUILD)/gpl.done: $(LANE_BUILD)/stamps/gpl.in
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
lane-gpl: $(LANE_BUILD)/gpl.done

# Lane repair and detailed placement
$(LANE_BUILD)/stamps/place.in: | $(LANE_BUILD)/gpl.done
$(LANE_BUILD)/place.done: $(LANE_BUILD)/stamps/place.in
	$(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@
lane-place: $(LANE_BUILD)/place.done

# Lane clock tree
$(LANE_BUILD)/stamps/cts.in: | $(LANE_BUILD)/place.done
$(LANE_BUILD)/cts.done: $(LANE_BUILD)/stamps/cts.in
	$(LANE_FLOW) do-cts
	touch $@
lane-cts: $(LANE_BUILD)/cts.done

# Lane global routing
LANE_grt_INPUTS = $(LANE_BUILD)/stamps/cts.in
$(LANE_BUILD)/stamps/grt.in: | $(LANE_BUILD)/cts.done
$(LANE_BUILD)/grt.done: $(LANE_BUILD)/stamps/grt.in
	$(LANE_FLOW) do-5_1_grt
	touch $@
lane-grt: $(LANE_BUILD)/grt.done

# Lane detailed routing, fill and the final database and GDS
LANE_route_INPUTS = $(LANE_BUILD)/stamps/grt.in
$(LANE_BUILD)/stamps/route.in: | $(LANE_BUILD)/grt.done
$(LANE_BUILD)/route.done: $(LANE_BUILD)/stamps/route.in
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@
lane-route: $(LANE_BUILD)/route.done

.PHONY: lane-grt lane-route

# Lane timing ECO on the routed database, written as its own flow variant
# Repair at the clock tree saw wires from placement, and global routing and extraction read
# the same paths about 25 ps worse, so the last setup misses are repaired on the routed lane.
LANE_ECO_RESULTS = $(LANE_BUILD)/results/asap7/edb_lane/eco
LANE_ECO_FLOW = $(LANE_FLOW) FLOW_VARIANT=eco EDB_ECO_SETUP_MARGIN=10 EDB_ECO_HOLD_MARGIN=8 EDB_ECO_THREADS=6
LANE_eco_INPUTS = $(LANE_BUILD)/stamps/route.in flow/common/eco.tcl
$(LANE_BUILD)/stamps/eco.in: | $(LANE_BUILD)/route.done
$(LANE_BUILD)/eco.done: $(LANE_BUILD)/stamps/eco.in
	rm -rf $(LANE_ECO_RESULTS)
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_final.spef $(LANE_ECO_RESULTS)/
	$(LANE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ECO_FLOW) do-6_report do-gds
	touch $@
lane-eco: $(LANE_BUILD)/eco.done

.PHONY: lane-eco

# Lane abstract for the top, a timing view per corner in a session of its own
# The routed lane gives the top its views, with the lane's GDS beside them for the top's merge.
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_ABSTRACT ?= $(LANE_BUILD)/abstract
LANE_ABSTRACT_RUN = $(LANE_FLOW) $(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),FLOW_VARIANT=eco) \
  run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  EDB_ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) EDB_ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT)) \
  EDB_TYPICAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
lane-abstract: $(LANE_BUILD)/$(if $(filter 3_%,$(LANE_ABSTRACT_SOURCE)),place,$(if $(filter 4_%,$(LANE_ABSTRACT_SOURCE)),cts,eco)).done
	rm -f $(LANE_ABSTRACT)/edb_lane.lef $(LANE_ABSTRACT)/edb_lane_*.lib $(LANE_ABSTRACT)/edb_lane.gds
	mkdir -p $(LANE_ABSTRACT)
	$(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ABSTRACT)/edb_lane.gds)
	$(LANE_ABSTRACT_RUN) EDB_ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(LANE_ABSTRACT_RUN) EDB_ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(LANE_ABSTRACT_RUN) EDB_ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical
	@ls $(LANE_ABSTRACT)/edb_lane.lef $(LANE_ABSTRACT)/edb_lane_slow.lib $(LANE_ABSTRACT)/edb_lane_fast.lib \
	  $(LANE_ABSTRACT)/edb_lane_typical.lib

# Lane picture of the placed database
lane-picture: $(LANE_BUILD)/place.done
	EDB_PICTURE_ODB=$(LANE_RESULTS)/3_place.odb EDB_PICTURE_BOXES=$(LANE_BUILD)/lane_placed.boxes \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	$${PYTHON_EXE:-python3} flow/common/picture.py $(LANE_BUILD)/lane_placed.boxes $(LANE_BUILD)/lane_placed.png 1010 880

# Lane sign-off before routing, on the placed database
lane-early: $(LANE_BUILD)/place.done
	signoff run signoff/edb_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff-early-lane

# Lane floorplan and scan check on the placed database
lane-check: $(LANE_BUILD)/place.done
	scripts/check_floorplan $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/1_synth.odb flow/edb_lane/config.mk

# The same check must fail on a RAM turned away from its channel and a broken chain
lane-check-bad: $(LANE_BUILD)/place.done
	CHECK_GOOD=$(LANE_RESULTS)/3_place.odb CHECK_BAD=$(LANE_BUILD)/check_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan_bad.tcl
	@if scripts/check_floorplan $(LANE_BUILD)/check_bad.odb $(LANE_RESULTS)/1_synth.odb flow/edb_lane/config.mk; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed on the bad floorplan, as it must"; \
	fi

# The flow's stop checks must stop on each of four bad inputs
.PHONY: lane-flow-checks-bad
lane-flow-checks-bad: $(LANE_BUILD)/place.done
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/flow/checks_bad.tcl RUN_LOG_NAME_STEM=checks_bad

lane-ci: lane-check lane-check-bad lane-flow-checks-bad

lane-clean:
	rm -rf $(LANE_BUILD)

include flow/edb_top/top.mk

# Sign-off scripts of the project's own, one file each
include $(sort $(wildcard mk/*.mk))

# Reference model: unit tests and the directed cases' expected output
.PHONY: model model-cases check-lock bench-top bench-lane mutants-top mutants-lane top-early ci

model:
	python3 model/make_cases.py --check
	python3 -m unittest discover -s model/tests

# Rewrite the expected output of the directed cases after a specification change
model-cases:
	python3 model/make_cases.py

check-lock:
	signoff lock

# Bench and coverage on the RTL, each level in its own output folder, with the top's bench goals
bench-top:
	signoff run signoff/edb_top.toml --only lock,design,bench,coverage,goals --out build/signoff-bench-top

bench-lane:
	signoff run signoff/edb_lane.toml --only lock,design,bench,coverage --out build/signoff-bench-lane

mutants-top:
	signoff run signoff/edb_top.toml --only lock,mutants --out build/signoff-mutants-top

mutants-lane:
	signoff run signoff/edb_lane.toml --only lock,mutants --out build/signoff-mutants-lane

# Top sign-off before placement, on its synthesized netlist
top-early: $(TOP_BUILD)/synth.done
	signoff run signoff/edb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-early-top

# Continuous integration: about 20 minutes on 15 cores
# The flow through placement is the longest chain, so it goes first and every target has a job slot at once.
CI_JOBS ?= 6
ci: check-lock model
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-flow bench-top bench-lane mutants-top mutants-lane bench-top-bad

.PHONY: ci-flow
# The top's early check needs only the lane's pins and a timing view, so CI takes the
# placed lane's views, as the top's early stages do, and skips the lane's clock tree.
ci-flow: lane-ci lane-early
	$(MAKE) top-place-abstract
	$(MAKE) top-early

# Sign-off of both levels from the sources, then the project's own checks
# Each sign-off run writes build/signoff/NAME, where the top's levels check finds the lane's run.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_LANE = build/signoff/edb_lane
SIGNOFF_TOP = build/signoff/edb_top
SIGNOFF_CHECKS = scan-sim scan-sim-bad fourstate fourstate-bad flat-timing flat-timing-bad targets targets-bad
SIGNOFF_CHECK_VARS = FLAT_LANE_RUN=$(SIGNOFF_LANE) FLAT_TOP_RUN=$(SIGNOFF_TOP) \
  TARGET_LANE_IR=$(SIGNOFF_LANE)/ir TARGET_TOP_IR=$(SIGNOFF_TOP)/ir

.PHONY: signoff signoff-checks handoff
# The lane's routing, ECO and views run beside the top's early stages, which need only the
# placed lane's views, and the lane's sign-off (6 jobs) runs beside the top's clock tree and
# global routing (8 threads). Each stage's finish time goes to build/signoff_times.log.
SIGNOFF_TIME = echo "$$(date -u +%FT%TZ) $(1)" >> build/signoff_times.log
signoff:
	@mkdir -p build; $(call SIGNOFF_TIME,start)
	$(MAKE) lane-place
	@$(call SIGNOFF_TIME,lane-place)
	$(MAKE) top-place-abstract
	$(MAKE) -j2 lane-abstract signoff-top-place
	@$(call SIGNOFF_TIME,lane-abstract and top-place)
	@failed=""; \
	( signoff run signoff/edb_lane.toml -j 6 > build/signoff_lane.log 2>&1; echo $$? > build/signoff_lane.rc; \
	  $(call SIGNOFF_TIME,edb_lane sign-off) ) & \
	$(MAKE) top-final || failed="$$failed top-final"; \
	$(call SIGNOFF_TIME,top-final); \
	wait; cat build/signoff_lane.log; \
	[ "$$(cat build/signoff_lane.rc)" = 0 ] || failed="$$failed edb_lane"; \
	signoff run signoff/edb_top.toml -j 14 || failed="$$failed edb_top"; \
	$(call SIGNOFF_TIME,edb_top sign-off); \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	$(call SIGNOFF_TIME,own checks); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every check ran; see each verdict above"

.PHONY: signoff-top-place
signoff-top-place:
	$(MAKE) top-place

# The project's own checks alone, on the last sign-off runs
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC
HANDOFF = build/handoff
TOP_VIEWS_RUN = $(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  EDB_ABSTRACT_SOURCE=6_final EDB_ABSTRACT_DIR=$(abspath $(HANDOFF)/edb_top) \
  EDB_TYPICAL_LIBS=$(abspath $(LANE_ABSTRACT))/edb_lane_typical.lib
handoff: $(LANE_BUILD)/eco.done $(TOP_FINAL_DONE)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/edb_lane $(HANDOFF)/edb_top
	$(MAKE) lane-abstract LANE_ABSTRACT=$(HANDOFF)/edb_lane
	$(TOP_VIEWS_RUN) EDB_ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEWS_RUN) EDB_ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_VIEWS_RUN) EDB_ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF)/edb_top/edb_top.gds
	cp $(LANE_ECO_RESULTS)/6_final.v $(HANDOFF)/edb_lane/edb_lane.v
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF)/edb_top/edb_top.v
	for level in edb_lane edb_top; do \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/edb_common.sdc \
	    $(HANDOFF)/$$level/ || exit 1; \
	  for corner in SS TT FF; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; \
	  done; \
	done
	@ls -l $(HANDOFF)/edb_lane $(HANDOFF)/edb_top
