NAREW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME     = narew_acl
export DESIGN_NICKNAME = narew_acl
export PLATFORM        = asap7
export NAREW_RTL      ?= $(sort $(wildcard $(NAREW_ROOT)/rtl/*.sv))
export VERILOG_FILES   = $(NAREW_RTL)
export SDC_FILE        = $(NAREW_ROOT)/constraints/narew_acl_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# The first threshold gives the flops, ties and clock buffers. RVT is loaded for the
# port driver cell that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# SYNTHESIS
# SystemVerilog packages and interfaces need the slang front end.
export SYNTH_HDL_FRONTEND     = slang
# Flat, so that ABC works across the unit boundaries; the floorplan finds the macros by
# their hierarchical names, which flattening keeps.
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export SYNTH_ARGS             = -noabc
# The stock full-adder map gives slow carry chains at this period, so adders go through ABC.
export ADDER_MAP_FILE         =
