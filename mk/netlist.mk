# Netlist simulations

NETLIST_SIM := $(BUILD)/netlist_sim
NETLIST_FINAL := $(BUILD)/final/stap.v
NETLIST_PLACED := $(BUILD)/netlist/place_detail.v
NETLIST_WALL ?= 600

CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
RAM_MODELS := $(foreach size,256x48 256x32 256x64 64x64,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# MBIST_VCD=1 dumps the nets of the final netlist during the BIST run
MBIST_VCD ?= 0
MBIST_PLUSARGS := $(if $(filter 1,$(MBIST_VCD)),+vcd=$(NETLIST_SIM)/mbist.vcd)

# The BIST bad case sticks bit 0 of RAM 5 at 0, which MBIST_STATUS shows in bit 21
# next to done and fail
STUCK_RAM := 5
STUCK_STATUS := 0x00200003

.PHONY: check-reset-x check-reset-x-bad check-mbist check-mbist-bad

# Run a bench on a netlist; $(1) log name, $(2) bench, $(3) netlist, $(4) plusargs.
# The log ends with the exit status, which the verdict reads.
define netlist_run
	@mkdir -p $(NETLIST_SIM)
	@echo "netlist: $(notdir $(2)) on $(3)"
	@{ timeout $(NETLIST_WALL) $(SIMULATE_NETLIST) $(2) $(3) $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(4); \
	  echo "simulator exit $$?"; } 2>&1 | tee $(NETLIST_SIM)/$(1).log
endef

check-reset-x: $(NETLIST_FINAL) tb/netlist_reset_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,reset_x,tb/netlist_reset_tb.sv,$(NETLIST_FINAL))
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x.log

check-mbist: $(NETLIST_FINAL) tb/netlist_mbist_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,mbist,tb/netlist_mbist_tb.sv,$(NETLIST_FINAL),$(MBIST_PLUSARGS))
	@python3 scripts/netlist_verdict.py mbist $(NETLIST_SIM)/mbist.log

# The bad cases run on the placed netlist, the only one that CI builds
check-reset-x-bad: $(NETLIST_PLACED) tb/netlist_reset_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,reset_x_bad,tb/netlist_reset_tb.sv,$(NETLIST_PLACED),+no_core_reset)
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x_bad.log \
	  --expect 'samples with an unknown output' --expect 'STATUS read data has unknown bits'

check-mbist-bad: $(NETLIST_PLACED) tb/netlist_mbist_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,mbist_bad,tb/netlist_mbist_tb.sv,$(NETLIST_PLACED),+stuck_ram=$(STUCK_RAM) +stuck_at=0)
	@python3 scripts/netlist_verdict.py mbist $(NETLIST_SIM)/mbist_bad.log \
	  --expect 'mbist_done 1, mbist_fail 1' --expect 'MBIST_STATUS $(STUCK_STATUS), done 1, fail 1'
