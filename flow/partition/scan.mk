# PARTITION SCAN
# The chains are stitched on the placed database, and the shift simulation runs on the netlist
# written from the stitched one.
$(PARTITION_DIR)/scanned.odb: $(PARTITION_DIR)/placed.odb flow/partition/scan_stitch.tcl $(PARTITION_COMMON)
	$(call openroad_stage,scan_stitch)

# SCAN_SIM_CUT=CHAIN:POSITION simulates a copy of the netlist whose flop at that position of that
# chain has its scan input cut, and must fail.
SCAN_SIM_CUT ?=

.PHONY: scan scan-sim
scan: $(PARTITION_DIR)/scanned.odb

scan-sim: $(PARTITION_DIR)/scanned.odb scripts/scan_shift_sim.tcl scripts/scan_shift_sim.sv $(wildcard rtl/macros/*.v)
	mkdir -p $(PARTITION_DIR)/logs
	SCAN_SIM_ODB=$(PARTITION_DIR)/scanned.odb SCAN_SIM_DIR=$(PARTITION_DIR)/scan_sim$(if $(SCAN_SIM_CUT),_cut) SCAN_SIM_CUT=$(SCAN_SIM_CUT) \
		openroad -no_init -exit scripts/scan_shift_sim.tcl 2>&1 | tee $(PARTITION_DIR)/logs/scan_sim$(if $(SCAN_SIM_CUT),_cut).log
