export DESIGN_NAME = cta
export PLATFORM = asap7
export NUM_CORES ?= 3

# SOURCES
# The tiles are hardened once: synthesis takes cta_tile from its Liberty view and reads only the top's own RTL
export VERILOG_FILES = rtl/cta_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cdc_handshake.sv \
	rtl/ahb_regs.sv rtl/layer_seq.sv rtl/fill_route.sv rtl/drain_collect.sv rtl/cta.sv
export SDC_FILE = constraints/cta.sdc
export SYNTH_HDL_FRONTEND = slang
export TILE_VIEWS ?= build/cta_tile/abstract
export ADDITIONAL_LEFS = $(TILE_VIEWS)/cta_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The SRAM's views are read for its derate in the constraints, although no SRAM stands at the top
export ADDITIONAL_LIBS = $(TILE_VIEWS)/cta_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# LVT is the base flavour of flops and clock buffers, and SLVT is left to timing repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/cta_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cta_tile_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN for the later swap to SDFH
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map makes the sequencer's counters ripple chains of HAxp5, which repair can only buffer
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
