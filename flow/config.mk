# ORFS synthesis of thistle_dir for asap7
export DESIGN_NAME     = thistle_dir
export DESIGN_NICKNAME = thistle_dir
export PLATFORM        = asap7

export PROJECT_DIR  := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping at the slow corner
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map gives FAx1 and HAxp5 chains that are too slow at SS, and
# synth -noabc leaves the whole mapping to the speed script below.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Register arrays such as the pending table's masks may be inferred as memories
# and then mapped to flops, which is what we want at this size.
export SYNTH_MEMORY_MAX_BITS = 16384
