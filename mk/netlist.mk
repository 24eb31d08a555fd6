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

# The second reset run starts with 1 in every BIST compare flop of the 16 RAM wrappers.
# Its bad case takes the reset off the check stages and clocks bist_fail on the free
# clock, so bist_fail sets after the core reset.
BIST_ONES_LOADED := 128 of 128 BIST compare flops read 1 before reset
BIST_ONES_BAD := $(NETLIST_SIM)/reset_x_ones_bad/place_detail.v

.PHONY: check-reset-x check-reset-x-bad check-mbist check-mbist-bad

# Run a bench on a netlist; $(1) log name, $(2) bench, $(3) netlist, $(4) plusargs.
# The log ends with the exit status, which the verdict reads.
define netlist_run
	@mkdir -p $(NETLIST_SIM)
	@echo "netlist: $(notdir $(2)) on $(3)"
	@{ timeout $(NETLIST_WALL) $(SIMULATE_NETLIST) $(2) $(3) $(addprefix -v ,$(CELL_MODELS)) $(RAM_MODELS) $(4); \
	  echo "simulator exit $$?"; } 2>&1 | tee $(NETLIST_SIM)/$(1).log
endef

# Write the BIST compare flops of a netlist for the bench; $(1) run name, $(2) netlist
define bist_ones_flops
	@rm -rf $(NETLIST_SIM)/$(1) && mkdir -p $(NETLIST_SIM)/$(1)
	@python3 tests/gen_bist_reset.py include $(2) $(NETLIST_SIM)/$(1)/bist_ones.svh
endef

check-reset-x: $(NETLIST_FINAL) tb/netlist_reset_tb.sv scripts/netlist_verdict.py tests/gen_bist_reset.py
	$(call netlist_run,reset_x,tb/netlist_reset_tb.sv,$(NETLIST_FINAL))
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x.log
	$(call bist_ones_flops,reset_x_ones,$(NETLIST_FINAL))
	$(call netlist_run,reset_x_ones,tb/netlist_reset_tb.sv,$(NETLIST_FINAL),-DBIST_ONES +incdir+$(NETLIST_SIM)/reset_x_ones)
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x_ones.log --require '$(BIST_ONES_LOADED)'

check-mbist: $(NETLIST_FINAL) tb/netlist_mbist_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,mbist,tb/netlist_mbist_tb.sv,$(NETLIST_FINAL),$(MBIST_PLUSARGS))
	@python3 scripts/netlist_verdict.py mbist $(NETLIST_SIM)/mbist.log

# The bad cases run on the placed netlist, the only one that CI builds
check-reset-x-bad: $(NETLIST_PLACED) tb/netlist_reset_tb.sv scripts/netlist_verdict.py tests/gen_bist_reset.py
	$(call netlist_run,reset_x_bad,tb/netlist_reset_tb.sv,$(NETLIST_PLACED),+no_core_reset)
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x_bad.log \
	  --expect 'samples with an unknown output' --expect 'STATUS read data has unknown bits'
	$(call bist_ones_flops,reset_x_ones_bad,$(NETLIST_PLACED))
	@python3 tests/gen_bist_reset.py bad-netlist $(NETLIST_PLACED) $(BIST_ONES_BAD)
	$(call netlist_run,reset_x_ones_bad,tb/netlist_reset_tb.sv,$(BIST_ONES_BAD),-DBIST_ONES +incdir+$(NETLIST_SIM)/reset_x_ones_bad)
	@python3 scripts/netlist_verdict.py reset-x $(NETLIST_SIM)/reset_x_ones_bad.log \
	  --expect '$(BIST_ONES_LOADED)' --expect 'MBIST_STATUS reads 0x[0-9a-fx]{4}0000 after the core reset'

check-mbist-bad: $(NETLIST_PLACED) tb/netlist_mbist_tb.sv scripts/netlist_verdict.py
	$(call netlist_run,mbist_bad,tb/netlist_mbist_tb.sv,$(NETLIST_PLACED),+stuck_ram=$(STUCK_RAM) +stuck_at=0)
	@python3 scripts/netlist_verdict.py mbist $(NETLIST_SIM)/mbist_bad.log \
	  --expect 'mbist_done 1, mbist_fail 1' --expect 'MBIST_STATUS $(STUCK_STATUS), done 1, fail 1'
