# ROUTED-NETLIST TESTBENCH
# Every run of the bench on the routed netlists of both levels together (the top's final netlist with
# the partition's in all eight places), built by Verilator with the kit's cell models, our functional
# models of its sequential cells and the memory models, from random and all-ones start states.
ROUTED_BENCH_TOP_NETLIST ?= $(PROJECT_ROOT)/build/top/final.v
ROUTED_BENCH_PARTITION_NETLIST ?= $(PROJECT_ROOT)/build/partition/final.v
ROUTED_BENCH_STARTS ?= random:1 random:2 random:3 ones
ROUTED_BENCH_TIMEOUT ?= 300
ROUTED_BENCH_DIR := $(PROJECT_ROOT)/build/routed_bench

# Arguments: work folder, top netlist, partition netlist, and settings that replace those above.
define routed_bench_session
	ROUTED_BENCH_WORK=$(1) ROUTED_BENCH_TOP_NETLIST=$(2) ROUTED_BENCH_PARTITION_NETLIST=$(3) \
	ROUTED_BENCH_STARTS='$(ROUTED_BENCH_STARTS)' ROUTED_BENCH_TIMEOUT=$(ROUTED_BENCH_TIMEOUT) $(4) \
	tclsh scripts/routed_bench.tcl
endef

.PHONY: routed-bench routed-bench-bad
routed-bench:
	mkdir -p $(ROUTED_BENCH_DIR)
	$(call routed_bench_session,$(ROUTED_BENCH_DIR)/routed,$(ROUTED_BENCH_TOP_NETLIST),$(ROUTED_BENCH_PARTITION_NETLIST)) \
		2>&1 | tee $(ROUTED_BENCH_DIR)/routed_bench.log

# Each bad case must fail the target and leave the line that names its cause:
#  - a missing top netlist,
#  - the partition's hold buffer on xbar_data[37] with its input tied high, so the bit is stuck at 1,
#  - partition 5's rst tied low in the top's netlist, so that partition is never reset,
#  - a zero start, as in an RTL run, which the start-state check rejects,
#  - a time limit of 1 s a run on the good model,
#  - functional scan flop models with D and SI swapped, which the comparison with the kit's
#    models must reject before the model is built.
# The netlist and model cases are edited copies under the build folder.
ROUTED_BENCH_BAD := $(ROUTED_BENCH_DIR)/bad
ROUTED_BENCH_STUCK_PATTERN := \.A(xbar_data\[37\])
ROUTED_BENCH_NO_RESET_PATTERN := \.rst(\\g_partition\[5\]\.partition_rst )

# Arguments: case, extra settings, work folder, top netlist, partition netlist, line that must appear.
define routed_bench_bad_case
	if $(call routed_bench_session,$(3),$(4),$(5),ROUTED_BENCH_LOG_DIR=$(ROUTED_BENCH_BAD)/$(1) $(2)) \
		> $(ROUTED_BENCH_BAD)/$(1).log 2>&1; then \
		echo "routed-bench-bad: case $(1) passed"; status=1; \
	elif grep -q $(6) $(ROUTED_BENCH_BAD)/$(1).log; then \
		echo "routed-bench-bad: case $(1) failed as it must"; grep -m 3 $(6) $(ROUTED_BENCH_BAD)/$(1).log; \
	else \
		echo "routed-bench-bad: case $(1) failed, but $(1).log has no line matching $(6)"; status=1; \
	fi
endef

routed-bench-bad:
	mkdir -p $(ROUTED_BENCH_BAD)
	test "$$(grep -c '$(ROUTED_BENCH_STUCK_PATTERN)' $(ROUTED_BENCH_PARTITION_NETLIST))" -eq 1
	sed 's/$(ROUTED_BENCH_STUCK_PATTERN)/.A(1'\''b1)/' $(ROUTED_BENCH_PARTITION_NETLIST) > $(ROUTED_BENCH_BAD)/partition_stuck.v
	test "$$(grep -c '$(ROUTED_BENCH_NO_RESET_PATTERN)' $(ROUTED_BENCH_TOP_NETLIST))" -eq 1
	sed 's/$(ROUTED_BENCH_NO_RESET_PATTERN)/.rst(1'\''b0)/' $(ROUTED_BENCH_TOP_NETLIST) > $(ROUTED_BENCH_BAD)/top_no_reset.v
	test "$$(grep -c 'state <= SE ? SI : D;' tb/cells/asap7_sequential_cells.v)" -eq 1
	sed 's/state <= SE ? SI : D;/state <= SE ? D : SI;/' tb/cells/asap7_sequential_cells.v > $(ROUTED_BENCH_BAD)/swapped_scan_cells.v
	status=0; \
	$(call routed_bench_bad_case,missing_netlist,,$(ROUTED_BENCH_BAD)/missing_netlist,$(ROUTED_BENCH_BAD)/none/final.v,$(ROUTED_BENCH_PARTITION_NETLIST),'^routed bench: no netlist '); \
	$(call routed_bench_bad_case,stuck_data,ROUTED_BENCH_STARTS=random:1,$(ROUTED_BENCH_BAD)/stuck_data,$(ROUTED_BENCH_TOP_NETLIST),$(ROUTED_BENCH_BAD)/partition_stuck.v,': FAIL .BENCH FAIL'); \
	$(call routed_bench_bad_case,no_reset,ROUTED_BENCH_STARTS=random:1,$(ROUTED_BENCH_BAD)/no_reset,$(ROUTED_BENCH_BAD)/top_no_reset.v,$(ROUTED_BENCH_PARTITION_NETLIST),'START-STATE FAIL: core outputs not at their reset values'); \
	$(call routed_bench_bad_case,zero_start,ROUTED_BENCH_STARTS=zeros,$(ROUTED_BENCH_DIR)/routed,$(ROUTED_BENCH_TOP_NETLIST),$(ROUTED_BENCH_PARTITION_NETLIST),'START-STATE FAIL: every core output was at its reset value'); \
	$(call routed_bench_bad_case,time_limit,ROUTED_BENCH_STARTS=ones ROUTED_BENCH_TIMEOUT=1,$(ROUTED_BENCH_DIR)/routed,$(ROUTED_BENCH_TOP_NETLIST),$(ROUTED_BENCH_PARTITION_NETLIST),'timed out after 1 s'); \
	$(call routed_bench_bad_case,swapped_scan_model,ROUTED_BENCH_CELL_MODELS=$(ROUTED_BENCH_BAD)/swapped_scan_cells.v,$(ROUTED_BENCH_BAD)/swapped_scan_model,$(ROUTED_BENCH_TOP_NETLIST),$(ROUTED_BENCH_PARTITION_NETLIST),'^routed bench: CELL MISMATCH'); \
	exit $$status
