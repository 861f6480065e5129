# PARTITION CLOCK TREE
# The tree is built on the stitched database, so that hold repair sees the scan paths.
PARTITION_DIR ?= $(CURDIR)/build/partition
CTS_INPUT ?= scanned.odb
export CTS_INPUT

$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/$(CTS_INPUT) flow/partition/cts.tcl $(PARTITION_COMMON) constraints/egress_partition.shift.sdc
	$(call openroad_stage,cts)

.PHONY: cts
cts: $(PARTITION_DIR)/cts.odb

# CLOCK REPORT
# Insertion delay, skew and clock slew of the partition's core clock, at SS and at FF, each in a
# session of its own. The limits are the partition's shares of the specification's, and may be
# lowered to see the check fail.
CLOCK_REPORT_DB ?= $(PARTITION_DIR)/cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_MAX_INSERTION_PS ?= 260
CLOCK_MAX_SKEW_PS ?= 60
CLOCK_MAX_SLEW_PS ?=

.PHONY: clock-report
clock-report: $(CLOCK_REPORT_DB)
	mkdir -p $(PARTITION_DIR)/logs
	status=0; \
	for corner in SS FF; do \
		CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_REPORT_CORNER=$$corner \
		CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
		CLOCK_MAX_SLEW_PS=$(CLOCK_MAX_SLEW_PS) \
		openroad -no_init -threads $(NUM_CORES) -exit scripts/clock_report.tcl 2>&1 \
			| tee $(PARTITION_DIR)/logs/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status
