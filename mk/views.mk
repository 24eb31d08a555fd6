# Hand-off view checks

VIEWS_DIR := $(BUILD)/views
FINAL_DEF := $(BUILD)/final/stap.def
LIBERTY_MODELS := $(foreach corner,slow typical fast,$(VIEWS_DIR)/stap_$(corner).lib)
LIBERTY_RELEASE ?= 1.5.1

# The table is committed from the release layout, named by its commit
SPARES_IR ?= doc/spares_ir.rst
SPARES_IR_RUN ?= $(shell git describe --always --dirty)

.PHONY: check-lef check-liberty spares-ir check-views-bad

check-lef: $(VIEWS_DIR)/stamp scripts/check_lef.py
	python3 scripts/check_lef.py $(VIEWS_DIR)/stap.lef --def $(FINAL_DEF)

# The latency that the models give must stand in the integration notes
check-liberty: $(VIEWS_DIR)/stamp scripts/check_liberty.py
	python3 scripts/check_liberty.py $(LIBERTY_MODELS) --def $(FINAL_DEF) --release $(LIBERTY_RELEASE)

spares-ir: $(FINAL_DEF) scripts/spares_ir.py
	python3 scripts/spares_ir.py --def $(FINAL_DEF) --signoff $(SIGNOFF_OUT) --run "$(SPARES_IR_RUN)" --out $(SPARES_IR)

own-checks: check-lef check-liberty

# Run a check on a case that must fail, and require each reason in its output;
# $(1) name, $(2) command, $(3) reasons
define must_fail_for
	@echo "$(1): a case that must fail"
	@mkdir -p $(BUILD)
	@$(2) > $(BUILD)/$(1).log 2>&1; status=$$?; cat $(BUILD)/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad case"; exit 1; fi; \
	  for reason in $(3); do \
	    grep -q "^FAIL .*$$reason" $(BUILD)/$(1).log || { echo "$(1): no failure for '$$reason'"; exit 1; }; \
	  done; \
	  echo "$(1): failed as it must"
endef

# The cases in tests/cases break the view checks on purpose
check-views-bad:
	$(call must_fail_for,check-lef-bad,python3 scripts/check_lef.py tests/cases/lef_bad.lef --def tests/cases/views_bad.def,\
	  'epoch of the layout is missing' 'sample_valid .* west' 'irq .* keep-out' 'chip.s layer' 'no OVERLAP' 'VDD has 1 shapes')
	$(call must_fail_for,check-liberty-bad,python3 scripts/check_liberty.py tests/cases/liberty_bad.lib --def tests/cases/views_bad.def,\
	  'epoch has no pin' 'core_rst_n has a hold' 'fabric_clk has no max_clock_tree_path' 'hrdata.0. has no rising_edge' \
	  'irq has a rising_edge arc from core_clk' 'sample_valid has no hold' 'test_mode has a setup' 'core_clk latency')
	$(call must_fail_for,spares-ir-bad,python3 scripts/spares_ir.py --def tests/cases/views_bad.def --signoff tests/cases \
	  --run bad --out $(BUILD)/spares_ir_bad.rst,'1 VDD taps')

own-checks-bad: check-views-bad
