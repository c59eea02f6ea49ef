export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = srpe
export DESIGN_NICKNAME = srpe
export PLATFORM = asap7

# SOURCES
# The slice comes in as its hardened view, so none of its own sources is read.
SLICE_SOURCES = srpe_slice slice_io slice_lookup walk_table miss_buffer page_walker \
                slice_mgmt mem_desc mem_way
export VERILOG_FILES ?= $(filter-out $(foreach unit,$(SLICE_SOURCES),$(PROJECT_ROOT)/rtl/$(unit).sv), \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/srpe.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED SLICE
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/build/srpe_slice/srpe_slice.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/srpe_slice/srpe_slice.lib

# SYNTHESIS
# The slow corner maps for the clock that sign-off times. LVT comes first, so it
# gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/srpe/canonicalize.tcl
