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

# HAND-OFF
# The views that chip integration takes, for each level: GDS, LEF, Liberty and SPEF for each corner,
# the netlist, the constraints of both modes and the pin order.
HANDOFF_DIR := $(PROJECT_ROOT)/build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff
handoff: $(PARTITION_DIR)/final.gds abstract $(TOP_DIR)/final.gds top-abstract scripts/pin_order.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/egress_partition $(HANDOFF_DIR)/egress_repacker
	cp $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.v $(PARTITION_VIEWS)/egress_partition.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/egress_partition_$(corner).lib $(PARTITION_VIEWS)/egress_partition_$(corner).spef) \
		constraints/egress_partition.func.sdc constraints/egress_partition.shift.sdc $(HANDOFF_DIR)/egress_partition/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS)/egress_repacker.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/egress_repacker_$(corner).lib $(TOP_VIEWS)/egress_repacker_$(corner).spef) \
		constraints/egress_repacker.func.sdc constraints/egress_repacker.shift.sdc $(HANDOFF_DIR)/egress_repacker/
	PIN_ORDER_DB=$(PARTITION_DIR)/final.odb PIN_ORDER_FILE=$(HANDOFF_DIR)/egress_partition/pin_order.txt \
		openroad -no_init -exit scripts/pin_order.tcl
	PIN_ORDER_DB=$(TOP_DIR)/final.odb PIN_ORDER_FILE=$(HANDOFF_DIR)/egress_repacker/pin_order.txt \
		openroad -no_init -exit scripts/pin_order.tcl
	cd $(HANDOFF_DIR) && find . -type f | sort
