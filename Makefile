SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
# A recipe that fails takes its target with it. The top's SS view session stopped after
# write_timing_model had written the view, and a later make call took that view, without its
# derates and input-slew tables, as up to date for the hand-off (closure run 5).
.DELETE_ON_ERROR:
.DEFAULT_GOAL := partition

PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
PLATFORM_DIR := $(PROJECT_ROOT)/build/platform/asap7
export PROJECT_ROOT FLOW_HOME NUM_CORES PLATFORM_DIR

# RTL
# Macro models under rtl/macros are for simulation only.
RTL := rtl/egr_pkg.sv $(filter-out rtl/egr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)
export PARTITION_RTL TOP_RTL

# PLATFORM
PLATFORM_CONFIG := $(PLATFORM_DIR)/config.mk

$(PLATFORM_CONFIG): flow/platform/make_platform.sh
	flow/platform/make_platform.sh $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_CONFIG)

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin and is kept out so that every flop can be swapped for SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_WORK := $(PROJECT_ROOT)/build/synth
ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory WORK_HOME=$(SYNTH_WORK) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES)

PARTITION_NETLIST := $(SYNTH_WORK)/results/asap7/egress_partition/base/1_2_yosys.v
TOP_NETLIST := $(SYNTH_WORK)/results/asap7/egress_repacker/base/1_2_yosys.v
export PARTITION_NETLIST TOP_NETLIST

$(PARTITION_NETLIST): $(PARTITION_RTL) flow/synth/egress_partition.mk constraints/egress_partition.func.sdc $(PLATFORM_CONFIG)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/synth/egress_partition.mk $@

$(TOP_NETLIST): $(TOP_RTL) flow/synth/egress_repacker.mk constraints/egress_repacker.func.sdc $(PLATFORM_CONFIG)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/synth/egress_repacker.mk $@

.PHONY: synth-partition synth-top
synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)

# PARTITION STAGES
# Each stage is one OpenROAD session that reads the last database and writes its own.
PARTITION_DIR := $(PROJECT_ROOT)/build/partition
export PARTITION_DIR
PARTITION_COMMON := flow/partition/libraries.tcl flow/clock_gate_liberty.tcl constraints/egress_partition.func.sdc

define openroad_stage
	mkdir -p $(PARTITION_DIR)/logs
	/usr/bin/time -f '$(1) %e s' -o $(PARTITION_DIR)/logs/$(1).time \
		openroad -no_init -threads $(NUM_CORES) -exit flow/partition/$(1).tcl 2>&1 | tee $(PARTITION_DIR)/logs/$(1).log
	cat $(PARTITION_DIR)/logs/$(1).time
endef

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_NETLIST) flow/partition/floorplan.tcl $(PARTITION_COMMON)
	$(call openroad_stage,floorplan)

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/floorplan.odb flow/partition/pdn.tcl flow/partition/macro_box.tcl
	$(call openroad_stage,pdn)

$(PARTITION_DIR)/placed.odb: $(PARTITION_DIR)/pdn.odb flow/partition/place.tcl flow/partition/scan_swap.tcl $(PARTITION_COMMON)
	$(call openroad_stage,place)

.PHONY: floorplan pdn place partition
floorplan: $(PARTITION_DIR)/floorplan.odb
pdn: $(PARTITION_DIR)/pdn.odb
place: $(PARTITION_DIR)/placed.odb
partition: place

include flow/partition/scan.mk
include flow/partition/cts.mk
include flow/route/route.mk

# PARTITION ROUTING
PARTITION_SESSION := flow/partition/session.tcl
PARTITION_LOGS := $(PARTITION_DIR)/logs

$(PARTITION_DIR)/grt.odb: $(PARTITION_DIR)/cts.odb flow/route/global_route.tcl $(PARTITION_SESSION) $(PARTITION_COMMON) constraints/egress_partition.shift.sdc
	$(call route_stage,global_route,$(PARTITION_SESSION),$<,$@,$(PARTITION_LOGS))

$(PARTITION_DIR)/routed.odb: $(PARTITION_DIR)/grt.odb flow/route/detail_route.tcl
	$(call route_stage,detail_route,$(PARTITION_SESSION),$<,$@,$(PARTITION_LOGS))

$(PARTITION_DIR)/eco.odb: $(PARTITION_DIR)/routed.odb flow/route/eco.tcl $(PARTITION_SESSION)
	$(call route_stage,eco,$(PARTITION_SESSION),$<,$@,$(PARTITION_LOGS))

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/eco.odb flow/route/finish.tcl flow/partition/sram_pin_ends.tcl flow/partition/macro_box.tcl
	$(call route_stage,finish,$(PARTITION_SESSION),$<,$@,$(PARTITION_LOGS),ROUTE_EDITS=flow/partition/sram_pin_ends.tcl)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb flow/route/route.mk
	$(call stream_gds,egress_partition,$(PARTITION_DIR)/final.def,$@,$(STD_CELL_LEFS) $(SRAM_LEFS),$(STD_CELL_GDS),$(PARTITION_LOGS))

.PHONY: partition-grt partition-route partition-eco partition-final partition-gds
partition-grt: $(PARTITION_DIR)/grt.odb
partition-route: $(PARTITION_DIR)/routed.odb
partition-eco: $(PARTITION_DIR)/eco.odb
partition-final: $(PARTITION_DIR)/final.odb
partition-gds: $(PARTITION_DIR)/final.gds

# PARTITION VIEWS FOR THE TOP
# One session a corner, and the slow corner's session also writes the LEF abstract. The views of
# the final database serve the top's flow and sign-off. CI builds the top's floorplan and grid on
# early views written from the placed database, which have the same outline and pins.
PARTITION_VIEWS := $(PARTITION_DIR)/views
PARTITION_EARLY_VIEWS := $(PARTITION_DIR)/early_views
PARTITION_CORNERS := SS TT FF

# The final views are timed on sign-off's own parasitics, extracted by its parasitics check alone
# into a folder of their own.
PARTITION_SIGNOFF_SPEF := $(PARTITION_DIR)/signoff_parasitics/parasitics

$(PARTITION_SIGNOFF_SPEF)/SS.spef: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds
	signoff run signoff/egress_partition.toml -j $(NUM_CORES) --only parasitics --out $(PARTITION_DIR)/signoff_parasitics
	test -f $@

$(PARTITION_SIGNOFF_SPEF)/TT.spef $(PARTITION_SIGNOFF_SPEF)/FF.spef: $(PARTITION_SIGNOFF_SPEF)/SS.spef

# $(call partition_view,SOURCE,VIEWS,PARASITICS,CORNER)
define partition_view
	mkdir -p $(PARTITION_DIR)/logs
	ABSTRACT_SOURCE=$(1) ABSTRACT_VIEWS=$(2) ABSTRACT_PARASITICS=$(3) ABSTRACT_CORNER=$(4) \
		ABSTRACT_SPEF=$(PARTITION_SIGNOFF_SPEF)/$(4).spef \
		openroad -no_init -threads $(NUM_CORES) -exit flow/partition/abstract.tcl 2>&1 \
		| tee $(PARTITION_DIR)/logs/abstract_$(notdir $(2))_$(4).log
endef

$(PARTITION_VIEWS)/egress_partition_%.lib: $(PARTITION_DIR)/final.odb $(PARTITION_SIGNOFF_SPEF)/%.spef flow/partition/abstract.tcl flow/derated_view.tcl $(PARTITION_COMMON)
	$(call partition_view,$<,$(PARTITION_VIEWS),signoff,$*)

$(PARTITION_EARLY_VIEWS)/egress_partition_%.lib: $(PARTITION_DIR)/placed.odb flow/partition/abstract.tcl flow/derated_view.tcl $(PARTITION_COMMON)
	$(call partition_view,$<,$(PARTITION_EARLY_VIEWS),placement,$*)

$(PARTITION_VIEWS)/egress_partition.lef: $(PARTITION_VIEWS)/egress_partition_SS.lib
$(PARTITION_EARLY_VIEWS)/egress_partition.lef: $(PARTITION_EARLY_VIEWS)/egress_partition_SS.lib

.PHONY: abstract early-abstract
abstract: $(PARTITION_VIEWS)/egress_partition.lef $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS)/egress_partition_$(corner).lib)
early-abstract: $(PARTITION_EARLY_VIEWS)/egress_partition.lef $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_EARLY_VIEWS)/egress_partition_$(corner).lib)

# CHECKS
# The withdrawn 128x64 register file must be in no netlist that the flow writes and in no view of
# the run-time platform copy. The netlists are not built from here: one that is missing fails the
# check by name. The partition's check in CI runs before the top is synthesized, so it reads the
# partition's synthesized netlist alone.
CHECK_128X64_NETLISTS = $(PARTITION_NETLIST) $(TOP_NETLIST) $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v \
	$(HANDOFF_NETLISTS)
CHECK_128X64_BAD_DIR := $(PROJECT_ROOT)/build/handoff_bad
CHECK_128X64_KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: check-128x64 check-128x64-bad check-partition check-partition-floorplan
check-128x64:
	tclsh scripts/check_no_128x64.tcl -platform $(PLATFORM_DIR) $(CHECK_128X64_NETLISTS)

check-partition: CHECK_128X64_NETLISTS = $(PARTITION_NETLIST)

# Three bad cases, each of which must fail on the line that names it: a netlist with an instance of
# the register file, a platform copy whose LEF folder holds the kit's LEF of it, and one with its
# Liberty compressed under another name. The scratch copies link the other folders of the platform.
check-128x64-bad:
	rm -rf $(CHECK_128X64_BAD_DIR)/platform_lef $(CHECK_128X64_BAD_DIR)/platform_lib
	mkdir -p $(CHECK_128X64_BAD_DIR)/platform_lef $(CHECK_128X64_BAD_DIR)/platform_lib/lib
	cp -r $(PLATFORM_DIR)/lef $(CHECK_128X64_BAD_DIR)/platform_lef/lef
	cp $(CHECK_128X64_KIT)/lef/fakeregfile_128x64.lef $(CHECK_128X64_BAD_DIR)/platform_lef/lef/
	ln -s $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/gds $(PLATFORM_DIR)/verilog $(CHECK_128X64_BAD_DIR)/platform_lef/
	ln -s $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/gds $(PLATFORM_DIR)/verilog $(CHECK_128X64_BAD_DIR)/platform_lib/
	ln -s $(PLATFORM_DIR)/lib/NLDM $(CHECK_128X64_BAD_DIR)/platform_lib/lib/NLDM
	mkdir -p $(CHECK_128X64_BAD_DIR)/platform_lib/lib/extra
	gzip -c $(CHECK_128X64_KIT)/lib/NLDM/fakeregfile_128x64.lib > $(CHECK_128X64_BAD_DIR)/platform_lib/lib/extra/asap7_extra_views.lib.gz
	status=0; \
	for entry in \
		'tests/cases/check_128x64_regfile.v:instance u_bank is a fakeregfile_128x64$$' \
		'-platform $(CHECK_128X64_BAD_DIR)/platform_lef:the platform copy holds .*/lef/fakeregfile_128x64.lef$$' \
		'-platform $(CHECK_128X64_BAD_DIR)/platform_lib:Liberty file .*/asap7_extra_views.lib.gz names fakeregfile_128x64$$'; do \
		arguments=$${entry%%:*}; \
		expected=$${entry#*:}; \
		if tclsh scripts/check_no_128x64.tcl $$arguments > $(CHECK_128X64_BAD_DIR)/check.log 2>&1; then \
			cat $(CHECK_128X64_BAD_DIR)/check.log; \
			echo "the check passed on $$arguments"; \
			status=1; \
		elif grep -q "^FAIL: .*$$expected" $(CHECK_128X64_BAD_DIR)/check.log; then \
			grep "^FAIL: .*$$expected" $(CHECK_128X64_BAD_DIR)/check.log; \
			echo "the check failed as expected on $$arguments"; \
		else \
			cat $(CHECK_128X64_BAD_DIR)/check.log; \
			echo "the check failed on $$arguments, but not with $$expected"; \
			status=1; \
		fi; \
	done; \
	exit $$status

CHECK_DB_STAGE ?= placed

check-partition-floorplan: $(PARTITION_DIR)/$(CHECK_DB_STAGE).odb
	CHECK_ODB=$< openroad -no_init -threads $(NUM_CORES) -exit scripts/check_partition_floorplan.tcl 2>&1 \
		| tee $(PARTITION_DIR)/logs/check_floorplan.log

check-partition: check-128x64 check-partition-floorplan

# SIGN-OFF
.PHONY: early-partition
early-partition: $(PARTITION_DIR)/placed.odb
	signoff run signoff/egress_partition.toml -j $(NUM_CORES) --early $(PARTITION_DIR)/placed.odb \
		--out build/signoff-early-partition

# MODEL
# The protocol models run outside CI (rumur from Debian's packages).
include model/murphi/Makefile.inc

# CONTINUOUS INTEGRATION

include flow/top/top.mk
include flow/reset_sim.mk
include flow/signoff.mk
include flow/signoff_checks.mk

.PHONY: ci ci-bench ci-mutants ci-partition
ci-bench:
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff-bench

ci-mutants:
	signoff run signoff/egress_repacker.toml -j $(NUM_CORES) --only mutants --out build/signoff-mutants

ci-partition: place check-partition early-partition

ci:
	scripts/ci.sh
