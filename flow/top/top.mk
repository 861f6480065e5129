# TOP STAGES
# Each stage is one OpenROAD session that reads the last database and writes its own. The top is
# placed with the partition's abstract: its LEF, and its Liberty view of each corner.
TOP_DIR := $(PROJECT_ROOT)/build/top
TOP_PARTITION_LEF ?= $(PARTITION_VIEWS)/egress_partition.lef
TOP_PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/egress_partition_SS.lib
TOP_PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/egress_partition_FF.lib
TOP_SCAN_SWAP ?= $(PROJECT_ROOT)/flow/partition/scan_swap.tcl
TOP_SDC := $(PROJECT_ROOT)/constraints/egress_repacker.func.sdc
TOP_PORT_BUFFER := BUFx2_ASAP7_75t_L

TOP_SETTINGS := \
	TOP_PLATFORM=$(PLATFORM_DIR) \
	TOP_NETLIST=$(TOP_NETLIST) \
	TOP_RESULTS=$(TOP_DIR) \
	TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_PARTITION_LIB_SLOW=$(TOP_PARTITION_LIB_SLOW) \
	TOP_PARTITION_LIB_FAST=$(TOP_PARTITION_LIB_FAST) \
	TOP_SCAN_SWAP=$(TOP_SCAN_SWAP) \
	TOP_SDC=$(TOP_SDC) \
	TOP_TAP_CELL=TAPCELL_ASAP7_75t_L \
	TOP_PORT_BUFFER=$(TOP_PORT_BUFFER)

define top_stage
	mkdir -p $(TOP_DIR)/logs
	$(TOP_SETTINGS) /usr/bin/time -f '$(1) %e s' -o $(TOP_DIR)/logs/$(1).time \
		openroad -no_init -threads $(NUM_CORES) -exit flow/top/$(1).tcl 2>&1 | tee $(TOP_DIR)/logs/$(1).log
	cat $(TOP_DIR)/logs/$(1).time
endef

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_PARTITION_LEF) $(TOP_SCAN_SWAP) flow/top/floorplan.tcl $(PLATFORM_CONFIG)
	$(call top_stage,floorplan)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl
	$(call top_stage,pdn)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb flow/top/place.tcl $(TOP_SDC) $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST)
	$(call top_stage,place)

.PHONY: top-floorplan top-pdn top-place top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top: top-place

# TOP CHECKS
# Both take the latest stage's database unless TOP_CHECK_DB names one.
TOP_LATEST = $$(for stage in 3_place 2_pdn 1_floorplan; do \
	if [ -f $(TOP_DIR)/$$stage.odb ]; then echo $(TOP_DIR)/$$stage.odb; break; fi; done)

.PHONY: check-top-floorplan early-top
check-top-floorplan: $(TOP_DIR)/1_floorplan.odb
	mkdir -p $(TOP_DIR)/logs
	TOP_CHECK_DB=$(or $(TOP_CHECK_DB),$(TOP_LATEST)) TOP_PORT_BUFFER=$(TOP_PORT_BUFFER) openroad -no_init -exit scripts/check_top_floorplan.tcl 2>&1 \
		| tee $(TOP_DIR)/logs/check_floorplan.log

early-top: $(TOP_DIR)/1_floorplan.odb $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST)
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) --early $(or $(TOP_CHECK_DB),$(TOP_LATEST)) \
		--out build/signoff-early-top

# CONTINUOUS INTEGRATION
# CI does not place the top: it builds its floorplan and grid on the partition's abstract, holds
# them to the floorplan targets and runs the early sign-off on them.
.PHONY: ci-top
ci-top: TOP_CHECK_DB = $(TOP_DIR)/2_pdn.odb
ci-top: top-pdn check-top-floorplan early-top
CI_TARGETS += ci-top
