# Port and lane pin slack tables of the top's last whole sign-off run, per mode and corner
# (scripts/port_slack.tcl); the Specification's Budgets section gives their figures.

PORT_RUN ?= build/signoff/edb_top
PORT_OUT ?= build/ports
PORT_CASES ?= func/SS func/FF shift/SS shift/FF

.PHONY: port-slack port-slack-bad
port-slack:
	mkdir -p $(PORT_OUT)
	@failed=""; \
	for case in $(PORT_CASES); do \
	  mode=$${case%/*}; corner=$${case#*/}; \
	  PORT_RUN=$(PORT_RUN) PORT_MODE=$$mode PORT_CORNER=$$corner PORT_OUT=$(PORT_OUT)/$$mode.$$corner.tsv \
	    openroad -no_init -no_splash -exit scripts/port_slack.tcl > $(PORT_OUT)/$$mode.$$corner.log 2>&1 & \
	done; \
	wait; \
	for case in $(PORT_CASES); do \
	  mode=$${case%/*}; corner=$${case#*/}; \
	  grep -q "^port_slack: wrote" $(PORT_OUT)/$$mode.$$corner.log || failed="$$failed $$mode.$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "port-slack: failed:$$failed"; exit 1; fi; \
	echo "port-slack: tables in $(PORT_OUT)"

# A run folder without a session script must stop the script
port-slack-bad:
	@if PORT_RUN=build/no-such-run PORT_MODE=func PORT_CORNER=SS PORT_OUT=/dev/null \
	    openroad -no_init -no_splash -exit scripts/port_slack.tcl > /dev/null 2>&1; then \
	  echo "port-slack-bad: FAIL, the script passed on a missing run"; exit 1; \
	else echo "port-slack-bad: the script stopped on a missing run, as it must"; fi
