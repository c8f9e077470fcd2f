export DESIGN_NAME = cta_tile
export PLATFORM = asap7
export NUM_CORES ?= 6

# SOURCES
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cta_tile.json'))['files']))")
export SDC_FILE = constraints/cta_tile.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# LVT is the base flavour of flops and clock buffers, and SLVT is left to timing repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN for the later swap to SDFH
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map (FAx1, HAxp5) and the second ABC pass leave the 8-lane adder trees slow at SS
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
