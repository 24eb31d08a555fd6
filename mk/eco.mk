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
