# Targets of the specification that sign-off does not measure

TARGETS_BUILD = build/targets
TARGETS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
TARGET_CHECKS = utilization channels slvt clock latency ir

# Limits from the specification
TARGET_UTILIZATION = 46
TARGET_CHANNEL_UM = 12
TARGET_SLVT_PCT = 35
TARGET_LATENCY_CYCLES = 7
TARGET_IR_PCT = 3
TARGET_PERIOD_PS = 889

# The specification gives the starting utilization without a tolerance, so half a point is allowed.
TARGET_UTILIZATION_TOLERANCE = 0.5

# Port registers must lie within the sign-off's skew bound at the ports, 5% of the period on
# ASAP7 (44.45 ps at 889 ps), the bound that the lane's own clocks check applies.
TARGET_PORT_SKEW_PS = 44.45

# Lanes and ports
TARGET_LANE_MASTER = edb_lane
TARGET_LANES = 8
TARGET_LANE_INSTANCES = $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane))
TARGET_CLOCK_PORT = core_clk
TARGET_CLOCK_PORT_PATTERNS = cell_* mac_*
TARGET_LANE_PORT_OUTPUTS = mac_word[*]

# Databases, each the latest stage that exists and is not older than its synthesis
latest_stage = $(shell for stage in $(2); do file=$(1)/$$stage.odb; \
  if [ -f $$file ] && [ ! $$file -ot $(1)/1_synth.odb ]; then echo $$file; fi; done | tail -n 1)
TARGET_SYNTH ?= $(LANE_RESULTS)/1_synth.odb
TARGET_FLOORPLAN ?= $(LANE_RESULTS)/2_1_floorplan.odb
TARGET_LANE_DB ?= $(if $(wildcard $(LANE_ECO_RESULTS)/6_final.odb),$(LANE_ECO_RESULTS)/6_final.odb,$(call latest_stage,$(LANE_RESULTS),3_place 4_cts 6_final))
TARGET_TOP_DB ?= $(if $(wildcard $(TOP_FINAL_RESULTS)/6_final.odb),$(TOP_FINAL_RESULTS)/6_final.odb,$(call latest_stage,$(TOP_RESULTS),3_place 4_cts 6_final))
TARGET_LANE_CLOCK_DB ?= $(if $(wildcard $(LANE_ECO_RESULTS)/6_final.odb),$(LANE_ECO_RESULTS)/6_final.odb,$(call latest_stage,$(LANE_RESULTS),4_cts 6_final))
TARGET_TOP_CLOCK_DB ?= $(TARGET_TOP_DB)

# Parasitics of a final database, else an estimate from placement
TARGET_LANE_SPEF ?= $(if $(filter %/6_final.odb,$(TARGET_LANE_CLOCK_DB)),$(dir $(TARGET_LANE_CLOCK_DB))6_final.spef)
TARGET_TOP_SPEF ?= $(if $(filter %/6_final.odb,$(TARGET_TOP_CLOCK_DB)),$(dir $(TARGET_TOP_CLOCK_DB))6_final.spef)
TARGET_LANE_LIB ?= $(LANE_ABSTRACT)/edb_lane_slow.lib
TARGET_RAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Reports of the whole sign-off runs
TARGET_LANE_IR ?= build/signoff/edb_lane/ir
TARGET_TOP_IR ?= build/signoff/edb_top/ir
TARGET_BENCH ?= $(TARGETS_BUILD)/bench

export TARGET_UTILIZATION TARGET_UTILIZATION_TOLERANCE TARGET_CHANNEL_UM TARGET_SLVT_PCT TARGET_LATENCY_CYCLES \
  TARGET_IR_PCT TARGET_PERIOD_PS TARGET_PORT_SKEW_PS TARGET_LANE_MASTER TARGET_LANES TARGET_LANE_INSTANCES \
  TARGET_CLOCK_PORT TARGET_CLOCK_PORT_PATTERNS TARGET_LANE_PORT_OUTPUTS TARGET_LANE_LIB TARGET_RAM_LIB
TARGET_PARASITICS = flow/common/parasitics.tcl
export TARGET_PARASITICS

# Run a check with its output in a log of its own, keeping its exit status
define target_run
	@mkdir -p $(TARGETS_BUILD)
	@{ $(2); echo $$? > $(TARGETS_BUILD)/$(1).status; } 2>&1 | tee $(TARGETS_BUILD)/$(1).log; \
	  exit $$(cat $(TARGETS_BUILD)/$(1).status)
endef

# Run a check on a bad input, which must end in a miss of that check
define target_run_bad
	@mkdir -p $(TARGETS_BUILD)/bad
	@{ $(3); echo $$? > $(TARGETS_BUILD)/bad/$(2).status; } 2>&1 | tee $(TARGETS_BUILD)/bad/$(2).log; \
	  status=$$(cat $(TARGETS_BUILD)/bad/$(2).status); \
	  if [ $$status -eq 1 ] && grep -q '^target_$(1) .*: FAIL$$' $(TARGETS_BUILD)/bad/$(2).log; then \
	    echo "target_$(1) failed on the bad input, as it must"; \
	  else \
	    echo "target_$(1) did not miss on the bad input (exit $$status)"; exit 1; \
	  fi
endef

TARGET_RULES = targets targets-bad $(foreach check,$(TARGET_CHECKS),target-$(check) target-$(check)-bad)
.PHONY: $(TARGET_RULES)
$(TARGET_RULES): export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Lane starting utilization, synthesized cells and RAMs over the floorplan's core
target-utilization:
	$(call target_run,utilization,TARGET_SYNTH=$(TARGET_SYNTH) TARGET_FLOORPLAN=$(TARGET_FLOORPLAN) \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl)

target-utilization-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	TARGET_GOOD=$(TARGET_FLOORPLAN) TARGET_BAD=$(TARGETS_BUILD)/bad/lane_floorplan_short.odb \
	  $(TARGETS_OPENROAD) tests/targets/utilization_bad.tcl
	$(call target_run_bad,utilization,utilization,TARGET_SYNTH=$(TARGET_SYNTH) \
	  TARGET_FLOORPLAN=$(TARGETS_BUILD)/bad/lane_floorplan_short.odb $(TARGETS_OPENROAD) scripts/targets/utilization.tcl)

# Channels between the lanes at the top
target-channels:
	$(call target_run,channels,TARGET_TOP_DB=$(TARGET_TOP_DB) $(TARGETS_OPENROAD) scripts/targets/channels.tcl)

target-channels-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	TARGET_GOOD=$(TARGET_TOP_DB) TARGET_BAD=$(TARGETS_BUILD)/bad/top_lane_moved.odb \
	  $(TARGETS_OPENROAD) tests/targets/channels_bad.tcl
	$(call target_run_bad,channels,channels,TARGET_TOP_DB=$(TARGETS_BUILD)/bad/top_lane_moved.odb \
	  $(TARGETS_OPENROAD) scripts/targets/channels.tcl)

# SLVT share of each level
target-slvt:
	$(call target_run,slvt,TARGET_LANE_DB=$(TARGET_LANE_DB) TARGET_TOP_DB=$(TARGET_TOP_DB) \
	  $(TARGETS_OPENROAD) scripts/targets/slvt.tcl)

target-slvt-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	TARGET_GOOD=$(TARGET_LANE_DB) TARGET_BAD=$(TARGETS_BUILD)/bad/lane_slvt_heavy.odb \
	  $(TARGETS_OPENROAD) tests/targets/slvt_bad.tcl
	$(call target_run_bad,slvt,slvt,TARGET_LANE_DB=$(TARGETS_BUILD)/bad/lane_slvt_heavy.odb TARGET_TOP_DB=$(TARGET_TOP_DB) \
	  $(TARGETS_OPENROAD) scripts/targets/slvt.tcl)

# Clock skew and insertion over both levels, the top's arrivals first
TARGET_CLOCK_TOP = TARGET_TOP_DB=$(TARGET_TOP_CLOCK_DB) TARGET_TOP_SPEF=$(TARGET_TOP_SPEF) \
  TARGET_TOP_ARRIVALS=$(TARGETS_BUILD)/clock_top.txt $(TARGETS_OPENROAD) scripts/targets/clock_top.tcl
TARGET_CLOCK_LANE = TARGET_LANE_DB=$(TARGET_LANE_CLOCK_DB) TARGET_LANE_SPEF=$(TARGET_LANE_SPEF) \
  TARGET_TOP_ARRIVALS=$(TARGETS_BUILD)/clock_top.txt $(TARGETS_OPENROAD) scripts/targets/clock_lane.tcl
target-clock:
	$(call target_run,clock,$(TARGET_CLOCK_TOP); $(TARGET_CLOCK_LANE))

# Against a balanced top, the lane as built must pass and the lane with one MAC word
# register behind three buffers must miss.
TARGET_CLOCK_BALANCED = TARGET_TOP_ARRIVALS=tests/targets/clock_top_balanced.txt TARGET_LANE_SPEF= \
  $(TARGETS_OPENROAD) scripts/targets/clock_lane.tcl
target-clock-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	TARGET_LANE_DB=$(TARGET_LANE_CLOCK_DB) $(TARGET_CLOCK_BALANCED) > $(TARGETS_BUILD)/bad/clock_balanced.log 2>&1 || \
	  { cat $(TARGETS_BUILD)/bad/clock_balanced.log; echo "the lane as built misses against a balanced top"; exit 1; }
	@grep '^target_clock' $(TARGETS_BUILD)/bad/clock_balanced.log
	TARGET_GOOD=$(TARGET_LANE_CLOCK_DB) TARGET_BAD=$(TARGETS_BUILD)/bad/lane_clock_delayed.odb \
	  TARGET_BAD_INSTANCE='u_output.mac_word*' TARGET_BAD_PIN=CLK $(TARGETS_OPENROAD) tests/targets/clock_bad.tcl
	$(call target_run_bad,clock,clock,TARGET_LANE_DB=$(TARGETS_BUILD)/bad/lane_clock_delayed.odb $(TARGET_CLOCK_BALANCED))

# Read latency on every lane, from the testbench's runs in a sign-off folder of its own
target-latency:
	-signoff run signoff/edb_top.toml --only lock,design,bench --out $(TARGET_BENCH)
	$(call target_run,latency,TARGET_BENCH_LOGS='$(TARGET_BENCH)/bench/run.*.log' tclsh scripts/targets/read_latency.tcl)

target-latency-bad:
	$(call target_run_bad,latency,latency,TARGET_BENCH_LOGS=tests/targets/latency_unequal.txt tclsh scripts/targets/read_latency.tcl)

# Static IR drop of the top at each lane's pins added to the lane's own
target-ir:
	$(call target_run,ir,TARGET_LANE_IR=$(TARGET_LANE_IR) TARGET_TOP_IR=$(TARGET_TOP_IR) \
	  TARGET_IR_POWER=VDD TARGET_IR_GROUND=VSS tclsh scripts/targets/ir_drop.tcl)

target-ir-bad:
	$(call target_run_bad,ir,ir,TARGET_LANE_IR=$(TARGET_LANE_IR) TARGET_TOP_IR=tests/targets/ir_top_bad \
	  TARGET_IR_POWER=VDD TARGET_IR_GROUND=VSS tclsh scripts/targets/ir_drop.tcl)

# Every check, carrying on past a miss, then a table of the results
targets:
	@rm -f $(foreach check,$(TARGET_CHECKS),$(TARGETS_BUILD)/$(check).log)
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	  echo "== target-$$check"; \
	  $(MAKE) --no-print-directory target-$$check || failed=1; \
	done; \
	echo; \
	printf '%-20s %-48s %-36s %s\n' Check Measured Limit Result; \
	for check in $(TARGET_CHECKS); do \
	  line=$$(grep "^target_$$check " $(TARGETS_BUILD)/$$check.log 2>/dev/null | tail -n 1); \
	  echo "$${line:-target_$$check no figure: FAIL}" | \
	    sed -E 's/^(\S+) (.*) against (.*): (PASS|FAIL)$$/\1|\2|\3|\4/; s/^(\S+) (.*): (PASS|FAIL)$$/\1|\2||\3/' | \
	    awk -F'|' '{ printf "%-20s %-48s %-36s %s\n", $$1, $$2, $$3, $$4 }'; \
	done; \
	exit $$failed

# Every check on its bad input
targets-bad:
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	  echo "== target-$$check-bad"; \
	  $(MAKE) --no-print-directory target-$$check-bad || failed=1; \
	done; \
	exit $$failed
