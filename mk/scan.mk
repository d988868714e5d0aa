# Scan shift simulation

LANE_NETLIST ?= $(LANE_ECO_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
SCAN_BUILD ?= build/scan
SCAN_SIM = python3 scripts/scan_sim.py

.PHONY: scan-sim scan-sim-bad scan-top-placed

# Shift through every chain, the lane first and then the top with the lane's netlist in each lane
scan-sim:
	@echo "scan-sim: lane $(LANE_NETLIST), top $(TOP_NETLIST)"
	$(SCAN_SIM) edb_lane --netlist $(LANE_NETLIST) --sdc constraints/edb_lane.shift.sdc --out $(SCAN_BUILD)/edb_lane
	$(SCAN_SIM) edb_top --netlist $(TOP_NETLIST) --lane-netlist $(SCAN_BUILD)/edb_lane/edb_lane.v \
	  --sdc constraints/edb_top.shift.sdc --out $(SCAN_BUILD)/edb_top

# Write the top's netlist from its placed database, for use until the top is routed
scan-top-placed:
	mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(TOP_RESULTS)/3_place.odb SCAN_NETLIST=$(SCAN_BUILD)/edb_top_placed.v \
	  openroad -threads 2 -no_init -no_splash -exit scripts/scan_netlist.tcl

# The simulation must fail on a lane netlist with chain 1 cut, on that chain alone
SCAN_BAD = $(SCAN_BUILD)/bad
scan-sim-bad:
	mkdir -p $(SCAN_BAD)
	python3 tests/scan/cut_chain.py $(LANE_NETLIST) $(SCAN_BAD)/edb_lane_cut.v --chain 1
	@if $(MAKE) --no-print-directory scan-sim LANE_NETLIST=$(SCAN_BAD)/edb_lane_cut.v SCAN_BUILD=$(SCAN_BAD); then \
	  echo "scan-sim passed a lane netlist with chain 1 cut"; exit 1; \
	fi
	@awk -F '\t' '$$1 ~ /^[0-9]+$$/ { rows++; if (($$1 == 1) != ($$8 == "FAIL")) wrong++ } \
	  END { exit !(rows == 4 && !wrong) }' $(SCAN_BAD)/edb_lane/chains.tsv || \
	  { echo "scan-sim failed, but not on chain 1 alone"; exit 1; }
	@echo "scan-sim failed on the cut chain 1 and passed the other chains, as it must"
