# HAND-OFF
# The views that chip integration takes, for each level: GDS, LEF, netlist, Liberty and SPEF of
# each corner, a standalone SDC of each mode and corner, and the pin order, with a manifest.
# A view is built from here only when it is missing. One that exists but is older than its
# level's final database fails the hand-off by name, so that no stage is started again.
# HANDOFF_RUN names the runs of both layouts, for example
# HANDOFF_RUN="top routing 5, partition routing 7".
HANDOFF_DIR := $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK := $(PROJECT_ROOT)/build/handoff_work
HANDOFF_BAD := $(PROJECT_ROOT)/build/handoff_bad
HANDOFF_LEVELS := egress_partition egress_repacker
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN ?=
HANDOFF_NETLISTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v)

# Sign-off's parasitics of each level. The partition's are extracted on their own for its views,
# and the top's are those of its full sign-off run.
HANDOFF_DB_egress_partition := $(PARTITION_DIR)/final.odb
HANDOFF_DB_egress_repacker := $(TOP_DIR)/final.odb
HANDOFF_SPEF_egress_partition := $(PARTITION_SIGNOFF_SPEF)
HANDOFF_SPEF_egress_repacker := $(PROJECT_ROOT)/build/signoff/egress_repacker/parasitics

HANDOFF_SOURCES_egress_partition := $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.v \
	$(PARTITION_VIEWS)/egress_partition.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/egress_partition_$(corner).lib $(PARTITION_SIGNOFF_SPEF)/$(corner).spef)
HANDOFF_SOURCES_egress_repacker := $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS)/egress_repacker.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/egress_repacker_$(corner).lib $(HANDOFF_SPEF_egress_repacker)/$(corner).spef)
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level)) $(HANDOFF_SOURCES_$(level)))

# $(call handoff_sdc_session,SCRIPT,LEVEL,MODE,CORNER,LOG,MORE SETTINGS)
define handoff_sdc_session
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_DB=$(HANDOFF_DB_$(2)) \
	HANDOFF_SPEF=$(HANDOFF_SPEF_$(2))/$(4).spef HANDOFF_PARTITION_LIB=$(PARTITION_VIEWS)/egress_partition_$(4).lib \
	HANDOFF_SDC_SOURCE=$(PROJECT_ROOT)/constraints/$(2).$(3).sdc \
	HANDOFF_SDC_OUTPUT=$(HANDOFF_DIR)/$(2)/$(2)_$(3)_$(4).sdc HANDOFF_SDC_STANDALONE=$(HANDOFF_DIR)/$(2)/$(2)_$(3)_$(4).sdc \
	HANDOFF_SDC_RECORD=$(HANDOFF_WORK)/$(2)_$(3)_$(4).slacks HANDOFF_WORK=$(HANDOFF_WORK) $(6) \
	openroad -no_init -threads $(NUM_CORES) -exit scripts/$(1).tcl > $(HANDOFF_WORK)/$(5).log 2>&1
endef

.PHONY: handoff handoff-sdc-check handoff-sdc-check-bad handoff-pin-order-bad
handoff: $(foreach file,$(HANDOFF_SOURCES),$(if $(wildcard $(file)),,$(file)))
	test -n "$(HANDOFF_RUN)" || { echo "HANDOFF FAIL: name the runs of both layouts in HANDOFF_RUN"; exit 1; }
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
		case $$level in \
			egress_partition) database=$(HANDOFF_DB_egress_partition); sources="$(HANDOFF_SOURCES_egress_partition)";; \
			egress_repacker) database=$(HANDOFF_DB_egress_repacker); sources="$(HANDOFF_SOURCES_egress_repacker)";; \
		esac; \
		for file in $$sources; do \
			if [ ! -f $$file ]; then echo "HANDOFF FAIL: $$file is missing"; status=1; \
			elif [ $$file -ot $$database ]; then echo "HANDOFF FAIL: $$file is older than $$database"; status=1; fi; \
		done; \
	done; \
	exit $$status
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level))

# LAYOUT, ABSTRACT AND NETLIST
	cp $(PARTITION_DIR)/final.gds $(HANDOFF_DIR)/egress_partition/egress_partition.gds
	cp $(PARTITION_DIR)/final.v $(HANDOFF_DIR)/egress_partition/egress_partition.v
	cp $(PARTITION_VIEWS)/egress_partition.lef $(HANDOFF_DIR)/egress_partition/
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/egress_repacker/egress_repacker.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/egress_repacker/egress_repacker.v
	cp $(TOP_VIEWS)/egress_repacker.lef $(HANDOFF_DIR)/egress_repacker/

# TIMING VIEWS AND PARASITICS
	for corner in $(HANDOFF_CORNERS); do \
		cp $(PARTITION_VIEWS)/egress_partition_$$corner.lib $(HANDOFF_DIR)/egress_partition/; \
		cp $(PARTITION_SIGNOFF_SPEF)/$$corner.spef $(HANDOFF_DIR)/egress_partition/egress_partition_$$corner.spef; \
		cp $(TOP_VIEWS)/egress_repacker_$$corner.lib $(HANDOFF_DIR)/egress_repacker/; \
		cp $(HANDOFF_SPEF_egress_repacker)/$$corner.spef $(HANDOFF_DIR)/egress_repacker/egress_repacker_$$corner.spef; \
	done

# PIN ORDER
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
		case $$level in \
			egress_partition) database=$(HANDOFF_DB_egress_partition);; \
			egress_repacker) database=$(HANDOFF_DB_egress_repacker);; \
		esac; \
		PIN_ORDER_DB=$$database PIN_ORDER_FILE=$(HANDOFF_DIR)/$$level/$${level}_pins.txt \
			openroad -no_init -exit scripts/pin_order.tcl > $(HANDOFF_WORK)/pins_$$level.log 2>&1 || status=1; \
		grep -H '^PASS\|^FAIL' $(HANDOFF_WORK)/pins_$$level.log || { echo "$$level: the pin order ended without a verdict"; status=1; }; \
	done; \
	exit $$status

# STANDALONE CONSTRAINTS
# One session for each level, mode and corner writes the SDC, and a fresh session on the same
# database reads it back and compares its port slacks with the committed SDC's.
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_sdc_session,handoff_sdc,$(level),$(mode),$(corner),sdc_$(level)_$(mode)_$(corner)) || status=1; \
		grep -H '^HANDOFF-SDC' $(HANDOFF_WORK)/sdc_$(level)_$(mode)_$(corner).log \
			|| { echo "$(level) $(mode) $(corner): the SDC session ended without a verdict"; status=1; };))) \
	exit $$status
	$(MAKE) --no-print-directory handoff-sdc-check

# MANIFEST
	scripts/manifest.sh $(HANDOFF_DIR) "$(HANDOFF_RUN)"

handoff-sdc-check:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_sdc_session,handoff_sdc_check,$(level),$(mode),$(corner),check_$(level)_$(mode)_$(corner)) || status=1; \
		grep -H '^largest\|^HANDOFF-SDC-CHECK' $(HANDOFF_WORK)/check_$(level)_$(mode)_$(corner).log \
			|| { echo "$(level) $(mode) $(corner): the check ended without a verdict"; status=1; };))) \
	exit $$status

# The bad case reads a 1 ps higher setup uncertainty after the partition's standalone SDC of the
# functional mode at SS. The check passes only when that session fails with figures that differ.
handoff-sdc-check-bad:
	$(call handoff_sdc_session,handoff_sdc_check,egress_partition,func,SS,bad_uncertainty,HANDOFF_SDC_EXTRA=tests/cases/handoff_sdc_uncertainty.sdc) \
		&& { echo "the SDC check passed with tests/cases/handoff_sdc_uncertainty.sdc"; exit 1; } || true
	grep 'DIFFERS$$\|^HANDOFF-SDC-CHECK' $(HANDOFF_WORK)/bad_uncertainty.log
	grep -q '^HANDOFF-SDC-CHECK FAIL: .* differ from the committed SDC' $(HANDOFF_WORK)/bad_uncertainty.log
	echo "the SDC check failed as expected with tests/cases/handoff_sdc_uncertainty.sdc"

# The bad case is a copy of the partition's database with two verdict lanes' pins swapped on the
# west edge. The check passes only when the pin order fails on them.
handoff-pin-order-bad:
	mkdir -p $(HANDOFF_BAD)
	PIN_ORDER_CASE_INPUT=$(PARTITION_DIR)/final.odb PIN_ORDER_CASE_OUTPUT=$(HANDOFF_BAD)/partition_swapped_lanes.odb \
		openroad -no_init -exit tests/cases/pin_order_swapped_lanes.tcl > $(HANDOFF_BAD)/case_swapped_lanes.log 2>&1
	PIN_ORDER_DB=$(HANDOFF_BAD)/partition_swapped_lanes.odb PIN_ORDER_FILE=$(HANDOFF_BAD)/partition_swapped_lanes_pins.txt \
		openroad -no_init -exit scripts/pin_order.tcl > $(HANDOFF_BAD)/pins_swapped_lanes.log 2>&1 \
		&& { echo "the pin order passed with two verdict lanes swapped"; exit 1; } || true
	grep '^FAIL' $(HANDOFF_BAD)/pins_swapped_lanes.log
	grep -q '^FAIL: west edge: .* (ingress 0) follows verdict_in_valid\[1\] (ingress 1)$$' $(HANDOFF_BAD)/pins_swapped_lanes.log
	echo "the pin order failed as expected with two verdict lanes swapped"

# ABSTRACT AGAINST FLAT TIMING
# The top's Liberty view of each corner against flat timing of both levels' sign-off netlists and
# parasitics, on port paths of every interface, with the hand-off SDC of the functional mode on
# both sides. A figure on which the view is more optimistic than flat timing by more than the
# margin fails.
HANDOFF_ABSTRACT_WORK := $(PROJECT_ROOT)/build/handoff_abstract
HANDOFF_ABSTRACT_MARGIN_PS ?= 5

# $(call handoff_abstract_session,SIDE,CORNER)
define handoff_abstract_session
	HANDOFF_ABSTRACT_SIDE=$(1) HANDOFF_ABSTRACT_CORNER=$(2) HANDOFF_ABSTRACT_WORK=$(HANDOFF_ABSTRACT_WORK) \
	HANDOFF_ABSTRACT_VIEW=$(HANDOFF_DIR)/egress_repacker/egress_repacker_$(2).lib \
	HANDOFF_ABSTRACT_TOP_NETLIST=$(HANDOFF_DIR)/egress_repacker/egress_repacker.v \
	HANDOFF_ABSTRACT_SDC=$(HANDOFF_DIR)/egress_repacker/egress_repacker_func_$(2).sdc \
	HANDOFF_ABSTRACT_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) HANDOFF_ABSTRACT_FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	HANDOFF_ABSTRACT_FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) HANDOFF_ABSTRACT_FLAT_PARTITION_SPEF_DIR=$(FLAT_PARTITION_SPEF_DIR) \
	HANDOFF_ABSTRACT_MARGIN_PS=$(HANDOFF_ABSTRACT_MARGIN_PS) \
	sta -no_init -threads $(NUM_CORES) -exit scripts/handoff_abstract_check.tcl > $(HANDOFF_ABSTRACT_WORK)/$(1)_$(2).log 2>&1
endef

.PHONY: handoff-abstract-check
handoff-abstract-check:
	rm -rf $(HANDOFF_ABSTRACT_WORK)
	mkdir -p $(HANDOFF_ABSTRACT_WORK)
	status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,abstract flat, \
		$(call handoff_abstract_session,$(side),$(corner)) || status=1; \
		grep -H '^HANDOFF-ABSTRACT' $(HANDOFF_ABSTRACT_WORK)/$(side)_$(corner).log \
			|| { echo "$(side) $(corner): the session ended without a verdict"; status=1; };)) \
	exit $$status
	status=0; \
	$(call handoff_abstract_session,table,all) || status=1; \
	cat $(HANDOFF_ABSTRACT_WORK)/table_all.log; \
	exit $$status
