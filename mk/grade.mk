# The 144 MHz grade: the locked bench's workload and reset runs of the RTL
# with core_clk at 6.944 ns. Sign-off's bench runs every test at the 160 MHz
# grade's period, so these runs show that the slower grade still works.

GRADE_SIM := $(BUILD)/grade_144
GRADE_PERIOD_NS := 6.944
GRADE_BENCH := tb/stap_tb_pkg.sv tb/stap_tb.sv
GRADE_TESTS := workload resets update_reset
GRADE_CASES := $(notdir $(wildcard tests/cases/grade/*))
GRADE_WALL ?= 600

.PHONY: check-grade-144 check-grade-144-bad grade-run

# Run one test; GRADE_TEST names it, GRADE_FILES gives the RTL and GRADE_LOG
# the log. The log ends with the exit status, which the verdict reads.
grade-run:
	@mkdir -p $(GRADE_SIM)
	@echo "grade 144 MHz: $(GRADE_TEST) at $(GRADE_PERIOD_NS) ns"
	@{ timeout $(GRADE_WALL) $(SIMULATE) -DFUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(GRADE_FILES) \
	  $(GRADE_BENCH) --top stap_tb +test=$(GRADE_TEST) +period_ns=$(GRADE_PERIOD_NS); \
	  echo "simulator exit $$?"; } > $(GRADE_LOG) 2>&1

# Pass only on the bench's own pass and a clean exit
define grade_verdict
grep -q '^BENCH PASS' $(1) && grep -q '^simulator exit 0' $(1)
endef

check-grade-144: $(RTL_FILES) $(GRADE_BENCH)
	@for test in $(GRADE_TESTS); do \
	  $(MAKE) --no-print-directory grade-run GRADE_TEST=$$test GRADE_FILES="$(RTL_FILES)" \
	    GRADE_LOG=$(GRADE_SIM)/$$test.log || exit 1; \
	  grep '^BENCH\|^ERROR' $(GRADE_SIM)/$$test.log | head -4; \
	  $(call grade_verdict,$(GRADE_SIM)/$$test.log) || { echo "check-grade-144: $$test FAIL"; exit 1; }; \
	done
	@echo "check-grade-144: PASS"

# Each case folder holds sed scripts named after the RTL files they change and
# the test to run, and the bench must fail each case at 6.944 ns
check-grade-144-bad: $(RTL_FILES) $(GRADE_BENCH)
	@for case in $(GRADE_CASES); do \
	  test -s tests/cases/grade/$$case/test || { echo "$$case: no test named"; exit 1; }; \
	  rm -rf $(GRADE_SIM)/$$case && mkdir -p $(GRADE_SIM)/$$case; \
	  files=""; changed=0; \
	  for file in $(RTL_FILES); do \
	    script=tests/cases/grade/$$case/$$(basename $$file .sv).sed; \
	    if [ -f $$script ]; then \
	      sed -f $$script $$file > $(GRADE_SIM)/$$case/$$(basename $$file); \
	      cmp -s $$file $(GRADE_SIM)/$$case/$$(basename $$file) && { echo "$$case: $$script changes nothing"; exit 1; }; \
	      file=$(GRADE_SIM)/$$case/$$(basename $$file); changed=1; \
	    fi; \
	    files="$$files $$file"; \
	  done; \
	  [ $$changed = 1 ] || { echo "$$case: no sed script"; exit 1; }; \
	  $(MAKE) --no-print-directory grade-run GRADE_TEST=$$(cat tests/cases/grade/$$case/test) GRADE_FILES="$$files" \
	    GRADE_LOG=$(GRADE_SIM)/$$case.log || exit 1; \
	  if $(call grade_verdict,$(GRADE_SIM)/$$case.log); then \
	    echo "$$case: the bench passed a bad case"; exit 1; \
	  elif grep -q '^BENCH FAIL' $(GRADE_SIM)/$$case.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    echo "$$case: failed, but not by a check of the bench"; tail -5 $(GRADE_SIM)/$$case.log; exit 1; \
	  fi; \
	done
	@echo "check-grade-144-bad: PASS"

own-checks: check-grade-144 function-144

own-checks-bad: check-grade-144-bad

# Sign-off's bench, gate simulation, coverage and mutant checks of the 144 MHz
# grade: design.json with core_clk and every run at 6.944 ns.
GRADE_DESIGN := $(BUILD)/design_144.json

$(GRADE_DESIGN): design.json
	@mkdir -p $(dir $@)
	python3 -c "import json, sys; \
	  design = json.load(open('design.json')); \
	  design['clocks'][0]['period_ns'] = design['clocks'][0]['target_ns'] = $(GRADE_PERIOD_NS); \
	  design['bench']['plusargs'] = [run.replace('+period_ns=$(CORE_PERIOD_NS)', '+period_ns=$(GRADE_PERIOD_NS)') \
	    for run in design['bench']['plusargs']]; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@
	@grep -c 'period_ns=$(GRADE_PERIOD_NS)' $@

.PHONY: function-144
function-144: $(GRADE_DESIGN)
	signoff run signoff/grade_144.toml -D design_file=$(GRADE_DESIGN) --only bench,gatesim,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_144
