# Tool command lines

THREADS ?= 4

# Synthesis: $(SYNTH) reads the SYNTH_* variables from the environment.
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route, timing in the layout: $(PNR) -log LOG SCRIPT
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Router hooks that the flow's scripts call by name, given as PNR_HOOKS
PNR_HOOKS = $(TOOLS_DIR)/route_hooks.tcl

# Equivalence of a netlist with its RTL: $(EQUIV) reads the EQUIV_* variables from the
# environment, and exits 0 if equal, 1 if not, 2 without an answer.
EQUIV_TOOL := eqcheck
EQUIV = python3 $(TOOLS_DIR)/equivalence.py

# Simulation: $(SIM) -f FILES.f --top BENCH --seed N
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim

# Gate-level netlists with the kit's functional cell models: $(SIM_GATES) -f FILES.f --top BENCH --seed N
SIM_GATES = $(SIM) --threads $(THREADS) --build-threads $(THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# Equivalence reference: $(SYNTH_REF) --top TOP --lib LIB -o REF.v FILES
SYNTH_REF = $(SYNTH_TOOL) ref --threads $(THREADS)

TOOLS_DIR ?= tools
