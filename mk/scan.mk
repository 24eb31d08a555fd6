# Scan chain simulation

SCAN_SIM := $(BUILD)/scan_sim
SCAN_SIM_BAD := $(BUILD)/scan_sim_bad
SCAN_CHAINS := $(BUILD)/scan_chains.txt
PLACED_NETLIST := $(BUILD)/netlist/place_detail.v
SCAN_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach size,256x48 256x32 256x64 64x64,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_CHECK = python3 scripts/scan_chains.py $(SCAN_CHAINS) --simulator "$(SIMULATE_NETLIST)" --models $(SCAN_MODELS)

.PHONY: check-scan check-scan-bad

# The stitch writes the chain file, and the finish stage writes the final
# netlist beside its DEF
$(SCAN_CHAINS): $(BUILD)/scan_stitch.odb

# Shift through every chain of both netlists and compare the capture of the
# final netlist with that of detailed placement. Every captured bit must be
# known.
check-scan: $(SCAN_CHAINS) $(BUILD)/final/stap.def $(PLACED_NETLIST)
	@$(SCAN_CHECK) --out $(SCAN_SIM) --netlist final=$(BUILD)/final/stap.v --netlist place_detail=$(PLACED_NETLIST)

# Each case in tests/cases breaks the check on purpose, and passes only if the
# check fails with the reason given
define scan_must_fail
	@echo "check-scan-bad: $(1)"
	@mkdir -p $(SCAN_SIM_BAD)
	@$(SCAN_CHECK) --out $(SCAN_SIM_BAD)/$(1) --patterns 1 --case tests/cases/$(1).txt \
	  --netlist place_detail=$(PLACED_NETLIST) 2>&1 | tee $(SCAN_SIM_BAD)/$(1).log
	@if tail -1 $(SCAN_SIM_BAD)/$(1).log | grep -qx 'scan check: fail' \
	    && grep -q '^FAIL .*$(2)' $(SCAN_SIM_BAD)/$(1).log; then \
	  echo "check-scan-bad: $(1) failed as it must"; \
	else \
	  echo "check-scan-bad: $(1) did not fail with '$(2)'"; exit 1; \
	fi
endef

check-scan-bad: $(SCAN_CHAINS) $(PLACED_NETLIST)
	$(call scan_must_fail,scan_chain_drop,chain 3 measures)
	$(call scan_must_fail,scan_chain_swap,chain 5 position 200 missed)
	$(call scan_must_fail,scan_capture_edit,capture pattern 1 differs)
	$(call scan_must_fail,scan_capture_unknown,place_detail_edited: 1 unknown bits in capture)
