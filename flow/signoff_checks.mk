# SIGN-OFF RUNS OF BOTH LEVELS
# Each sign-off run writes its final netlist, database and SPEF under its --out folder.
SIGNOFF_PARTITION_OUT ?= $(PROJECT_ROOT)/build/signoff/egress_partition
SIGNOFF_TOP_OUT ?= $(PROJECT_ROOT)/build/signoff/egress_repacker

# FLAT TIMING
# One sta session for each mode and corner, on both levels' final netlists and SPEF. With both SPEF
# folders set empty the sessions run on pin loads alone, and they pass only with
# FLAT_TIMING_ALLOW_NO_PARASITICS=1. FLAT_TIMING_CLOCKS=ideal leaves the clock trees out, and
# such a session never passes.
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_PARTITION_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_PARTITION_SPEF_DIR ?= $(SIGNOFF_PARTITION_OUT)/parasitics
FLAT_TOP_SPEF_DIR ?= $(SIGNOFF_TOP_OUT)/parasitics
FLAT_TIMING_ALLOW_NO_PARASITICS ?= 0
FLAT_TIMING_CLOCKS ?= propagated
FLAT_TIMING_DIR := $(PROJECT_ROOT)/build/flat_timing
FLAT_TIMING_MODES := func shift
FLAT_TIMING_CORNERS := SS FF

# Arguments: mode, corner, extra SDC, name of the session's log and report folder.
define flat_timing_session
	FLAT_TIMING_MODE=$(1) FLAT_TIMING_CORNER=$(2) FLAT_TIMING_EXTRA_SDC=$(3) \
	FLAT_TIMING_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TIMING_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TIMING_PARTITION_SPEF_DIR=$(FLAT_PARTITION_SPEF_DIR) FLAT_TIMING_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) \
	FLAT_TIMING_ALLOW_NO_PARASITICS=$(FLAT_TIMING_ALLOW_NO_PARASITICS) FLAT_TIMING_CLOCKS=$(FLAT_TIMING_CLOCKS) \
	FLAT_TIMING_WORK_DIR=$(FLAT_TIMING_DIR) FLAT_TIMING_REPORT_DIR=$(FLAT_TIMING_DIR)/$(4) \
	sta -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_TIMING_DIR)/$(4).log
endef

.PHONY: flat-timing flat-timing-bad
flat-timing:
	mkdir -p $(FLAT_TIMING_DIR)
	status=0; \
	for mode in $(FLAT_TIMING_MODES); do \
		for corner in $(FLAT_TIMING_CORNERS); do \
			$(call flat_timing_session,$$mode,$$corner,,$${mode}_$$corner) || status=1; \
			grep -q '^FLAT-TIMING \(PASS$$\|FAIL\)' $(FLAT_TIMING_DIR)/$${mode}_$$corner.log \
				|| { echo "FLAT-TIMING FAIL: the $$mode $$corner session ended without a verdict"; status=1; }; \
		done; \
	done; \
	grep -H '^FLAT-TIMING\|^FAIL\|^run time' $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_DIR)/$(mode)_$(corner).log)); \
	exit $$status

# Each bad case is an SDC read after the mode's own, with the file of its session that must show
# the failure and the line that shows it. The target passes only when every case fails its
# session and leaves that line.
FLAT_TIMING_BAD_CASES := \
	tight_clock:bad_tight_clock.log:'^FAIL func SS: setup slack -' \
	unconstrained_output:bad_unconstrained_output/unconstrained_endpoints.txt:'^egress_data\[0\]$$'

flat-timing-bad:
	mkdir -p $(FLAT_TIMING_DIR)
	status=0; \
	for entry in $(FLAT_TIMING_BAD_CASES); do \
		case=$${entry%%:*}; \
		shows=$${entry#*:}; \
		shows=$${shows%%:*}; \
		expected=$${entry#*:*:}; \
		$(call flat_timing_session,func,SS,tests/cases/flat_timing_$$case.sdc,bad_$$case) \
			&& { echo "flat timing passed with tests/cases/flat_timing_$$case.sdc"; status=1; continue; }; \
		if grep -q "$$expected" $(FLAT_TIMING_DIR)/$$shows; then \
			echo "flat timing failed as expected with tests/cases/flat_timing_$$case.sdc"; \
		else \
			echo "flat timing failed with tests/cases/flat_timing_$$case.sdc, but $$shows has no line matching $$expected"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# CLOCK THROUGH BOTH LEVELS
# Insertion, skew and clock slew of clk_core from the top's pin to every register and macro clock
# pin of both levels, one sta session for each mode and corner, on the same netlists and SPEF as
# flat timing. With both SPEF folders set empty a session passes only with
# CLOCK_HIERARCHY_ALLOW_NO_PARASITICS=1. The limits may be lowered, never raised.
CLOCK_HIERARCHY_ALLOW_NO_PARASITICS ?= 0
CLOCK_HIERARCHY_MAX_INSERTION_PS ?= 600
CLOCK_HIERARCHY_MAX_SKEW_PS ?= 100
CLOCK_HIERARCHY_MAX_SLEW_PS ?=
CLOCK_HIERARCHY_DIR := $(PROJECT_ROOT)/build/clock_hierarchy
CLOCK_HIERARCHY_MODES := func shift
CLOCK_HIERARCHY_CORNERS := SS FF

# Arguments: mode, corner, extra SDC, name of the session's log and report folder, and settings
# that replace those above.
define clock_hierarchy_session
	CLOCK_HIERARCHY_MODE=$(1) CLOCK_HIERARCHY_CORNER=$(2) CLOCK_HIERARCHY_EXTRA_SDC=$(3) \
	CLOCK_HIERARCHY_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) CLOCK_HIERARCHY_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	CLOCK_HIERARCHY_PARTITION_SPEF_DIR=$(FLAT_PARTITION_SPEF_DIR) CLOCK_HIERARCHY_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) \
	CLOCK_HIERARCHY_ALLOW_NO_PARASITICS=$(CLOCK_HIERARCHY_ALLOW_NO_PARASITICS) \
	CLOCK_HIERARCHY_MAX_INSERTION_PS=$(CLOCK_HIERARCHY_MAX_INSERTION_PS) \
	CLOCK_HIERARCHY_MAX_SKEW_PS=$(CLOCK_HIERARCHY_MAX_SKEW_PS) CLOCK_HIERARCHY_MAX_SLEW_PS=$(CLOCK_HIERARCHY_MAX_SLEW_PS) \
	CLOCK_HIERARCHY_WORK_DIR=$(CLOCK_HIERARCHY_DIR) CLOCK_HIERARCHY_REPORT_DIR=$(CLOCK_HIERARCHY_DIR)/$(4) $(5) \
	sta -no_init -threads $(NUM_CORES) -exit scripts/clock_report_hierarchy.tcl 2>&1 | tee $(CLOCK_HIERARCHY_DIR)/$(4).log
endef

.PHONY: clock-report-hierarchy clock-report-hierarchy-bad
clock-report-hierarchy:
	mkdir -p $(CLOCK_HIERARCHY_DIR)
	status=0; \
	for mode in $(CLOCK_HIERARCHY_MODES); do \
		for corner in $(CLOCK_HIERARCHY_CORNERS); do \
			$(call clock_hierarchy_session,$$mode,$$corner,,$${mode}_$$corner) || status=1; \
			grep -q '^CLOCK-HIERARCHY \(PASS$$\|FAIL\)' $(CLOCK_HIERARCHY_DIR)/$${mode}_$$corner.log \
				|| { echo "CLOCK-HIERARCHY FAIL: the $$mode $$corner session ended without a verdict"; status=1; }; \
		done; \
	done; \
	grep -H '^insertion\|^skew\|^worst clock slew\|^CLOCK-HIERARCHY\|^FAIL\|^run time' \
		$(foreach mode,$(CLOCK_HIERARCHY_MODES),$(foreach corner,$(CLOCK_HIERARCHY_CORNERS),$(CLOCK_HIERARCHY_DIR)/$(mode)_$(corner).log)); \
	exit $$status

# Each bad case must fail its session and leave the line that names its cause. The first reads a
# clock-path slew limit from tests/cases after the mode's SDC, and the second reads no SPEF.
clock-report-hierarchy-bad:
	mkdir -p $(CLOCK_HIERARCHY_DIR)
	status=0; \
	$(call clock_hierarchy_session,func,SS,tests/cases/clock_hierarchy_slew_limit.sdc,bad_slew_limit) \
		&& { echo "the clock report passed with tests/cases/clock_hierarchy_slew_limit.sdc"; status=1; }; \
	if grep -q '^FAIL func SS: [0-9]* clock tree pins of clk_core over the 10.0 ps clock slew limit$$' \
		$(CLOCK_HIERARCHY_DIR)/bad_slew_limit.log; then \
		echo "the clock report failed as expected on the slew limit of tests/cases/clock_hierarchy_slew_limit.sdc"; \
	else \
		echo "bad_slew_limit.log has no failure on the 10 ps clock slew limit"; \
		status=1; \
	fi; \
	$(call clock_hierarchy_session,func,SS,,bad_no_parasitics,CLOCK_HIERARCHY_PARTITION_SPEF_DIR= CLOCK_HIERARCHY_TOP_SPEF_DIR=) \
		&& { echo "the clock report passed without SPEF"; status=1; }; \
	if grep -q '^FAIL func SS: no parasitics were read' $(CLOCK_HIERARCHY_DIR)/bad_no_parasitics.log; then \
		echo "the clock report failed as expected without SPEF"; \
	else \
		echo "bad_no_parasitics.log has no failure on the missing SPEF"; \
		status=1; \
	fi; \
	exit $$status

# SLVT SHARE
CHECK_SLVT_PARTITION_DB ?= $(SIGNOFF_PARTITION_OUT)/layout/final.odb
CHECK_SLVT_TOP_DB ?= $(SIGNOFF_TOP_OUT)/layout/final.odb
CHECK_SLVT_DIR := $(PROJECT_ROOT)/build/check_slvt

.PHONY: check-slvt check-slvt-bad
check-slvt:
	mkdir -p $(CHECK_SLVT_DIR)
	CHECK_SLVT_PARTITION_DB=$(CHECK_SLVT_PARTITION_DB) CHECK_SLVT_TOP_DB=$(CHECK_SLVT_TOP_DB) \
		openroad -no_init -exit scripts/check_slvt.tcl 2>&1 | tee $(CHECK_SLVT_DIR)/check_slvt.log

# The bad case is a copy of the partition's database with every RVT cell swapped for SLVT. The
# target passes only when the check fails on the partition's share.
check-slvt-bad:
	mkdir -p $(CHECK_SLVT_DIR)
	CHECK_SLVT_CASE_INPUT=$(CHECK_SLVT_PARTITION_DB) CHECK_SLVT_CASE_OUTPUT=$(CHECK_SLVT_DIR)/partition_rvt_to_slvt.odb \
		openroad -no_init -exit tests/cases/check_slvt_rvt_to_slvt.tcl 2>&1 | tee $(CHECK_SLVT_DIR)/case_rvt_to_slvt.log
	if CHECK_SLVT_PARTITION_DB=$(CHECK_SLVT_DIR)/partition_rvt_to_slvt.odb CHECK_SLVT_TOP_DB=$(CHECK_SLVT_TOP_DB) \
		openroad -no_init -exit scripts/check_slvt.tcl 2>&1 | tee $(CHECK_SLVT_DIR)/bad_rvt_to_slvt.log; then \
		echo "the SLVT check passed with every partition cell in RVT swapped for SLVT"; \
		exit 1; \
	fi
	grep -q '^FAIL: egress_partition SLVT share' $(CHECK_SLVT_DIR)/bad_rvt_to_slvt.log
	echo "the SLVT check failed as expected on the partition's share"
include flow/routed_bench.mk

# RESET QUALIFIERS
# A flop of the top that takes a signal which a reset pin asserts at once must settle while that
# pin is held, or the flops that take it can decide apart and stay so. The partition is read as a
# black box, and the kit's Liberty declares the clock gate and the macros inside the partition.
CHECK_RESET_QUALIFIERS_DIR := $(PROJECT_ROOT)/build/check_reset_qualifiers
CHECK_RESET_QUALIFIERS_LIBERTY := $(foreach file,asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeregfile_64x64.lib \
	fakeram_256x64.lib,--liberty $(PLATFORM_DIR)/lib/NLDM/$(file))

.PHONY: check-reset-qualifiers check-reset-qualifiers-bad
check-reset-qualifiers: $(PLATFORM_CONFIG)
	mkdir -p $(CHECK_RESET_QUALIFIERS_DIR)
	python3 scripts/check_reset_qualifiers.py --design designs/egress_repacker.json $(CHECK_RESET_QUALIFIERS_LIBERTY) \
		--blackbox egress_partition:rst --work $(CHECK_RESET_QUALIFIERS_DIR)/design 2>&1 \
		| tee $(CHECK_RESET_QUALIFIERS_DIR)/design.log

# The bad case is a clk_reg port whose acknowledge and read-data clock gate are qualified by a copy
# of the core reset that rst_core_n asserts at once. The target passes only when the check fails
# on that case and names the acknowledge and the read data.
CHECK_RESET_QUALIFIERS_BAD := tests/cases/reset_qualifier_async_copy.sv

check-reset-qualifiers-bad: $(PLATFORM_CONFIG)
	mkdir -p $(CHECK_RESET_QUALIFIERS_DIR)
	if python3 scripts/check_reset_qualifiers.py --top reset_qualifier_async_copy --files $(CHECK_RESET_QUALIFIERS_BAD) \
		$(CHECK_RESET_QUALIFIERS_LIBERTY) --work $(CHECK_RESET_QUALIFIERS_DIR)/bad > $(CHECK_RESET_QUALIFIERS_DIR)/bad.log 2>&1; then \
		cat $(CHECK_RESET_QUALIFIERS_DIR)/bad.log; \
		echo "the reset qualifier check passed on $(CHECK_RESET_QUALIFIERS_BAD)"; \
		exit 1; \
	fi
	cat $(CHECK_RESET_QUALIFIERS_DIR)/bad.log
	grep -q '^FINDING: reg_ack (clk_reg) takes core_sync_n at D and enable,' $(CHECK_RESET_QUALIFIERS_DIR)/bad.log
	grep -q '^FINDING: reg_rdata\[3\] (clk_reg) takes core_sync_n at enable of clock gate u_rdata_gate,' \
		$(CHECK_RESET_QUALIFIERS_DIR)/bad.log
	grep -q '^RESET-QUALIFIERS FAIL: 5 capture points ' $(CHECK_RESET_QUALIFIERS_DIR)/bad.log
	echo "the reset qualifier check failed as expected on $(CHECK_RESET_QUALIFIERS_BAD)"

# VERDICT HOP
# What one feedthrough hop of the routed partition is made of: each feedthrough net's length by
# layer, per-layer resistance and capacitance fitted on sign-off's SPEF at SS, the global route's
# horizontal guides across the pin column, and the timing of one repeater over the hop's width of M6
# for comparison. It reports and judges nothing.
HOP_DIR := $(PROJECT_ROOT)/build/hop
HOP_ODB ?= $(PARTITION_DIR)/final.odb
HOP_GRT_ODB ?= $(PARTITION_DIR)/grt.odb
HOP_SPEF ?= $(SIGNOFF_PARTITION_OUT)/parasitics/SS.spef

.PHONY: hop-report
hop-report:
	mkdir -p $(HOP_DIR)
	HOP_ODB=$(HOP_ODB) openroad -no_init -exit scripts/hop_lengths.tcl > $(HOP_DIR)/lengths.log 2>&1
	HOP_GRT_ODB=$(HOP_GRT_ODB) openroad -no_init -exit scripts/hop_guides.tcl > $(HOP_DIR)/guides.log 2>&1
	$(PYTHON_EXE) scripts/hop_report.py $(HOP_DIR)/lengths.log $(HOP_SPEF) $(HOP_DIR)/reference.spef \
		--guides $(HOP_DIR)/guides.log \
		| tee $(HOP_DIR)/hop_report.txt
	HOP_REFERENCE_SPEF=$(HOP_DIR)/reference.spef sta -no_init -exit scripts/hop_reference.tcl 2>&1 \
		| tee -a $(HOP_DIR)/hop_report.txt
