# Simulation commands

SIM_THREADS ?= 4

# simulate FILELIST TOP
# Four-state run of RTL and a testbench. Exit 1 on $error or a failed assertion.
simulate = poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# simulate_netlist FILELIST TOP
# Gate level from X with the kit's cell models, their timing off.
simulate_netlist = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Entry points for the scripts, which pass SIM_FILES and SIM_TOP
sim-rtl:
	$(call simulate,$(SIM_FILES),$(SIM_TOP))

sim-netlist:
	$(call simulate_netlist,$(SIM_FILES),$(SIM_TOP))

.PHONY: sim-rtl sim-netlist
