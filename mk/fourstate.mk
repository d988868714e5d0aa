# Four-state reset simulation

FOURSTATE_BUILD = build/fourstate
FOURSTATE_RTL = $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL)) rtl/macros/fakeregfile_128x64.sv

.PHONY: fourstate fourstate-bad

fourstate:
	tb/fourstate/run $(FOURSTATE_BUILD)/good $(FOURSTATE_RTL)

# The bench must fail when the active lane map misses its core reset
FOURSTATE_BAD_COPY = $(FOURSTATE_BUILD)/bad/rtl/edb_top_active.sv

fourstate-bad:
	tests/fourstate/drop_reset rtl/edb_top_active.sv $(FOURSTATE_BAD_COPY)
	@status=0; \
	tb/fourstate/run -D EDB_DROP_PORT_RESET $(FOURSTATE_BUILD)/bad/sim \
	  $(patsubst rtl/edb_top_active.sv,$(FOURSTATE_BAD_COPY),$(FOURSTATE_RTL)) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "fourstate-bad FAIL: the bench gave status $$status, not the failure it must report"; exit 1; \
	elif ! grep -q "first unknown on cell_ready" $(FOURSTATE_BUILD)/bad/sim/sim.log; then \
	  echo "fourstate-bad FAIL: the bench failed without finding cell_ready unknown"; exit 1; \
	else \
	  echo "fourstate-bad PASS: the bench found the missing reset"; \
	fi
