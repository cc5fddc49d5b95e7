# ------------------------------------------------------------------
# config.mk   OpenROAD-flow-scripts synthesis settings for sie
# ------------------------------------------------------------------

SIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = sie
export DESIGN_NICKNAME = sie

export VERILOG_FILES   = $(sort $(wildcard $(SIE_ROOT)/rtl/*.sv))
export SDC_FILE        = $(SIE_ROOT)/constraints/sie_func.sdc

# ------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------

# fakeram has one typical view, so both corners read it
SRAM_VIEWS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(SRAM_VIEWS)

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

export ASAP7_USE_VT     = LVT RVT SLVT

# The stock FAx1/HAxp5 adder map is slower than ABC's own adders at this clock
export ADDER_MAP_FILE   =

# Without the early ABC pass the tile's write-back path came out about 50 ps faster
export SYNTH_ARGS       = -noabc

# Keep every module, so register names carry their instance path
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
