# Rate walk, count, interrupt and phase write runs of the RTL

EXTRA_SIM := $(BUILD)/extra
EXTRA_BENCH := tb/stap_tb_pkg.sv tb/extra_tb.sv
EXTRA_TESTS := rates update_count irq_follow phase_ack
# Both grades' core periods, with fabric_clk at its own period in each
EXTRA_PERIODS = $(CORE_PERIOD_NS) $(GRADE_PERIOD_NS)
EXTRA_PERIOD_NS ?= $(CORE_PERIOD_NS)
EXTRA_FABRIC_NS := 20.833
EXTRA_CASES := $(notdir $(wildcard tests/cases/extra/*))
EXTRA_WALL ?= 300

.PHONY: check-extra check-extra-bad extra-rtl extra-case

# Run the extra bench at EXTRA_PERIOD_NS; $(1) log name, $(2) RTL files,
# $(3) plusargs. The log ends with the exit status, which the verdict reads.
define extra_run
	@mkdir -p $(EXTRA_SIM)
	@echo "extra: $(1) ($(strip $(3)) at $(EXTRA_PERIOD_NS) ns)"
	@{ timeout $(EXTRA_WALL) $(SIMULATE) -DFUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(2) \
	  $(EXTRA_BENCH) --top extra_tb $(3) +period_ns=$(EXTRA_PERIOD_NS) +fabric_period_ns=$(EXTRA_FABRIC_NS); \
	  echo "simulator exit $$?"; } > $(EXTRA_SIM)/$(1).log 2>&1
endef

# Pass only on the bench's own pass and a clean exit
define extra_verdict
grep -q '^BENCH PASS' $(1) && grep -q '^simulator exit 0' $(1)
endef

check-extra: $(RTL_FILES) $(EXTRA_BENCH)
	@for period in $(EXTRA_PERIODS); do \
	  for test in $(EXTRA_TESTS); do \
	    $(MAKE) --no-print-directory extra-rtl EXTRA_TEST=$$test EXTRA_PERIOD_NS=$$period || exit 1; \
	  done; \
	done
	@echo "check-extra: PASS"

extra-rtl:
	$(call extra_run,$(EXTRA_TEST)_$(EXTRA_PERIOD_NS),$(RTL_FILES),+test=$(EXTRA_TEST))
	@grep '^\[\|^ERROR\|checks,' $(EXTRA_SIM)/$(EXTRA_TEST)_$(EXTRA_PERIOD_NS).log | tail -6
	@$(call extra_verdict,$(EXTRA_SIM)/$(EXTRA_TEST)_$(EXTRA_PERIOD_NS).log) || \
	  { echo "check-extra: $(EXTRA_TEST) at $(EXTRA_PERIOD_NS) ns FAIL"; exit 1; }

# Each case folder holds sed scripts named after the RTL files they change and
# a file of plusargs, and the bench must report a fault for every case
check-extra-bad: $(RTL_FILES) $(EXTRA_BENCH)
	@for case in $(EXTRA_CASES); do \
	  test -s tests/cases/extra/$$case/plusargs || { echo "$$case: no plusargs"; exit 1; }; \
	  rm -rf $(EXTRA_SIM)/$$case && mkdir -p $(EXTRA_SIM)/$$case; \
	  files=""; changed=0; \
	  for file in $(RTL_FILES); do \
	    script=tests/cases/extra/$$case/$$(basename $$file .sv).sed; \
	    if [ -f $$script ]; then \
	      sed -f $$script $$file > $(EXTRA_SIM)/$$case/$$(basename $$file); \
	      cmp -s $$file $(EXTRA_SIM)/$$case/$$(basename $$file) && { echo "$$case: $$script changes nothing"; exit 1; }; \
	      file=$(EXTRA_SIM)/$$case/$$(basename $$file); changed=1; \
	    fi; \
	    files="$$files $$file"; \
	  done; \
	  [ $$changed = 1 ] || { echo "$$case: no sed script"; exit 1; }; \
	  $(MAKE) --no-print-directory extra-case EXTRA_CASE=$$case EXTRA_FILES="$$files" \
	    EXTRA_PLUSARGS="$$(cat tests/cases/extra/$$case/plusargs)" || exit 1; \
	done
	@echo "check-extra-bad: PASS"

extra-case:
	$(call extra_run,$(EXTRA_CASE),$(EXTRA_FILES),$(EXTRA_PLUSARGS))
	@grep '^ERROR' $(EXTRA_SIM)/$(EXTRA_CASE).log | head -3
	@if $(call extra_verdict,$(EXTRA_SIM)/$(EXTRA_CASE).log); then \
	  echo "$(EXTRA_CASE): the bench passed a bad case"; exit 1; \
	elif grep -q '^BENCH FAIL' $(EXTRA_SIM)/$(EXTRA_CASE).log && grep -q '^ERROR' $(EXTRA_SIM)/$(EXTRA_CASE).log; then \
	  echo "$(EXTRA_CASE): failed as it must"; \
	else \
	  echo "$(EXTRA_CASE): failed, but not by a check of the bench"; tail -5 $(EXTRA_SIM)/$(EXTRA_CASE).log; exit 1; \
	fi

own-checks: check-extra

own-checks-bad: check-extra-bad
