export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = frame_builder
export PLATFORM = asap7
export PLATFORM_DIR ?= $(REPO_ROOT)/build/platform/asap7_m7

# sources
include $(REPO_ROOT)/flow/sources.mk
export VERILOG_FILES
export SDC_FILE = $(REPO_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# The slow corner maps the logic, and LVT comes first so that flops and clock
# buffers are LVT. RVT is loaded for the clock gate that the RTL instantiates.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# The stock adder map gives FAx1 and HAxp5 chains, which are too slow at 1 ns
# in the slow corner, so adders are left to the generic mapping.
export ADDER_MAP_FILE =
