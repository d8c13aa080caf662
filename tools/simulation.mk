# Simulator options for the testbench and the four-state checks

# One run, compiled and simulated in four states: $(SIM_BENCH) -f FILES.f --top TOP --seed N +PLUSARGS
SIM_BENCH = $(SIM) --threads 1 --build-threads $(THREADS)
