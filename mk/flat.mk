# Flat timing

# Sign-off runs of each level
FLAT_LANE_RUN ?= build/signoff/edb_lane
FLAT_TOP_RUN ?= build/signoff/edb_top
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_LANE_PARASITICS ?= $(FLAT_LANE_RUN)/parasitics
FLAT_LANE_REPORT ?= $(FLAT_LANE_RUN)/report.json
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics

FLAT_OUT ?= build/flat/signoff
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_ALLOW_ESTIMATE ?= 0

FLAT_RUN = FLAT_OUT=$(FLAT_OUT) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" \
  FLAT_THREADS=$(FLAT_THREADS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_ALLOW_ESTIMATE=$(FLAT_ALLOW_ESTIMATE) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_PARASITICS=$(FLAT_LANE_PARASITICS) \
  FLAT_LANE_REPORT=$(FLAT_LANE_REPORT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)

.PHONY: flat-timing flat-timing-dev flat-timing-bad flat-top-netlist

flat-timing:
	$(FLAT_RUN) scripts/flat_timing

# Development inputs
# Until the top is signed off, its netlist comes from the placed database and has no SPEF.
FLAT_DEV_ODB ?= $(TOP_RESULTS)/3_place.odb
FLAT_DEV_NETLIST = build/flat/dev/edb_top.v

$(FLAT_DEV_NETLIST): $(FLAT_DEV_ODB) scripts/flat_top_netlist.tcl
	FLAT_TOP_ODB=$(FLAT_DEV_ODB) FLAT_TOP_NETLIST=$@ \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_top_netlist.tcl
flat-top-netlist: $(FLAT_DEV_NETLIST)

flat-timing-dev: $(FLAT_DEV_NETLIST)
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(FLAT_DEV_NETLIST) FLAT_TOP_PARASITICS= \
	  FLAT_ALLOW_ESTIMATE=1 FLAT_OUT=build/flat/dev

# The run must stop on a lane SPEF with a renamed net, one with a net left out, and a missing one
FLAT_BAD = build/flat/bad
FLAT_BAD_RUN = $(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(FLAT_DEV_NETLIST) FLAT_TOP_PARASITICS= \
  FLAT_ALLOW_ESTIMATE=1 FLAT_LANE_PARASITICS=$(FLAT_BAD)/parasitics FLAT_OUT=$(FLAT_BAD) FLAT_MODES=func
flat-timing-bad: $(FLAT_DEV_NETLIST)
	rm -rf $(FLAT_BAD)
	tests/flat/break_spef rename $(FLAT_LANE_PARASITICS)/SS.spef $(FLAT_BAD)/parasitics/SS.spef
	tests/flat/break_spef drop $(FLAT_LANE_PARASITICS)/FF.spef $(FLAT_BAD)/parasitics/FF.spef
	@if $(FLAT_BAD_RUN) FLAT_CORNERS="SS FF TT"; then \
	  echo "flat-timing-bad: flat timing passed bad parasitics"; exit 1; \
	fi
	@grep -q '^flat: FAIL parasitics: .* [1-9][0-9]* names not found' $(FLAT_BAD)/SS/func/sta.log \
	  || { echo "flat-timing-bad: the renamed net was not reported at SS"; exit 1; }
	@grep -q '^flat: FAIL [1-9][0-9]* drivers lack parasitics' $(FLAT_BAD)/FF/func/sta.log \
	  || { echo "flat-timing-bad: the net left out was not reported at FF"; exit 1; }
	@grep -q '^flat: FAIL missing input FLAT_LANE_SPEF' $(FLAT_BAD)/TT/func/sta.log \
	  || { echo "flat-timing-bad: the missing SPEF was not reported at TT"; exit 1; }
	@echo "flat-timing-bad: flat timing failed on each of the three bad inputs, as it must"
