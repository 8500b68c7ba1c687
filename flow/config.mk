# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for cuero_lzd
# ==============================================================================

CUERO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cuero_lzd
export PLATFORM    = asap7

# ==============================================================================
# Synthesis
# ==============================================================================

# RTL list, as the design description gives it
CUERO_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(CUERO_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(CUERO_ROOT)/,$(CUERO_RTL_FILES))

export SDC_FILE = $(CUERO_ROOT)/constraints/cuero_lzd.sdc

# SystemVerilog front end
# The slang front end elaborates every file at once and keeps the kit cells that the wrappers instantiate as black boxes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Library corner and threshold voltages
# Synthesis maps at the slow corner, which sets timing. LVT comes first, so flops and clock buffers are LVT;
# RVT is loaded for the port driver BUFx2_ASAP7_75t_R, and SLVT is offered to the mapper within the SLVT share.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The kit's adder map builds ripple chains of FAx1 and HAxp5, so it is left empty and adders take the flow's
# Kogge-Stone carry map and ABC. Yosys's own generic ABC pass inside synth is skipped.
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
