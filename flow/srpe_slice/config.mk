export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = srpe_slice
export DESIGN_NICKNAME = srpe_slice
export PLATFORM = asap7

# SOURCES
SLICE_UNITS = srpe_pkg srpe_slice slice_io slice_lookup walk_table miss_buffer \
              page_walker slice_mgmt mem_desc mem_way clock_gate
export VERILOG_FILES ?= $(foreach unit,$(SLICE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/srpe_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# The slow corner maps for the clock that sign-off times. LVT comes first, so it
# gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
