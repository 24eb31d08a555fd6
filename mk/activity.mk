# RAM and register activity of the RTL against the access schedule

ACTIVITY_SIM := $(BUILD)/activity
ACTIVITY_BENCH := tb/stap_tb_pkg.sv tb/stap_tb.sv tb/activity_probe.sv
ACTIVITY_CASES := $(notdir $(wildcard tests/cases/activity/*))
ACTIVITY_WALL ?= 600

.PHONY: check-activity check-activity-bad

# Run the workload with the probes bound into the RTL; $(1) log name, $(2) RTL files.
# The log ends with the exit status, which the verdict reads.
define activity_run
	@mkdir -p $(ACTIVITY_SIM)
	@echo "activity: $(1)"
	@{ timeout $(ACTIVITY_WALL) $(SIMULATE) -DFUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(2) \
	  $(ACTIVITY_BENCH) --top stap_tb +test=workload +period_ns=$(CORE_PERIOD_NS); \
	  echo "simulator exit $$?"; } > $(ACTIVITY_SIM)/$(1).log 2>&1
endef

# Pass only on the bench's own pass, the probes' pass and a clean exit
define activity_verdict
grep -q '^BENCH PASS' $(1) && grep -q '^activity: PASS' $(1) && grep -q '^simulator exit 0' $(1)
endef

check-activity: $(RTL_FILES) $(ACTIVITY_BENCH)
	$(call activity_run,rtl,$(RTL_FILES))
	@grep '^activity:\|^ERROR' $(ACTIVITY_SIM)/rtl.log
	@$(call activity_verdict,$(ACTIVITY_SIM)/rtl.log) || { echo "check-activity: FAIL"; exit 1; }
	@echo "check-activity: PASS"

# Each case folder holds sed scripts named after the RTL files they change, and
# the probes must report a fault for every case
check-activity-bad: $(RTL_FILES) $(ACTIVITY_BENCH)
	@for case in $(ACTIVITY_CASES); do \
	  rm -rf $(ACTIVITY_SIM)/$$case && mkdir -p $(ACTIVITY_SIM)/$$case; \
	  files=""; \
	  for file in $(RTL_FILES); do \
	    script=tests/cases/activity/$$case/$$(basename $$file .sv).sed; \
	    if [ -f $$script ]; then \
	      sed -f $$script $$file > $(ACTIVITY_SIM)/$$case/$$(basename $$file); \
	      cmp -s $$file $(ACTIVITY_SIM)/$$case/$$(basename $$file) && { echo "$$case: $$script changes nothing"; exit 1; }; \
	      file=$(ACTIVITY_SIM)/$$case/$$(basename $$file); \
	    fi; \
	    files="$$files $$file"; \
	  done; \
	  $(MAKE) --no-print-directory activity-case ACTIVITY_CASE=$$case ACTIVITY_FILES="$$files" || exit 1; \
	done

activity-case:
	$(call activity_run,$(ACTIVITY_CASE),$(ACTIVITY_FILES))
	@grep '^ERROR.*activity:' $(ACTIVITY_SIM)/$(ACTIVITY_CASE).log | head -3
	@if $(call activity_verdict,$(ACTIVITY_SIM)/$(ACTIVITY_CASE).log); then \
	  echo "$(ACTIVITY_CASE): the probes passed a bad case"; exit 1; \
	elif grep -q '^ERROR.*activity:' $(ACTIVITY_SIM)/$(ACTIVITY_CASE).log; then \
	  echo "$(ACTIVITY_CASE): failed as it must"; \
	else \
	  echo "$(ACTIVITY_CASE): failed, but not by a probe"; exit 1; \
	fi

own-checks: check-activity
