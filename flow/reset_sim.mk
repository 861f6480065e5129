# RESET SIMULATION
# Icarus runs from an unknown start, on the RTL and on the synthesized netlists of both levels.
RESET_SIM_DIR := $(PROJECT_ROOT)/build/reset_sim
RESET_SIM_SOURCES := scripts/reset_sim.tcl scripts/reset_sim.sv designs/egress_repacker.json $(wildcard rtl/macros/*.v)

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-bad
reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(RESET_SIM_SOURCES) $(RTL)
	mkdir -p $(RESET_SIM_DIR)
	tclsh scripts/reset_sim.tcl rtl 2>&1 | tee $(RESET_SIM_DIR)/rtl.log

reset-sim-netlist: $(RESET_SIM_SOURCES) $(TOP_NETLIST) $(PARTITION_NETLIST)
	mkdir -p $(RESET_SIM_DIR)
	tclsh scripts/reset_sim.tcl netlist 2>&1 | tee $(RESET_SIM_DIR)/netlist.log

# The bad case is a copy of the RTL without the reset of one control register. The target
# passes only when the simulation runs and names an unknown output.
RESET_SIM_BAD ?= tests/cases/reset_sim_running_no_reset.patch

reset-sim-bad: $(RESET_SIM_SOURCES) $(RTL) $(RESET_SIM_BAD)
	mkdir -p $(RESET_SIM_DIR)
	if tclsh scripts/reset_sim.tcl rtl $(RESET_SIM_BAD) > $(RESET_SIM_DIR)/bad.log 2>&1; then \
		cat $(RESET_SIM_DIR)/bad.log; echo "reset-sim-bad: $(RESET_SIM_BAD) passed the reset simulation"; exit 1; fi
	cat $(RESET_SIM_DIR)/bad.log
	grep -q '^RESET-SIM FAIL: ' $(RESET_SIM_DIR)/bad.log
	echo "reset-sim-bad: $(RESET_SIM_BAD) fails as it must"
