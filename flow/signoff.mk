# FULL SIGN-OFF
# make signoff builds both levels to GDS and their views, runs the sign-off command on the partition
# and then on the top, and then the project's own checks. scripts/signoff.sh runs every step even
# when an earlier one fails, and ends with a table of results.
.PHONY: signoff signoff-partition signoff-top signoff-partition-release signoff-top-release
signoff-partition: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds
	mkdir -p build
	signoff run signoff/egress_partition.toml -j $(NUM_CORES) 2>&1 | tee build/signoff-partition.log

signoff-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds abstract
	mkdir -p build
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) 2>&1 | tee build/signoff-top.log

# The release bars, with nothing allowed open, in folders of their own beside the runs above.
signoff-partition-release: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds
	mkdir -p build
	signoff run signoff/egress_partition.toml -j $(NUM_CORES) --release --out build/signoff_release/egress_partition \
		2>&1 | tee build/signoff-partition-release.log

signoff-top-release: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds abstract
	mkdir -p build
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) --release --out build/signoff_release/egress_repacker \
		2>&1 | tee build/signoff-top-release.log

# SIGNOFF_RELEASE=1 adds both release runs.
signoff:
	scripts/signoff.sh

include flow/handoff.mk
