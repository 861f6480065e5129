# FULL SIGN-OFF
# make signoff builds both levels to GDS and their views, runs the sign-off command on the partition
# and then on the top, and then the project's own checks. scripts/signoff.sh runs every step even
# when an earlier one fails, and ends with a table of results.
.PHONY: signoff signoff-partition signoff-top
signoff-partition: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds
	mkdir -p build
	signoff run signoff/egress_partition.toml -j $(NUM_CORES) 2>&1 | tee build/signoff-partition.log

signoff-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds abstract
	mkdir -p build
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) 2>&1 | tee build/signoff-top.log

signoff:
	scripts/signoff.sh

include flow/handoff.mk
