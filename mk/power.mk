# Power breakdown of the sign-off runs

POWER_NETLIST := $(BUILD)/final/stap.v
POWER_RUN ?= $(shell git describe --always --dirty)
POWER_CASES := $(BUILD)/power_cases

.PHONY: power-breakdown power-breakdown-bad

# Break down the workload and BIST runs that sign-off measured
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(REPORTS)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/full --netlist $(POWER_NETLIST) \
	  --label "$(POWER_RUN), workload" --csv $(REPORTS)/power_banks_workload.csv --rst $(REPORTS)/power_workload.rst
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/mbist_power --netlist $(POWER_NETLIST) \
	  --label "$(POWER_RUN), BIST" --csv $(REPORTS)/power_banks_bist.csv --rst $(REPORTS)/power_bist.rst

# Each broken copy of the workload run must fail for its own reason
power-breakdown-bad: scripts/power_breakdown.py scripts/power_bad_cases.py
	@rm -rf $(POWER_CASES)
	python3 scripts/power_bad_cases.py --signoff $(SIGNOFF_OUT)/full --out $(POWER_CASES)
	@for case in "dropped_row:has no power" "no_clock_activity:no activity on its CLK pin" \
	    "power_figure:not sign-off's power_mw"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  echo "$$name: a case that must fail"; \
	  python3 scripts/power_breakdown.py --signoff $(POWER_CASES)/$$name --netlist $(POWER_NETLIST) \
	    --label "$$name" > $(POWER_CASES)/$$name.log 2>&1; status=$$?; \
	  grep '^FAIL' $(POWER_CASES)/$$name.log; \
	  if [ $$status -eq 0 ]; then echo "$$name: the breakdown passed a bad case"; exit 1; fi; \
	  grep -q "^FAIL .*$$reason" $(POWER_CASES)/$$name.log || { echo "$$name: no failure for '$$reason'"; exit 1; }; \
	  echo "$$name: failed as it must"; \
	done
