export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export DESIGN_NAME = egress_partition
export DESIGN_NICKNAME = egress_partition

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PARTITION_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/egress_partition.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# Mapping at the slow corner with LVT first, so flops and clock buffers come out LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock full-adder map and ABC's area pass inside synth give slow carry chains at 909 ps,
# so both are off and the final ABC run maps for speed.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
