# STAP implementation flow

BUILD ?= build/stap
THREADS ?= 4
# The functional core period of the 160 MHz grade, for the benches that take
# it as +period_ns; the constraints and design.json give it too
CORE_PERIOD_NS := 6.25

SIGNOFF_JOBS ?= $(THREADS)
ROUTE_THREADS ?= $(THREADS)
EQUIVALENCE_WALL ?= 1800
MODES := func shift mbist

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The flow scripts' platform, for its RC rules and layer map
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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
  spares cts decap route_global route_detail eco finish gds views signoff ci ci-bench ci-flow check-layers \
  own-checks own-checks-bad check-layout check-shift-order check-spares check-decap check-clocks check-ir power-mbist \
  flow-ci design-checks timing endpoint-classes check-floorplan check-floorplan-bad equivalence picture picture-final FORCE

synth: $(BUILD)/synth/stap.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
place_global: $(BUILD)/place_global.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place_detail: $(BUILD)/place_detail.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
decap: $(BUILD)/decap.odb
route_global: $(BUILD)/route_global.odb
route_detail: $(BUILD)/route_detail.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final/stap.def
gds: $(BUILD)/final/stap.gds
views: $(BUILD)/views/stamp

# Record the content of a stage's inputs. The stamp changes only when the
# content does, so a rebuilt but equal input redoes nothing downstream.
define stamp_inputs
	@mkdir -p $(dir $@) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage and keep its log; $(2) may name another command
define layout_stage
	@echo "flow: $(1)"
	@$(or $(2),$(LAYOUT)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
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
	@sed -n '/^Outline derivation/,/^  starting utilization/p;/^Regions/,/^  logic under/p' $(LOGS)/floorplan.log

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

$(STAMPS)/place_detail: $(BUILD)/scan_stitch.odb flow/place_detail.tcl flow/settings.tcl flow/timing.tcl $(LAYOUT_HOOKS) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/place_detail.odb: $(STAMPS)/place_detail
	$(call layout_stage,place_detail)

$(BUILD)/place_detail.def: $(BUILD)/place_detail.odb

# Back end, in the order that keeps free sites for each insertion
BACK_END_TCL := flow/settings.tcl flow/timing.tcl $(LAYOUT_HOOKS)

$(STAMPS)/spares: $(BUILD)/place_detail.odb flow/spares.tcl flow/settings.tcl FORCE
	$(stamp_inputs)
$(BUILD)/spares.odb: $(STAMPS)/spares
	$(call layout_stage,spares)
	@grep '^Spare' $(LOGS)/spares.log

$(STAMPS)/cts: $(BUILD)/spares.odb flow/cts.tcl flow/macro_clocks.tcl $(BACK_END_TCL) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts)
	@grep '^SLACK cts \|^Port \|^Macro leads' $(LOGS)/cts.log

$(STAMPS)/decap: $(BUILD)/cts.odb flow/decap.tcl $(BACK_END_TCL) FORCE
	$(stamp_inputs)
$(BUILD)/decap.odb: $(STAMPS)/decap
	$(call layout_stage,decap)
	@grep '^Decap' $(LOGS)/decap.log

$(STAMPS)/route_global: $(BUILD)/decap.odb flow/route_global.tcl $(BACK_END_TCL) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/route_global.odb: $(STAMPS)/route_global
	$(call layout_stage,route_global)
	@grep '^SLACK route_global \|overflow' $(LOGS)/route_global.log | tail -8

$(STAMPS)/route_detail: $(BUILD)/route_global.odb flow/route_detail.tcl $(BACK_END_TCL) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/route_detail.odb: $(STAMPS)/route_detail
	$(call layout_stage,route_detail,$(LAYOUT_ROUTE))
	@grep '^SLACK\|^Antenna' $(LOGS)/route_detail.log

# The ECO stage repairs what routing left, and passes the database on when
# nothing is left
$(STAMPS)/eco: $(BUILD)/route_detail.odb flow/eco.tcl $(BACK_END_TCL) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/eco.odb: $(STAMPS)/eco
	$(call layout_stage,eco,$(LAYOUT_ROUTE))
	@grep '^ECO\|^SLACK' $(LOGS)/eco.log

$(STAMPS)/finish: $(BUILD)/eco.odb flow/finish.tcl $(BACK_END_TCL) $(SDC_FILES) FORCE
	$(stamp_inputs)
$(BUILD)/final/stap.def: $(STAMPS)/finish
	@mkdir -p $(BUILD)/final
	$(call layout_stage,finish)
	@grep '^SLACK' $(LOGS)/finish.log

# Merge the cells' and RAMs' layouts into the final GDS and add density fill
$(STAMPS)/gds: $(BUILD)/final/stap.def flow/gds.py FORCE
	$(stamp_inputs)
$(BUILD)/final/stap.gds: $(STAMPS)/gds
	@echo "flow: gds"
	@FINAL_DEF=$(BUILD)/final/stap.def FINAL_GDS=$@ \
	  klayout -b -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep '^Fill\|^Wrote' $(LOGS)/gds.log

# Hand-off views: the constraints, LEF and netlists, then each corner's timing
# model and parasitics in a session of its own, and the filled GDS
VIEWS := constraints slow typical fast

$(BUILD)/views/stamp: $(BUILD)/final/stap.def $(BUILD)/final/stap.gds flow/views.tcl flow/settings.tcl \
  scripts/lef_outline.py $(SDC_FILES)
	@mkdir -p $(BUILD)/views
	@for view in $(VIEWS); do \
	  echo "flow: views, $$view"; \
	  VIEW=$$view $(LAYOUT) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@python3 scripts/lef_outline.py $(BUILD)/abstract.lef $(BUILD)/views/stap.lef > $(LOGS)/views_lef.log 2>&1 \
	  || { cat $(LOGS)/views_lef.log; exit 1; }
	@cp $(BUILD)/final/stap.gds $(BUILD)/views/stap.gds
	@ls $(BUILD)/views
	@touch $@

$(BUILD)/scan_stitch.def: $(BUILD)/scan_stitch.odb

# Checks of the stitched design in each mode: constraints that match nothing,
# untimed endpoints, macros, placement and supplies
design-checks: $(BUILD)/scan_stitch.odb
	@for mode in $(MODES); do \
	  echo "flow: design checks in $$mode"; \
	  MODE=$$mode STAGE=scan_stitch $(LAYOUT) flow/check_design.tcl > $(LOGS)/check_$$mode.log 2>&1; \
	  status=$$?; grep '^FAIL\|^Design checks\|^Registers behind' $(LOGS)/check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Setup and hold at the slow corner in each mode
timing: $(BUILD)/place_detail.odb
	@for mode in $(MODES); do \
	  MODE=$$mode STAGE=place_detail $(LAYOUT) flow/report_timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	  grep '^TIMING' $(LOGS)/timing_$$mode.log; \
	done

# Endpoints by class: setup below 0 ns at the slow corner in func and mbist,
# hold below HOLD_LIST_NS at the fast corner in every mode, each corner and
# mode in a session of its own. ENDPOINT_STAGE names the database (final:
# the finished layout, whose wires are extracted).
ENDPOINT_STAGE ?= final
HOLD_LIST_NS ?= 0.1
ENDPOINT_JOBS := func:slow:setup:0 mbist:slow:setup:0 func:fast:hold:$(HOLD_LIST_NS) \
  mbist:fast:hold:$(HOLD_LIST_NS) shift:fast:hold:$(HOLD_LIST_NS)

endpoint-classes:
	@mkdir -p $(REPORTS)
	@tables=""; \
	for job in $(ENDPOINT_JOBS); do \
	  set -- $$(echo $$job | tr : ' '); \
	  table=$(REPORTS)/endpoints_$(ENDPOINT_STAGE)_$$1_$$2_$$3.csv; \
	  STAGE=$(ENDPOINT_STAGE) MODE=$$1 CORNER=$$2 CHECK=$$3 SLACK_LIMIT=$$4 ENDPOINTS=$$table \
	    $(LAYOUT) flow/endpoints.tcl > $(LOGS)/endpoints_$$1_$$2_$$3.log 2>&1 \
	    || { tail -20 $(LOGS)/endpoints_$$1_$$2_$$3.log; exit 1; }; \
	  grep '^ENDPOINTS' $(LOGS)/endpoints_$$1_$$2_$$3.log; \
	  tables="$$tables $$table"; \
	done; \
	python3 scripts/endpoint_classes.py $$tables

# Global placement may leave a few cells over the keep-out's edge, so the
# check reads the legalized placement
check-floorplan: $(BUILD)/place_detail.def
	python3 scripts/check_floorplan.py $(BUILD)/place_detail.def --netlist $(BUILD)/synth/stap.v

# The cases in tests/cases break the floorplan rules on purpose. The die of
# the locked ceiling must fail on its starting utilization in particular.
check-floorplan-bad: $(BUILD)/synth/stap.v
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --netlist $(BUILD)/synth/stap.v; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
	  echo "check-floorplan-bad: failed as it must"; \
	fi
	@python3 scripts/check_floorplan.py tests/cases/floorplan_ceiling.def --netlist $(BUILD)/synth/stap.v \
	  > $(LOGS)/floorplan_ceiling.log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  echo "check-floorplan-bad: the check passed the die of the locked ceiling"; exit 1; \
	elif ! grep -q "^FAIL starting utilization .* more than one die step" $(LOGS)/floorplan_ceiling.log; then \
	  cat $(LOGS)/floorplan_ceiling.log; \
	  echo "check-floorplan-bad: the die of the locked ceiling failed, but not on its starting utilization"; exit 1; \
	else \
	  grep "^FAIL starting utilization" $(LOGS)/floorplan_ceiling.log; \
	  echo "check-floorplan-bad: the die of the locked ceiling failed as it must"; \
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

# Netlist of a stage, for the simulations of the layout
.PRECIOUS: $(STAMPS)/netlist_%
$(STAMPS)/netlist_%: $(BUILD)/%.odb flow/write_netlist.tcl FORCE
	$(stamp_inputs)
$(BUILD)/netlist/%.v: $(STAMPS)/netlist_%
	@mkdir -p $(BUILD)/netlist
	@STAGE=$* NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(LOGS)/netlist_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/netlist_$*.log; exit 1; }

picture: $(BUILD)/place_detail.def
	PICTURE_DEF=$(BUILD)/place_detail.def PICTURE_PNG=$(BUILD)/stap.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The routed layout, as doc/layout.png shows it
picture-final: $(BUILD)/final/stap.def
	PICTURE_DEF=$(BUILD)/final/stap.def PICTURE_PNG=$(BUILD)/stap_final.png PICTURE_RESOLUTION=1.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

# The CI flow ends at the stitched global placement, whose netlist is proved
flow-ci: design-checks check-floorplan check-floorplan-bad equivalence

# Own checks of the finished layout
REPORTS := $(BUILD)/reports
SIGNOFF_OUT := $(BUILD)/signoff
CLOCK_CORNERS := slow typical fast

check-layout: $(BUILD)/final/stap.def
	python3 scripts/check_floorplan.py --final $(BUILD)/final/stap.def

check-spares: $(BUILD)/final/stap.def
	@mkdir -p $(REPORTS)
	python3 scripts/check_spares.py $(BUILD)/final/stap.def --table $(REPORTS)/spares.csv

check-decap: $(BUILD)/final/stap.def
	python3 scripts/check_decap.py $(BUILD)/final/stap.def

$(REPORTS)/clocks.stamp: $(BUILD)/final/stap.def flow/clock_report.tcl flow/settings.tcl $(SDC_FILES)
	@for corner in $(CLOCK_CORNERS); do \
	  echo "flow: clock report at $$corner"; \
	  CORNER=$$corner $(LAYOUT) flow/clock_report.tcl > $(LOGS)/clocks_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/clocks_$$corner.log; exit 1; }; \
	done
	@touch $@

check-clocks: $(REPORTS)/clocks.stamp
	python3 scripts/check_clocks.py $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clocks_$(corner).txt)

# Power and IR of the BIST run's activity, to compare with the workload's
power-mbist: gds
	signoff run signoff/stap.toml -D power_mode=mbist -D power_run=test=mbist,period_ns=$(CORE_PERIOD_NS) \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns --only power,ir \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mbist_power

# The IR figures come from the last whole sign-off run and the BIST power run
check-ir:
	python3 scripts/check_ir.py $(SIGNOFF_OUT)/full/report.json --mbist $(SIGNOFF_OUT)/mbist_power/report.json

# The chip's layers and the keep-out: nothing on TopVia2 or TopMetal2,
# nothing inside the keep-out and nothing beyond the die
check-layers: $(BUILD)/final/stap.gds
	python3 scripts/check_layers.py $(BUILD)/final/stap.gds

# Paths between the clocks in shift, at both corners, each corner and
# constraint file in a session of its own: under the committed constraints
# every one meets setup and hold, and with both clocks on one edge
# (tests/cases/shift_one_edge.sdc) paths from fabric_clk to core_clk must
# miss hold
SHIFT_ORDER_JOBS := committed:constraints/stap_shift.sdc:slow committed:constraints/stap_shift.sdc:fast \
  one_edge:tests/cases/shift_one_edge.sdc:slow one_edge:tests/cases/shift_one_edge.sdc:fast

check-shift-order: $(BUILD)/final/stap.def
	@mkdir -p $(LOGS)
	@logs=""; pids=""; \
	for job in $(SHIFT_ORDER_JOBS); do \
	  set -- $$(echo $$job | tr : ' '); \
	  log=$(LOGS)/shift_order_$$1_$$3.log; logs="$$logs $$log"; \
	  LABEL=$$1 SDC=$$2 CORNER=$$3 $(LAYOUT) flow/shift_order.tcl > $$log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { for log in $$logs; do tail -5 $$log; done; exit 1; }; \
	python3 scripts/shift_order.py $$logs

own-checks: check-layout check-spares check-decap check-clocks check-ir check-layers check-reset-x check-mbist check-scan \
  check-shift-order

# The cases in tests/cases break each check on purpose
define must_fail
	@echo "$(1): a case that must fail"
	@if $(2); then echo "$(1): the check passed a bad case"; exit 1; else echo "$(1): failed as it must"; fi
endef

# A case that must fail with exactly the reasons in the file $(3)
define must_fail_as_listed
	@echo "$(1): a case that must fail"
	@$(2) > $(BUILD)/$(1).log 2>&1; status=$$?; cat $(BUILD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad case"; exit 1; fi; \
	if ! grep 'check: fail' $(BUILD)/$(1).log | diff $(3) -; then \
	  echo "$(1): the check failed, but not for the reasons in $(3)"; exit 1; fi; \
	echo "$(1): failed as it must, for the reasons in $(3)"
endef

own-checks-bad: check-floorplan-bad check-reset-x-bad check-mbist-bad check-scan-bad check-activity-bad
	$(call must_fail,check-spares,python3 scripts/check_spares.py tests/cases/spares_bad.def)
	$(call must_fail_as_listed,check-spares-used,python3 scripts/check_spares.py tests/cases/spares_used_bad.def,tests/cases/spares_used_bad.reasons)
	$(call must_fail,check-decap,python3 scripts/check_decap.py tests/cases/decap_bad.def)
	$(call must_fail,check-clocks,python3 scripts/check_clocks.py tests/cases/clocks_bad.txt)
	$(call must_fail,check-ir,python3 scripts/check_ir.py tests/cases/ir_bad.json)
	$(call must_fail,check-ir-mbist,python3 scripts/check_ir.py tests/cases/ir_bad.json --mbist tests/cases/ir_mbist_bad.json)
	@mkdir -p $(BUILD)
	@python3 scripts/write_gds_case.py chip-layers $(BUILD)/layers_chip.gds
	$(call must_fail_as_listed,check-layers-chip,python3 scripts/check_layers.py $(BUILD)/layers_chip.gds,tests/cases/layers_chip.reasons)
	@python3 scripts/write_gds_case.py keepout $(BUILD)/layers_keepout.gds
	$(call must_fail_as_listed,check-layers-keepout,python3 scripts/check_layers.py $(BUILD)/layers_keepout.gds,tests/cases/layers_keepout.reasons)

# Sign-off of the filled layout, then the checks of our own. Every part runs,
# and any failure fails the target. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
signoff: gds views
	@status=0; \
	signoff run signoff/stap.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory power-mbist || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Continuous integration: the locked limits, the design and its testbench,
# the flow through the stitched placement, and the early sign-off of the
# legalized placement. The sign-off's simulations (ci-bench) and the flow
# with the own checks (ci-flow) read nothing of each other's, so they run
# side by side; either failing fails the target. The flow's own targets
# stay in order (-j1) on THREADS, and the sign-off's simulations take
# CI_SIGNOFF_JOBS more, so that its builds and runs do not queue behind
# each other.
CI_SIGNOFF_JOBS ?= 8
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-bench ci-flow
	signoff run signoff/stap.toml --early $(BUILD)/place_detail.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

ci-bench:
	signoff run signoff/stap.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci

ci-flow:
	$(MAKE) --no-print-directory -j1 check-activity check-extra flow-ci own-checks-bad

# Simulations of the layout's netlists
include mk/netlist.mk
include mk/scan.mk
include mk/views.mk
include mk/activity.mk
include mk/extra.mk
include mk/power.mk
include mk/grade.mk
include mk/bridge.mk
