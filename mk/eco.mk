# Release 1.2: the overrun interrupt as a metal-only ECO on release 1.1

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/overrun_irq_rtl.patch $(wildcard eco/overrun_irq_bench.patch)

.PHONY: eco-src eco-synth

# Apply the patches to a copy of the frozen RTL and bench
$(ECO_BUILD)/stamps/src: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) FORCE
	$(stamp_inputs)
$(ECO_SRC)/stamp: $(ECO_BUILD)/stamps/src
	@echo "eco: patching a copy of the RTL and bench"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@touch $@
eco-src: $(ECO_SRC)/stamp

# Synthesize the patched RTL: the netlist that the ECO layout is proved equal to
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/stamp tools/synth.tcl $(SDC_FILES) FORCE
	@mkdir -p $(dir $@) $(LOGS)
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/synth/stap.v: $(ECO_BUILD)/stamps/synth
	@echo "eco: synthesis of the patched RTL"
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	@SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_SDC=constraints/stap_func.sdc RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTHESIS) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
eco-synth: $(ECO_BUILD)/synth/stap.v

# The ECO runs on release 1.1's final database. Each step redoes only when
# the content of its inputs changes.
ECO_FINAL := $(ECO_BUILD)/final
ECO_LOGS := $(ECO_BUILD)/logs
ECO_LAYOUT_ENV := ECO_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/final/stap.odb BUILD_DIR=$(BUILD)

.PHONY: eco-layout eco-gds eco-compare-gds eco-picture eco-spares-ir

define eco_stamp
	@mkdir -p $(dir $@) $(ECO_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Take the spare cells and reconnect them
$(ECO_BUILD)/stamps/patch: $(BUILD)/final/stap.def eco/patch.tcl flow/settings.tcl FORCE
	$(eco_stamp)
$(ECO_BUILD)/patched.def: $(ECO_BUILD)/stamps/patch
	@echo "eco: patch"
	@$(ECO_LAYOUT_ENV) $(LAYOUT) eco/patch.tcl > $(ECO_LOGS)/patch.log 2>&1 || { tail -20 $(ECO_LOGS)/patch.log; exit 1; }
	@grep '^ECO: [a-z_]* *spare_\|^ECO: .*changed nets\|^ECO: .*skipped' $(ECO_LOGS)/patch.log

# Route the changed nets with every other net held
$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/patched.def eco/route.tcl flow/settings.tcl FORCE
	$(eco_stamp)
$(ECO_BUILD)/routed_scratch.def: $(ECO_BUILD)/stamps/route
	@echo "eco: route"
	@$(ECO_LAYOUT_ENV) $(LAYOUT_ROUTE) eco/route.tcl > $(ECO_LOGS)/route.log 2>&1 || { tail -20 $(ECO_LOGS)/route.log; exit 1; }
	@grep '^ECO route\|Number of violations' $(ECO_LOGS)/route.log | tail -4

# Splice the routed nets into the patched layout, then write the database and
# netlist and time the result
$(ECO_BUILD)/stamps/finish: $(ECO_BUILD)/routed_scratch.def scripts/splice_def.py eco/finish.tcl flow/timing.tcl FORCE
	$(eco_stamp)
$(ECO_FINAL)/stap.def: $(ECO_BUILD)/stamps/finish
	@echo "eco: finish"
	@mkdir -p $(ECO_FINAL)
	@python3 scripts/splice_def.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routed_scratch.def \
	  $(ECO_BUILD)/changed_nets.txt $@ > $(ECO_LOGS)/splice.log 2>&1 || { cat $(ECO_LOGS)/splice.log; rm -f $@; exit 1; }
	@$(ECO_LAYOUT_ENV) $(LAYOUT) eco/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || { tail -20 $(ECO_LOGS)/finish.log; rm -f $@; exit 1; }
	@grep '^ECO finish\|^SLACK' $(ECO_LOGS)/finish.log

eco-layout: $(ECO_FINAL)/stap.def

# Merge the GDS and fill it as release 1.1 was
$(ECO_BUILD)/stamps/gds: $(ECO_FINAL)/stap.def flow/gds.py FORCE
	$(eco_stamp)
$(ECO_FINAL)/stap.gds: $(ECO_BUILD)/stamps/gds
	@echo "eco: gds"
	@FINAL_DEF=$(ECO_FINAL)/stap.def FINAL_GDS=$@ \
	  klayout -b -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^Fill\|^Wrote' $(ECO_LOGS)/gds.log

eco-gds: $(ECO_FINAL)/stap.gds

# Compare the GDS with release 1.1's, layer by layer: the layers that differ
# are the masks to remake
eco-compare-gds: $(ECO_FINAL)/stap.gds $(BUILD)/final/stap.gds scripts/compare_gds.py
	python3 scripts/compare_gds.py $(BUILD)/final/stap.gds $(ECO_FINAL)/stap.gds --report $(ECO_BUILD)/reports/layers.txt

# Checks of the ECO layout, run by the same rules as release 1.1's with the
# build folder set to the ECO's. The finished layout is taken as it stands,
# so that no rule of release 1.1's flow builds into the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_BUILD)/signoff LIBERTY_RELEASE=1.2 \
  -o $(ECO_FINAL)/stap.def -o $(ECO_FINAL)/stap.gds
ECO_SCAN_PATTERNS ?= 16
ECO_OWN_CHECKS := check-layout check-spares check-decap check-clocks check-layers check-reset-x check-mbist \
  check-lef check-liberty check-ir

.PHONY: eco-views eco-check-scan eco-check-scan-bad eco-check-views eco-own-checks eco-power-mbist eco-signoff eco-ci

eco-views: $(ECO_FINAL)/stap.gds
	@$(ECO_MAKE) views

# The ECO keeps the block's outline and pins, so its LEF abstract must hold
# release 1.1's pins and shapes. The timing models are compared and reported.
eco-check-views: eco-views views scripts/compare_lef.py scripts/compare_liberty.py
	@echo "eco: views against release 1.1"
	@python3 scripts/compare_lef.py $(BUILD)/views/stap.lef $(ECO_BUILD)/views/stap.lef
	@for corner in slow typical fast; do \
	  echo "eco: $$corner timing model against release 1.1's"; \
	  python3 scripts/compare_liberty.py $(BUILD)/views/stap_$$corner.lib $(ECO_BUILD)/views/stap_$$corner.lib || exit 1; \
	done
	$(call must_fail_for,compare-lef-bad,python3 scripts/compare_lef.py $(BUILD)/views/stap.lef tests/cases/lef_bad.lef,\
	  'pin scan_out.7. is missing' 'pin test_mode differs')

# The ECO's flops are held in reset in test mode and join no chain, so the
# chains are release 1.1's. Shift through each of them in the ECO netlist and
# compare the capture with release 1.1's placed netlist.
eco-check-scan: $(ECO_FINAL)/stap.def $(SCAN_CHAINS) $(PLACED_NETLIST)
	@$(SCAN_CHECK) --out $(ECO_BUILD)/scan_sim --netlist final=$(ECO_FINAL)/stap.v --netlist place_detail=$(PLACED_NETLIST)

# Out of the chains, the ECO's flops hold in scan whatever the logic left,
# which a tester can't know. Both cases give them an unknown next state. Held
# in reset in test mode, as built, they must capture no unknown bit. The bad
# case joins their resets to the core reset alone, as in the first plan, and
# the check must find the unknown bits that they pass on.
ECO_SCAN_CASES := $(ECO_BUILD)/scan_sim_cases

eco-check-scan-bad: $(ECO_FINAL)/stap.def $(SCAN_CHAINS) $(PLACED_NETLIST) scripts/eco_scan_case.py
	@mkdir -p $(ECO_SCAN_CASES)
	@python3 scripts/eco_scan_case.py $(ECO_FINAL)/stap.v $(ECO_SCAN_CASES)/held.v
	@python3 scripts/eco_scan_case.py --unheld $(ECO_FINAL)/stap.v $(ECO_SCAN_CASES)/unheld.v
	@$(SCAN_CHECK) --out $(ECO_SCAN_CASES)/held --patterns $(ECO_SCAN_PATTERNS) --netlist held=$(ECO_SCAN_CASES)/held.v \
	  > $(ECO_SCAN_CASES)/held.log 2>&1; \
	if tail -1 $(ECO_SCAN_CASES)/held.log | grep -qx 'scan check: pass'; then \
	  echo "eco-check-scan-bad: held in reset, the flops pass on no unknown bit"; \
	else \
	  tail -20 $(ECO_SCAN_CASES)/held.log; echo "eco-check-scan-bad: the held flops failed the check"; exit 1; \
	fi
	@$(SCAN_CHECK) --out $(ECO_SCAN_CASES)/unheld --patterns $(ECO_SCAN_PATTERNS) --netlist unheld=$(ECO_SCAN_CASES)/unheld.v \
	  > $(ECO_SCAN_CASES)/unheld.log 2>&1; \
	if tail -1 $(ECO_SCAN_CASES)/unheld.log | grep -qx 'scan check: fail' \
	    && grep '^FAIL .*unknown' $(ECO_SCAN_CASES)/unheld.log; then \
	  echo "eco-check-scan-bad: reset by the core reset alone, the case failed as it must"; \
	else \
	  tail -20 $(ECO_SCAN_CASES)/unheld.log; echo "eco-check-scan-bad: the check did not find the unknown capture"; exit 1; \
	fi

eco-power-mbist: $(ECO_FINAL)/stap.gds
	signoff run signoff/stap_eco.toml -D power_mode=mbist -D power_run=test=mbist \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns --only power,ir \
	  -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff/mbist_power

eco-own-checks: eco-compare-gds eco-check-scan eco-check-scan-bad eco-check-views
	@$(ECO_MAKE) -k $(ECO_OWN_CHECKS) check-activity RTL_FILES="$(ECO_RTL_FILES)"

# Sign-off of the ECO layout, then the own checks on it
eco-signoff: eco-src eco-synth eco-gds eco-views
	@status=0; \
	signoff run signoff/stap_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory eco-power-mbist || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

# Continuous integration of the patched copy: the lock, the design and the
# bench
eco-ci: eco-src
	signoff run signoff/stap_eco.toml --only lock,design,bench -j $(THREADS) --out $(ECO_BUILD)/signoff/ci

# Pictures of the ECO layout: the whole block, and the changed nets alone
# around the interrupt registers
ECO_PICTURE_AREA ?= 1000 0 1900 560

eco-picture: $(ECO_FINAL)/stap.def
	@PICTURE_DEF=$(ECO_FINAL)/stap.def PICTURE_PNG=$(ECO_BUILD)/stap_final.png PICTURE_RESOLUTION=2.625 \
	  QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) openroad -exit flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1
	@PICTURE_DEF=$(ECO_BUILD)/routed_scratch.def PICTURE_PNG=$(ECO_BUILD)/eco_nets.png PICTURE_RESOLUTION=1.0 \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) \
	  openroad -exit eco/picture.tcl > $(ECO_LOGS)/picture_nets.log 2>&1
	@ls $(ECO_BUILD)/stap_final.png $(ECO_BUILD)/eco_nets.png

# The page of spares and supply, from the ECO's layout and sign-off runs
eco-spares-ir: $(ECO_FINAL)/stap.def
	@$(ECO_MAKE) spares-ir SPARES_IR_RUN="$(SPARES_IR_RUN)"
