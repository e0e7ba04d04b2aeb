export DESIGN_NAME = asrc_core
export DESIGN_NICKNAME = asrc_core
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/asrc_core.json))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/asrc_core.func.sdc

# MEMORIES
# The platform folder carries no 256x32 view, so both macros come from the PDK's own SRAM library.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# SYNTHESIS
# ABC maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8138
export ABC_AREA = 1
# The partition is flattened so that constants and copies are removed across modules. The flow finds instances by
# path, so the flattened names keep the hierarchy separator of the hierarchical netlist.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_MINIMUM_KEEP_SIZE = 0
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
