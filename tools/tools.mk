# Tool command lines

THREADS ?= 4

# Synthesis: $(SYNTH) reads the SYNTH_* variables from the environment.
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route, timing in the layout: $(PNR) -log LOG SCRIPT
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Equivalence: $(EQUIV) JOB.yaml
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL) --config

# Simulation: $(SIM) -f FILES.f --top BENCH --seed N
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim

# Equivalence reference: $(SYNTH_REF) --top TOP --lib LIB -o REF.v FILES
SYNTH_REF = $(SYNTH_TOOL) ref --threads $(THREADS)

TOOLS_DIR ?= tools
