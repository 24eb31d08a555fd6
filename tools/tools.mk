# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis reads its settings from SYNTH_DIR, SYNTH_SDC, RTL_FILES and THREADS
SYNTHESIS = $(GATESYN) tools/synth.tcl

# Layout runs one stage script and exits. Detailed routing may take more
# threads than the other stages.
LAYOUT = $(LAYPNR) -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
LAYOUT_ROUTE = $(LAYPNR) -threads $(ROUTE_THREADS) -exit

# Equivalence: $(1) is the proof folder, with its inputs in $(1)/in
define prove_equivalence
	@$(GATESYN) ref --top stap $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1
	@sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),"$(lib)",)|; s|,\]|]|' \
	  -e 's|@THREADS@|$(THREADS)|; s|@WALL@|$(EQUIVALENCE_WALL)|' tools/eqcheck.yaml > $(1)/job.yaml
	@cd $(1) && $(EQCHECK) --config job.yaml > proof.log 2>&1
endef

# Simulation in four states. A netlist runs on the kit's cell models with
# their timing left out.
POPPY ?= poppy
SIMULATE = $(POPPY) sim --timescale 1ns/1ps
# One thread each, for runs side by side
SIMULATE_SERIAL = $(SIMULATE) --threads 1 --build-threads 1
SIMULATE_NETLIST = $(SIMULATE) -nospecify --threads 1 --build-threads 1
