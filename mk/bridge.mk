# AHB bridge response and the fabric period at which the firmware falls behind

BRIDGE_SIM := $(BUILD)/bridge
BRIDGE_TESTS ?= workload sweep
BRIDGE_PERIODS ?= 6.25 6.944
BRIDGE_FABRIC_NS ?= 20.833
BRIDGE_JOBS ?= 8
# The thresholds of an earlier release, run again beside the scan
BRIDGE_POINTS ?= 19.1,19.4,20.75,20.8,20.833
BRIDGE_WALL ?= 600
# A uniform grid reported as a pass map: LOW,HIGH,STEP in ns, from the
# specified 20.833 ns to 5% above it, and below it by the same
BRIDGE_MAP ?= 19.8,21.9,0.05
BRIDGE_BENCH := tb/stap_tb_pkg.sv tb/stap_tb.sv
BRIDGE_FILES := $(RTL_FILES)
BRIDGE_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl tb || echo " with changes")
BRIDGE_COMMA := ,
BRIDGE_EMPTY :=
BRIDGE_SPACE := $(BRIDGE_EMPTY) $(BRIDGE_EMPTY)

# BRIDGE_CASE names a folder of sed scripts in tests/cases/bridge, each named
# after the RTL file that it changes, and the runs use changed copies
ifdef BRIDGE_CASE
BRIDGE_CASE_DIR := tests/cases/bridge/$(BRIDGE_CASE)
BRIDGE_SIM := $(BUILD)/bridge/$(BRIDGE_CASE)
BRIDGE_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(BRIDGE_CASE_DIR)/$(basename $(notdir $(file))).sed),$(BRIDGE_SIM)/rtl/$(notdir $(file)),$(file)))
BRIDGE_COMMIT := $(BRIDGE_COMMIT), case $(BRIDGE_CASE)

$(BRIDGE_SIM)/rtl/%.sv: $(BRIDGE_CASE_DIR)/%.sed rtl/%.sv
	@mkdir -p $(dir $@)
	@sed -f $< rtl/$*.sv > $@
	@cmp -s rtl/$*.sv $@ && { echo "$<: changes nothing"; rm -f $@; exit 1; } || true
endif

BRIDGE_COMMAND = $(SIMULATE_SERIAL) -DFUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(BRIDGE_FILES) \
  $(BRIDGE_BENCH)
BRIDGE_RUNS := $(foreach period,$(BRIDGE_PERIODS),$(foreach test,$(BRIDGE_TESTS),$(test)-$(period)))

.PHONY: bridge-response bridge-logs bridge-thresholds

# Run the bench with the probe bound into every ahb_bridge. The simulator log
# ends with the exit status, which the script reads.
$(BRIDGE_SIM)/response/%.bridge: $(BRIDGE_FILES) $(BRIDGE_BENCH) tb/bridge_probe.sv
	@mkdir -p $(dir $@)
	@echo "bridge: $(word 1,$(subst -, ,$*)) at $(word 2,$(subst -, ,$*)) ns, fabric_clk $(BRIDGE_FABRIC_NS) ns"
	@{ timeout $(BRIDGE_WALL) $(BRIDGE_COMMAND) tb/bridge_probe.sv --top stap_tb +test=$(word 1,$(subst -, ,$*)) \
	  +period_ns=$(word 2,$(subst -, ,$*)) +fabric_period_ns=$(BRIDGE_FABRIC_NS) +bridge_log=$@; \
	  echo "simulator exit $$?"; } > $(BRIDGE_SIM)/response/$*.log 2>&1

bridge-logs: $(addprefix $(BRIDGE_SIM)/response/,$(addsuffix .bridge,$(BRIDGE_RUNS)))

# Start from an empty folder, so that a run cut short is never read again as finished
bridge-response: $(BRIDGE_FILES) $(BRIDGE_BENCH)
	@rm -rf $(BRIDGE_SIM)/response
	@$(MAKE) --no-print-directory -j$(BRIDGE_JOBS) bridge-logs
	python3 scripts/bridge_response.py $(BRIDGE_SIM)/response --commit "$(BRIDGE_COMMIT)" \
	  --command "make bridge-response$(if $(BRIDGE_CASE), BRIDGE_CASE=$(BRIDGE_CASE))" \
	  $(if $(BRIDGE_THRESHOLDS),--thresholds $(BRIDGE_THRESHOLDS)) > $(BRIDGE_SIM)/response.rst
	@echo "bridge-response: tables in $(BRIDGE_SIM)/response.rst"

bridge-thresholds: $(BRIDGE_FILES) $(BRIDGE_BENCH)
	@rm -rf $(BRIDGE_SIM)/thresholds
	@mkdir -p $(BRIDGE_SIM)
	python3 scripts/bridge_thresholds.py --command "$(BRIDGE_COMMAND) --top stap_tb" \
	  --folder $(BRIDGE_SIM)/thresholds --points $(BRIDGE_POINTS) --map $(BRIDGE_MAP) --jobs $(BRIDGE_JOBS) --wall $(BRIDGE_WALL) \
	  --tests $(subst $(BRIDGE_SPACE),$(BRIDGE_COMMA),$(strip $(BRIDGE_TESTS))) \
	  --periods $(subst $(BRIDGE_SPACE),$(BRIDGE_COMMA),$(strip $(BRIDGE_PERIODS))) --commit "$(BRIDGE_COMMIT)" \
	  --caption "make bridge-thresholds$(if $(BRIDGE_CASE), BRIDGE_CASE=$(BRIDGE_CASE))" > $(BRIDGE_SIM)/thresholds.rst
	@cat $(BRIDGE_SIM)/thresholds.rst
