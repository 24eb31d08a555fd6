# Release 1.2: the overrun interrupt as a metal-only ECO on release 1.1

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/overrun_irq_rtl.patch $(wildcard eco/overrun_irq_bench.patch)

.PHONY: eco-src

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
