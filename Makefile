# STAP implementation flow

BUILD ?= build/stap
THREADS ?= 4
EQUIVALENCE_WALL ?= 1800
MODES := func shift mbist

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x48 256x32 256x64 64x64,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk

export BUILD_DIR := $(BUILD)
export THREADS

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: synth floorplan pdn scan_swap place_global scan_stitch place_detail \
  flow-ci design-checks timing check-floorplan check-floorplan-bad equivalence picture FORCE

synth: $(BUILD)/synth/stap.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
place_global: $(BUILD)/place_global.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place_detail: $(BUILD)/place_detail.odb

# Record the content of a stage's inputs. The stamp changes only when the
# content does, so a rebuilt but equal input redoes nothing downstream.
define stamp_inputs
	@mkdir -p $(dir $@) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage and keep its log
define layout_stage
	@echo "flow: $(1)"
	@$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

FORCE:

# Synthesis
$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp_inputs)

$(BUILD)/synth/stap.v: $(STAMPS)/synth
	@echo "flow: synth"
	@mkdir -p $(BUILD)/synth
	@SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=constraints/stap_func.sdc RTL_FILES="$(RTL_FILES)" \
	  $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

# Layout stages, each from the database of the one before
$(STAMPS)/floorplan: $(BUILD)/synth/stap.v flow/floorplan.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan)
	@sed -n '/^Outline derivation/,/^  utilization/p;/^Regions/,/^  logic under/p' $(LOGS)/floorplan.log

$(STAMPS)/pdn: $(BUILD)/floorplan.odb flow/pdn.tcl flow/settings.tcl FORCE
	$(stamp_inputs)
$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,pdn)
	@grep '^Supply pins\|^  V[DS][DS] pin' $(LOGS)/pdn.log

$(STAMPS)/scan_swap: $(BUILD)/pdn.odb flow/scan_swap.tcl flow/settings.tcl FORCE
	$(stamp_inputs)
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap)

$(STAMPS)/place_global: $(BUILD)/scan_swap.odb flow/place_global.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/place_global.odb: $(STAMPS)/place_global
	$(call layout_stage,place_global)

$(STAMPS)/scan_stitch: $(BUILD)/place_global.odb flow/scan_stitch.tcl flow/settings.tcl FORCE
	$(stamp_inputs)
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch)
	@grep '^Scan chains\|^  chain\|synchronizer stages' $(LOGS)/scan_stitch.log

$(STAMPS)/place_detail: $(BUILD)/scan_stitch.odb flow/place_detail.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/place_detail.odb: $(STAMPS)/place_detail
	$(call layout_stage,place_detail)

$(BUILD)/place_detail.def: $(BUILD)/place_detail.odb

$(BUILD)/scan_stitch.def: $(BUILD)/scan_stitch.odb

# Checks of the stitched design in each mode: constraints that match nothing,
# untimed endpoints, macros, placement and supplies
design-checks: $(BUILD)/scan_stitch.odb
	@for mode in $(MODES); do \
	  echo "flow: design checks in $$mode"; \
	  MODE=$$mode STAGE=scan_stitch $(LAYOUT) flow/check_design.tcl > $(LOGS)/check_$$mode.log 2>&1; \
	  status=$$?; grep '^FAIL\|^Design checks' $(LOGS)/check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Setup and hold at the slow corner in each mode
timing: $(BUILD)/place_detail.odb
	@for mode in $(MODES); do \
	  MODE=$$mode STAGE=place_detail $(LAYOUT) flow/report_timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	  grep '^TIMING' $(LOGS)/timing_$$mode.log; \
	done

check-floorplan: $(BUILD)/scan_stitch.def
	python3 scripts/check_floorplan.py $(BUILD)/scan_stitch.def

# The case in tests/cases breaks the floorplan rules on purpose
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
	  echo "check-floorplan-bad: failed as it must"; \
	fi

# Prove the stitched netlist equal to the RTL with scan_en held low. The
# prover refuses paths through links, so it works in the real build folder.
PROOF_DIR = $(realpath $(BUILD))/proof

equivalence: $(BUILD)/scan_stitch.odb
	@echo "flow: equivalence"
	@rm -rf $(BUILD)/proof && mkdir -p $(BUILD)/proof/in
	@cp -r $(BUILD)/synth/stages $(PROOF_DIR)/in/stages
	@STAGE=scan_stitch PROOF_NETLIST=$(PROOF_DIR)/in/net.v $(LAYOUT) flow/proof_netlist.tcl \
	  > $(LOGS)/proof_netlist.log 2>&1 || { tail -20 $(LOGS)/proof_netlist.log; exit 1; }
	$(call prove_equivalence,$(PROOF_DIR)) || { tail -20 $(PROOF_DIR)/proof.log; exit 1; }
	@tail -3 $(PROOF_DIR)/proof.log

picture: $(BUILD)/place_detail.def
	PICTURE_DEF=$(BUILD)/place_detail.def PICTURE_PNG=$(BUILD)/stap.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The CI flow ends at the stitched global placement, whose netlist is proved
flow-ci: design-checks check-floorplan check-floorplan-bad equivalence
