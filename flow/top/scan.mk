# TOP SCAN
# The chains are stitched on the placed database. The shift simulation runs on the netlist written
# from the stitched top, with the partition's netlist written from its own stitched database.
TOP_SCAN_INPUT ?= $(TOP_DIR)/3_place.odb
TOP_SCAN_OUTPUT ?= $(TOP_DIR)/4_scan.odb
export TOP_SCAN_INPUT TOP_SCAN_OUTPUT

$(TOP_SCAN_OUTPUT): $(TOP_SCAN_INPUT) flow/top/scan_stitch.tcl flow/top/verdict_region.tcl $(TOP_SDC) $(TOP_PARTITION_LIB_SLOW)
	$(call top_stage,scan_stitch)

# TOP_SCAN_SIM_CUT=CHAIN:POSITION simulates a copy whose flop at that position of that chain, counted
# through the partitions, has its scan input cut, and must fail. A flop inside a partition is cut in
# that instance alone. Verilator serves the top, since Icarus would take hours.
TOP_SCAN_SIM_CUT ?=
TOP_SCAN_SIM_DIR ?= $(TOP_DIR)/scan_sim$(if $(TOP_SCAN_SIM_CUT),_cut)

.PHONY: top-scan top-scan-sim
top-scan: $(TOP_SCAN_OUTPUT)

top-scan-sim: $(TOP_SCAN_OUTPUT) $(PARTITION_DIR)/scanned.odb scripts/scan_shift_sim.tcl scripts/scan_shift_sim.sv $(wildcard rtl/macros/*.v)
	mkdir -p $(TOP_DIR)/logs
	SCAN_SIM_ODB=$(TOP_SCAN_OUTPUT) SCAN_SIM_DIR=$(TOP_SCAN_SIM_DIR) SCAN_SIM_CUT=$(TOP_SCAN_SIM_CUT) \
		SCAN_SIM_BLOCKS=egress_partition=$(PARTITION_DIR)/scanned.odb \
		SCAN_SIM_SIMULATOR=verilator SCAN_SIM_JOBS=$(NUM_CORES) \
		openroad -no_init -exit scripts/scan_shift_sim.tcl 2>&1 | tee $(TOP_DIR)/logs/scan_sim$(if $(TOP_SCAN_SIM_CUT),_cut).log
