export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export DESIGN_NAME = egress_repacker
export DESIGN_NICKNAME = egress_repacker

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/egress_repacker.func.sdc

# PARTITIONS
# The partition is hardened on its own, so the top keeps only its ports here. Its RTL is still read,
# and the macros' Liberty lets the frontend resolve the memories inside it.
export SYNTH_BLACKBOXES = egress_partition
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
